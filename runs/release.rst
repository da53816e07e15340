Release 1.0
===========

The release run was ``make signoff`` in a clean clone of commit
``82c00bc``, with an empty build folder, at the Makefile's 4 threads. It
built synthesis, the layout and both revisions' views, then ran the 18
sign-off steps in order. It started at 16:21 and ended at 17:33 UTC on
2026-12-23 (72 min 13 s), and every step passed::

   signoff-base        passed in 1805 s
   check-floorplan     passed in 2 s
   check-views-bad     passed in 1 s
   check-liberty       passed in 15 s
   check-liberty-eco   passed in 18 s
   check-liberty-bad   passed in 24 s
   gate-scan           passed in 8 s
   gate-xcheck         passed in 17 s
   gate-skew           passed in 3 s
   eco-unit            passed in 35 s
   eco-top             passed in 19 s
   eco-cones           passed in 1 s
   eco-layout          passed in 4 s
   eco-equivalence     passed in 192 s
   gate-eco            passed in 20 s
   gate-eco-gain       passed in 10 s
   gate-eco-gain-bad   passed in 7 s
   signoff-eco         passed in 1998 s
   signoff: 18 passed, 0 failed

The two sign-off runs closed with::

   PASS  drc          3 of 3 items passed, 1762 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS asmrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 417 s
   PASS  drc          3 of 3 items passed, 1954 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asmrx_eco: 31 passed; not applicable: rebuilt, levels, faults

Figures
-------

==================================  ================  ================
figure                              base              ECO
==================================  ================  ================
die                                 2,466 x 1,644 um  same
utilization at placement            53.16%            same placement
setup slack, func, slow corner      +1.056 ns         +0.905 ns
setup slack, shift, slow corner     +1.832 ns         +1.528 ns
hold slack, func, fast corner       +0.029 ns         +0.029 ns
hold slack, shift, fast corner      +0.070 ns         +0.071 ns
clock skew (sign-off)               0.347 ns          0.346 ns
port register skew (sign-off)       0.195 ns          0.195 ns
static IR drop                      0.06% (0.75 mV)   0.06% (0.75 mV)
power, workload, typical corner     34.0 mW           34.0 mW
synthesized cells                   54,069            54,145
placed cells                        65,276            65,276
router and DRC violations           0                 0
cells added, removed, moved         n/a               0, 0, 0
mean attempt, ``workload``          5,851 cycles      5,851 cycles
==================================  ================  ================

Worst paths
-----------

Setup at the slow corner and hold at the fast corner, on the base layout
(``timing/*/setup.rpt`` and ``hold.rpt`` of the run)::

   func setup, slow
      1.056  u_slot_buffer_0.u_macro  ->  u_slot_buffer_0.rdata[47]$_DFF_P_  [clk]
      1.057  u_slot_buffer_0.u_macro  ->  u_slot_buffer_0.rdata[40]$_DFF_P_  [clk]
      1.059  u_slot_buffer_1.u_macro  ->  u_slot_buffer_1.rdata[38]$_DFF_P_  [clk]
      1.059  u_slot_buffer_2.u_macro  ->  u_slot_buffer_2.rdata[56]$_DFF_P_  [clk]
   func hold, fast
      0.029  s_axis_tdata[206]  ->  g_writer[6].u_sample_writer.beat_data[14]$_DFF_P_  [clk]
      0.030  s_axis_tvalid[7]   ->  g_writer[7].u_sample_writer.beat_valid$_DFF_PP0_  [clk]
      0.032  s_axis_tdata[162]  ->  g_writer[5].u_sample_writer.beat_data[2]$_DFF_P_  [clk]
      0.033  s_axis_tdata[251]  ->  g_writer[7].u_sample_writer.beat_data[27]$_DFF_P_  [clk]
   shift setup, slow
      1.832  rst_n  ->  g_writer[0].u_sample_writer.beat_valid$_DFF_PP0_  [path]
      1.833  rst_n  ->  g_writer[0].u_sample_writer.s_axis_tready$_DFF_PP0_  [path]
      1.836  rst_n  ->  g_writer[1].u_sample_writer.s_axis_tready$_DFF_PP0_  [path]
      1.908  rst_n  ->  g_writer[2].u_sample_writer.write_valid$_DFF_PP0_  [path]
   shift hold, fast
      0.070  u_engine_control.table_crc[2][7]$_DFFE_PP_  ->  u_turbo_control.u_siso.sum_index[3]$_DFF_P_  [clk]
      0.072  u_engine_control.table_crc[3][7]$_DFFE_PP_  ->  u_turbo_control.u_siso.sum_index[5]$_DFF_P_  [clk]
      0.074  u_engine_control.table_crc[1][8]$_DFFE_PP_  ->  u_turbo_control.u_siso.best_index[3]$_DFF_P_  [clk]
      0.080  u_engine_control.table_crc[2][8]$_DFFE_PP_  ->  u_turbo_control.u_siso.pair_index[3]$_DFF_P_  [clk]

The functional setup is bound by the slot buffers' read paths into their
read-data registers. In shift mode the worst setup path is the core reset
under its own delay bound (group ``path``), with ``test_mode`` handing it
straight to the flops. Functional hold is bound by the sample inputs,
timed from their budget's input delay at the fast corner.

Own checks
----------

======================  =========================================================
check                   result
======================  =========================================================
``check-floorplan``     28 passed: utilization 53.16%, keep-out empty, pins on
                        their sides, memories R0 or MX, Metal2 to Metal5,
                        8 chains of 9,488 flops
``check-views-bad``     the pin comparison fails on a spoiled ECO abstract and
                        pin order, naming exactly the two spoiled pins
``check-liberty``       base models: 10 of 10 interfaces at each corner, largest
                        difference 7 ps, tolerance 15 ps
``check-liberty-eco``   ECO models: the same, 7 ps
``check-liberty-bad``   the fast model at the slow corner, a model from the
                        nominal SPEF and a missing model all fail
``gate-scan``           every chain shifts whole on the routed netlist
``gate-xcheck``         no one-bit output unknown after any reset order
``gate-skew``           port registers within 2.0% of the period of the mean
                        clock arrival (strobe, slow corner)
``eco-unit``            patched demodulator and registers against the patched
                        model
``eco-top``             patched RTL for counts 0, 1, 13 and 31
``eco-cones``           the gain selects' fan-in cones stay under 40 cells
``eco-equivalence``     the ECO netlist and the patched synthesis proved equal
                        to the patched RTL
``gate-eco``            the ECO netlist's chains and reset orders
``gate-eco-gain``       the ECO routed netlist at counts 13 and 0, 98 checks
                        against the patched model's messages
``gate-eco-gain-bad``   the base netlist fails the count 13 case on LOOP and
                        two message headers
======================  =========================================================

Not run: the kit's extra DRC rules (``[decks] extra_rules = false`` in
both configurations) and a check of metal density, which sign-off leaves
out. The cell models of the gate-level runs carry no timing.
