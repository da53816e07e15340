Release 1.1: power recovery
===========================

Release 1.0 draws 34.0 mW on the workload at the typical corner (power
check of sign-off, ``+test=workload +seed=1``). Release 1.1 targets at most
27.2 mW, 20% less, in both revisions, with every release 1.0 target kept.
The saving was estimated before the layout work
(`estimate <power_estimate.rst>`_). The estimate put bank gating alone at
about 31.1 mW, short of the target, so the next levers were taken from the
release 1.0 power table. Each attempt below was laid out on the release 1.0
outline and measured with sign-off's power check alone (``--only power``).

Attempts
--------

========================  =====  =======  =====  =====  =====  =====  =====
run                       bank   cells    total  clock  seq.   comb.  mem.
                          gates  (synth)  (mW)   (mW)   (mW)   (mW)   (mW)
========================  =====  =======  =====  =====  =====  =====  =====
release 1.0               0      54,069   34.01  8.50   15.71  3.95   5.85
1: gates by drive         1,032  44,694   32.80  8.49   14.55  3.90   5.85
2: one gate an enable     172    43,759   29.78  6.46   13.76  3.71   5.85
3: enables for 704 flops  188    43,886   24.40  5.54   9.47   3.53   5.85
========================  =====  =======  =====  =====  =====  =====  =====

Every run has the 89 unit gates of the RTL besides the bank gates.
Leakage is 0.016 mW in each and is counted in the groups.

Attempt 1 gave synthesis bank gates sized by the gate's drive, 3 to 5
flops each. It saved 1.2 mW, against 2.9 mW estimated. The estimate took
no buffer behind a gate, but the tree builder put a leaf buffer behind
nearly every gate and more buffers above them (3,594 clock buffers against
2,633), so the clock group stayed at 8.49 mW. The sample writers' packing
registers lost their hold multiplexers, and their D pins then followed
``s_axis_tdata``, which the bench toggles on half the cycles while the
writers are mostly closed (+1.2 mW, as the estimate foresaw).

Attempt 2 put a weight on power in synthesis, which gives every enable one
gate however many flops it has and lets the tree builder build a tree behind
it. 172 gates cover 5,157 flops, and the clock group fell by 2.0 mW because
the leaf buffers now sit behind the gates.

Attempt 3 follows the largest groups left in the power table: flops clocked
on every cycle whose data nothing reads. The sample writers' pin data
registers (256 flops, 2.3 mW) loaded ``s_axis_tdata`` on every cycle, and the
read-data registers of the slot, LLR and state-metric memories (448 flops,
1.8 mW) reloaded the macro's unchanged output. Both now load only when
their data is used: a beat, or the cycle after a read. Synthesis turns the
enables into bank gates, and the packing registers behind the pin registers
stop following the bus. The locked bench passes unchanged, and the memory
wrappers have a unit test of their own (``unit-sram``).

Release 1.1
-----------

The outline was then derived again at 53% (2,418 x 1,612 um,
``doc/plan/physical.rst``, section Outline). The figures below are from the
whole sign-off runs of both revisions on that outline (``signoff-1p1`` and
``eco-1p1`` in the run table) and from power runs on the ``idle_stream``
case, in which half of the streams deliver no beats in the second slot.

=================  ===========  ===========  ===========  ===========
group (mW)         1.0 base     1.1 base     1.0 ECO      1.1 ECO
=================  ===========  ===========  ===========  ===========
workload, total    34.01        24.50        34.01        24.50
clock              8.50         5.64         8.50         5.64
sequential         15.71        9.46         15.71        9.46
combinational      3.95         3.55         3.95         3.55
memories           5.85         5.85         5.85         5.85
leakage            0.016        0.016        0.016        0.016
idle_stream        17.82        11.18        17.82        11.18
=================  ===========  ===========  ===========  ===========

The release 1.0 figures are power runs on the release 1.0 layouts (commit
``59ed3e1``), the ECO's made there with ``make eco-layout``. The
``idle_stream`` breakdown of the base revision is clock 5.14 to 3.29 mW,
sequential 8.99 to 4.35, combinational 1.86 to 1.71 and memories 1.83 in
both.

The workload saving is 28% in both revisions. The light-load saving is
larger, 37%, because the pin data registers and the slot buffers' read-data
registers, which release 1.0 clocked on every cycle, are then the larger
share of what is left.

Estimate against measurement
----------------------------

The estimate was made for the netlist of attempt 1 and compares with that
layout:

=============  ===========  ========  ==========
group (mW)     release 1.0  estimate  attempt 1
=============  ===========  ========  ==========
clock          8.50         7.93      8.49
sequential     15.71        14.27     14.55
combinational  3.95         3.02      3.90
memories       5.85         5.85      5.85
total          34.01        31.06     32.80
=============  ===========  ========  ==========

The estimate was right on the sequential group and wrong on the clock tree
(buffers behind the gates) and on the combinational group (the repair
buffers that the layout adds back).

Gates and the clock tree
------------------------

The base synthesis infers 188 bank gates for 5,679 flops. Banks hold
from 3 to 192 flops: 51 banks up to 8, 23 of 9 to 16, 50 of 17 to 32, 44 of
33 to 64 and 20 of more. The tree builder puts a buffer tree behind every
gate, so no gate drives more than 2 tree buffers and every leaf stays within
the fanout limit of 8. Every gate takes ``scan_en`` on SCE.

