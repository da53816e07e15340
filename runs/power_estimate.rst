Register-bank clock gating: estimate before layout
===================================================

Release 1.0 builds its 5,745 enable registers as a flop with a hold
multiplexer, clocked on every cycle that its unit's clock gate is open.
Release 1.1 lets synthesis put a bank clock gate (sg13g2_slgcp_1) in front of
each set of 3 to 5 flops that share an enable, and drops the multiplexers.
The target for release 1.1 is at most 27.2 mW on the workload at the
typical corner, against 34.005 mW for release 1.0. We estimated, before
layout, what the bank gates save on the workload and which units carry the
saving.

Inputs
------

* Release 1.0 power run: sign-off's power check on the release 1.0 layout,
  workload ``+test=workload +seed=1``, typical corner (build/release_1.0/power). We used
  its per-instance power table, its per-pin activity, its groups and its
  figures. Our grouping of the power table gives the report's groups to 0.2%.
* Release 1.0 final netlist (build/release_1.0/flow/6_final.v) for the clock tree and the
  flops' leaf nets, and the cell counts of its synthesis (build/release_1.0/flow/synth/cells.rpt).
* Gated synthesized netlist of release 1.1 (build/synth_gated/asmrx.v): 1,032
  inferred gates for 4,867 bits, and its cell counts.
* The workload on the gated netlist in the simulator (``make power-counts``).
  The locked testbench ran with ``+test=workload +seed=1 +period_ns=8.333``,
  the kit's cell and SRAM models, and an observer module of ours as a second
  top that counts the rising edges at every gate's GCLK and the toggles of
  every bank flop's D net. The run ended with ``BENCH PASS`` after
  1358.3 us.
* Typical Liberty of the standard cells (sg13g2_stdcell_typ_1p20V_25C.lib).

Method
------

* The duty of a bank is its gate's GCLK pulses over its unit gate's pulses,
  both from the run on the gated netlist. The unit gates' pulses agree with
  the release 1.0 activity to within 0.08%, so the duty can be
  applied to the 1.0 clock rates.
* Release 1.0 charges each flop 43.1 fJ of internal energy per
  clock cycle at its clock pin. We took this from the 692 flops whose
  D and Q never toggle, so that their internal power is that charge alone. A
  bank flop keeps that charge on the share of unit cycles given by its duty.
* Each 1.0 leaf buffer's power (internal, its net's switching and leakage) is
  shared equally among its sinks. A bank flop leaves the unit's tree, so its
  share goes.
* Each bank gate costs its internal power from the Liberty (CLK pin on every
  unit cycle, GCLK arc on its own pulses, at a clock slew of
  0.15 ns), the switching of its GCLK net (the flops' clock pins
  and 1.4 fF of wire a sink, the median of the 1.0 leaf nets), its
  leakage, and its place as a sink of the unit's tree (one leaf share, with a
  gate's clock pin instead of a flop's). The same Liberty arcs give the 1.0
  unit gates' internal power to within 2%. We assumed no buffer behind a
  gate, because 5 flops load a gate with only about 22 fF.
* Without the hold multiplexer a bank flop's D follows its data while the
  bank is closed. We charged the D-pin energy of the Liberty for the toggles
  counted in the gated run above those of 1.0.
* The multiplexers and enable buffers that go are taken from the difference
  of the two syntheses' cell counts, at 1.0's mean power for each cell type.

Duty
----

Banks hang on 20 of the 89 units. The flop-weighted mean
duty is 0.302, and 0.232 when each flop is
also weighted by its unit's clock rate. There are 5 banks of 3, 283 banks of 4, 744 banks of 5.

.. table:: Bank clock duty on the workload

   ===========================  =====  =====  =====================
   Duty while the unit is open  Banks  Flops  Net of the gates (mW)
   ===========================  =====  =====  =====================
   0.00 to 0.01                 221    1037   2.02
   0.01 to 0.05                 46     220    0.03
   0.05 to 0.10                 102    492    0.28
   0.10 to 0.25                 124    568    -0.00
   0.25 to 0.50                 402    1895   -0.54
   0.50 to 0.75                 57     274    0.23
   0.75 to 1.00                 80     381    0.00
   all                          1032   4867   2.01
   ===========================  =====  =====  =====================