=======================================  ===========  ===========
clock tree, ``clk``                      release 1.0  release 1.1
=======================================  ===========  ===========
clock buffers                            2,633        3,360
insertion delay, tree builder            1.93-2.18    2.07-2.30 ns
skew, tree builder                       242 ps       228 ps
mean arrival, slow corner (sign-off)     2.05 ns      2.21 ns
mean arrival, fast corner (sign-off)     0.89 ns      0.98 ns
port registers from the mean (sign-off)  within 2%    0.156 ns
largest clock-pin slew, typical          -            51 ps
=======================================  ===========  ===========

Worst paths
-----------

Setup at the slow corner and hold at the fast corner, from the base
revision's whole sign-off run (``timing/*/setup.rpt`` and ``hold.rpt``)::

   func setup, slow
      1.152  u_slot_buffer_1.u_macro  ->  u_slot_buffer_1.rdata[30]$_DFFE_PP_  [clk]
      1.153  u_slot_buffer_1.u_macro  ->  u_slot_buffer_1.rdata[31]$_DFFE_PP_  [clk]
      1.157  u_slot_buffer_1.u_macro  ->  u_slot_buffer_1.rdata[28]$_DFFE_PP_  [clk]
   func hold, fast
      0.074  u_slot_buffer_3.read_done$_SDFF_PP0_  ->  g_port[3].u_slot_port.access_wdata[59]$_DFFE_PP_  [clk]
      0.076  u_turbo_control.u_siso.boundary[108]$_DFF_P_  ->  u_turbo_control.u_siso.acs_initial[61]$_DFF_P_  [clk]
      0.078  u_turbo_control.u_siso.boundary[83]$_DFF_P_  ->  u_turbo_control.u_siso.boundary[35]$_DFF_P_  [clk]
   shift setup, slow
      2.231  rst_n  ->  u_search.g_lane[8].u_lane.tap_out[2]$_DFFE_PP0P_  [path]
      2.233  rst_n  ->  u_search.g_lane[10].u_lane.tap_out[2]$_DFFE_PP0P_  [path]
   shift hold, fast
      0.074  u_slot_buffer_3.read_done$_SDFF_PP0_  ->  g_port[3].u_slot_port.access_wdata[59]$_DFFE_PP_  [clk]
      0.076  u_turbo_control.u_siso.boundary[108]$_DFF_P_  ->  u_turbo_control.u_siso.acs_initial[61]$_DFF_P_  [clk]

Functional hold is now bound by scan-data pins, which the functional mode
times as well. The sample inputs, which bound it in release 1.0 at
+0.029 ns, have +0.18 ns at the fast corner (``report_checks -path_delay min
-from`` the ``s_axis`` ports on sign-off's layout, parasitics and functional
constraints): the bank gate of the pin data registers delays their clock,
and the hold repair keeps its delay cells on those inputs.

Release 1.3
-----------

Release 1.3 has a new layout that closes at 144 MHz as well
(``runs/grade_144.rst``). Its workload figures are from the whole sign-off
runs of the release run (``runs/release_1_3.rst``). The light-load figures
are from runs of sign-off's power check alone (``--only power``, each with
its own ``--out``) on the final layouts of the development build, whose
DEFs are the release run's byte for byte, with the workload named by
``-D load=``; the release 1.2 column is the same check on the release 1.2
layout, rebuilt from its commit (``-D flow=``).

Since release 1.2, the bench's ``idle_stream`` run goes on after its idle
slots into the overrun-counter check: about 2.1 million of its 2.4 million
cycles, in 8,193 short slots in which all eight streams deliver a beat on
every cycle. The memories then take 30.3 of its 43.8 mW, so the run is no
longer a light load, and its figure cannot be compared with release 1.1's
11.18 mW. The light load is now the ``registers`` run of the base
bench: APB accesses only, with the engine idle and no sample delivered, 587
``clk`` cycles. The ECO's bench patch adds its gain-drop cases to the
``registers`` run (40,933 ``clk`` cycles, with demodulation runs), so that
run is no light load on the ECO revision; its figures are given for completeness.

==========================  ===========  ===========  ===========
group (mW)                  1.2, 120     1.3, 120     1.3, 144
==========================  ===========  ===========  ===========
workload, base              24.50        24.84        29.77
workload, ECO               24.50        24.84        29.78
``registers``, base         4.22         4.61         5.34
  clock                     2.03         2.17         2.52
  sequential                1.37         1.37         1.54
  combinational             0.57         0.82         0.98
  memories                  0.24         0.24         0.29
``registers``, ECO          n/a          21.84        26.11
``idle_stream``, base       43.90        43.77        52.51
``idle_stream``, ECO        n/a          43.77        52.51
==========================  ===========  ===========  ===========

Of ``idle_stream``'s 43.77 mW at 120 MHz, the memories take 30.32 mW, the
clock 6.39, the flops 5.84 and the logic 1.22. At 144 MHz every figure
scales with the clock within 1% (energy per run 886.8 and 886.5 uJ), as a
run of fixed cycles should.

The 1.3 layout draws 0.34 mW more than 1.2 on the workload and 0.39 mW
more at idle, at 120 MHz. The idle difference is in the clock tree (+0.13 mW),
which now holds the slot buffers' delay stages, and in the logic
(+0.25 mW), which holds the placed reset tree and the repair aimed at
144 MHz; how it splits among these was not measured.
The limits hold: at most 27.2 mW at 120 MHz and 32.6 mW at 144 MHz on the
workload. There is no limit at light load.

Not checked
-----------

* Power stays an estimate at the typical corner without glitches (sign-off
  notes it), and the bench's idle bus data toggles on half the cycles, which
  is more than a channelizer that holds its bus would give.
* Attempts 1 to 3 were measured on the release 1.0 outline, the release
  figures on the new one.