Saving
------

We estimate a net saving of 2.94 mW. The clock pins and leaf wiring of
the bank flops give 4.46 mW and the removed cells 0.93 mW, and the gates
and the D pins take back 2.44 mW.

.. table:: Saving and cost of the bank gates

   ===============================================  =======
   Item                                             mW
   ===============================================  =======
   flop clock pins no longer clocked                2.947
   leaf clock wiring and buffers of the bank flops  1.510
   hold multiplexers and enable buffers removed     0.927
   bank gates, internal                             -0.399
   bank gates, GCLK nets                            -0.153
   bank gates, leakage                              -0.0004
   bank gates as sinks of the unit trees            -0.385
   D pins following the data                        -1.506
   net saving                                       2.942
   ===============================================  =======

.. table:: Power on the workload, typical corner

   ================  ================  ==========================
   Group             Release 1.0 (mW)  Estimate after gating (mW)
   ================  ================  ==========================
   clock             8.50              7.93
   sequential        15.71             14.27
   combinational     3.95              3.02
   memories          5.85              5.85
   of which leakage  0.016             0.015
   total             34.01             31.06
   ================  ================  ==========================

The saving sits in the search, engine, demodulator and decoder units:

.. table:: Units that carry the saving

   =====================  =====  =====  =====  ================  =========  ========
   Unit                   Banks  Flops  Duty   Clock saved (mW)  Cost (mW)  Net (mW)
   =====================  =====  =====  =====  ================  =========  ========
   u_search               284    1350   0.215  1.773             0.567      1.206
   u_engine_control       49     234    0.000  1.374             0.185      1.189
   u_demod                174    793    0.188  0.521             0.190      0.331
   u_turbo_control        56     258    0.586  0.548             0.231      0.318
   g_port[3].u_slot_port  15     75     0.339  0.047             0.014      0.033
   g_port[0].u_slot_port  15     75     0.342  0.043             0.014      0.029
   g_port[1].u_slot_port  15     75     0.339  0.038             0.012      0.026
   g_port[2].u_slot_port  15     75     0.342  0.024             0.010      0.014
   u_slot_control         32     128    0.221  0.003             0.001      0.002
   u_message_out          38     189    0.282  0.001             0.000      0.001
   10 other units         339    1615          0.084             1.218      -1.134
   =====================  =====  =====  =====  ================  =========  ========

215 banks lose power with gating, 1.16 mW together, because the D pins of
their flops now follow the data while the bank is closed. The 8 sample writers
lose 1.08 mW: the testbench toggles each s_axis_tdata bit on 0.50 of the clk
cycles, and the writers' unit gates are open on very few of them.
``u_apb_regs.u_core_side`` and ``u_canceller`` lose less. Leaving these banks
with their hold multiplexer would keep most of that loss.

.. table:: Cells that synthesis no longer builds

   ==============  =======  =============  ===========
   Cell            Removed  1.0 mean (uW)  Saving (mW)
   ==============  =======  =============  ===========
   sg13g2_buf_2    1073     0.270          0.290
   sg13g2_inv_1    3099     0.066          0.203
   sg13g2_a22oi_1  3382     0.039          0.131
   sg13g2_buf_4    220      0.408          0.090
   sg13g2_nand2_2  42       0.818          0.034
   sg13g2_nand2_1  797      0.038          0.030
   sg13g2_inv_2    172      0.171          0.029
   sg13g2_a21o_1   465      0.054          0.025
   other cells     1164                    0.094
   ==============  =======  =============  ===========

Gates' own cost
---------------

The 1,032 bank gates cost 0.936 mW together: 0.399 mW
internal, 0.153 mW on their GCLK nets, 0.385 mW as sinks
of the unit trees and 0.0004 mW leakage. A gate's clock pin
draws 14.6 fJ a unit cycle, against 203 fJ for the
clock pins of a bank of 4.7 flops, so even a bank that is enabled on
every cycle costs little.

Verdict
-------

Gating alone does not reach the target. We estimate 2.94 mW of the 6.81 mW
needed, which leaves about 31.1 mW on the workload, 3.9 mW above 27.2 mW. Even
with the losing banks left ungated it stays about 2.7 mW above. The rest must
come from the groups below, taken from the 1.0 power table. The largest is the
flops without an enable, 9.8 mW, of which the flops on the free-running clock
and those of the decoder unit (u_turbo_control, open on 57% of the clk cycles)
take most. Then come the memories, 5.9 mW with the decoder's state-metric
memories enabled for a third of the run or more, and the tree above the unit
gates, 3.0 mW.

.. table:: Largest groups left

   =====================================  ====
   Group left after gating (1.0 figures)  mW
   =====================================  ====
   flops without an enable                9.80
   clock tree above the unit gates        2.99
   memories (1P_64x64)                    2.24
   memories (1P_256x32)                   1.45
   enable flops left without a bank gate  1.41
   memories (1P_512x64)                   1.32
   memories (2P_256x16)                   0.84
   unit clock gates                       0.12
   =====================================  ====

.. table:: Flops without an enable in 1.0, by unit

   =================================================  =====  ====
   Unit                                               Flops  mW
   =================================================  =====  ====
   free-running clock                                 634    3.99
   u_turbo_control                                    945    3.48
   u_search                                           526    0.89
   u_engine_control                                   25     0.13
   u_turbo_control.u_siso.g_constituent[1].g_slot[0]  64     0.04
   u_turbo_control.u_siso.g_constituent[0].g_slot[0]  64     0.04
   83 other units                                     1485   1.23
   =================================================  =====  ====

.. table:: Memories in 1.0

   ===============================================  =========  ========================  ====
   Memory                                           Type       Fraction of time enabled  mW
   ===============================================  =========  ========================  ====
   u_turbo_control.u_siso.u_state_metric_0.u_macro  1P_64x64   0.42                      1.24
   u_turbo_control.u_siso.u_state_metric_1.u_macro  1P_64x64   0.33                      1.01
   u_llr_buffer_0.u_macro                           1P_256x32  0.26                      0.85
   u_turbo_control.u_extrinsic.u_macro              2P_256x16  0.34/0.37                 0.84
   u_llr_buffer_1.u_macro                           1P_256x32  0.18                      0.60
   u_slot_buffer_0.u_macro                          1P_512x64  0.04                      0.38
   u_slot_buffer_3.u_macro                          1P_512x64  0.04                      0.37
   u_slot_buffer_1.u_macro                          1P_512x64  0.03                      0.32
   u_slot_buffer_2.u_macro                          1P_512x64  0.02                      0.25
   ===============================================  =========  ========================  ====

.. table:: Units whose gate stays open

   =====================  ===========================
   Unit                   Open fraction of clk cycles
   =====================  ===========================
   u_engine_control       0.934
   u_turbo_control        0.567
   u_search               0.265
   u_demod                0.122
   g_port[3].u_slot_port  0.117
   g_port[0].u_slot_port  0.116
   g_port[1].u_slot_port  0.096
   g_port[2].u_slot_port  0.070
   =====================  ===========================

What was not checked
--------------------

* No layout of release 1.1 was made. The tree builder can place buffers behind
  the gates or build the unit trees differently, and neither is estimated.
  The 1.0 tree levels above the leaf buffers are kept as they are, though
  they will feed fewer leaves.
* The duty comes from one seed of the workload, on a synthesized netlist
  with ideal clocks and no delays.
* The hold-multiplexer saving uses mean cell power, not the power of the
  cells that actually go.
* No power run was made on the gated netlist itself, so the estimate was not
  compared with a timer's figure.

This note was generated by scripts/power_estimate.py (``make power-estimate``)
from the runs above. The script stops with a FAIL line and a non-zero exit
on a missing or unreadable input (``make power-estimate-bad`` cuts the
activity file in half and requires that).
