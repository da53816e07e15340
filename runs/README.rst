Runs
====

One row a run of the flow that decided something. Slack figures are the
flow's own timing at the slow corner (setup) and the fast corner (hold)
unless the row says sign-off. Area is standard-cell area as placed.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - synth-16
     - synthesis, 16 lanes
     - -1.69 (ideal clocks, unrepaired)
     - -196.7
     - n/a
     - n/a
     - n/a
     - 55,760
     - 1,758,700 (with macros)
   * - synth-12
     - synthesis, 12 lanes
     - -1.47 (ideal clocks, unrepaired)
     - n/a
     - n/a
     - n/a
     - n/a
     - 54,443
     - 1,737,448 (with macros)
   * - place-1
     - placement, outline 2,160 x 1,440 um
     - +0.62 (ideal clocks)
     - 0
     - n/a
     - n/a
     - n/a
     - 55,751
     - 1,087,419 (64.8% utilization)
   * - route-1
     - global routing, outline 2,490 x 1,660 um
     - n/a
     - n/a
     - n/a
     - 58,500 tracks
     - n/a
     - not recorded
     - not recorded
   * - route-2
     - detailed routing, short rail-to-strap vias
     - +0.64 (flow's extraction)
     - 0
     - +0.07
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - signoff-1
     - whole sign-off, commit ``dbb45ab``
     - +0.633 (sign-off)
     - 0
     - +0.063
     - 0
     - 64 + 262 markers, extra rules stopped
     - 66,473 placed
     - 1,141,158
   * - signoff-2
     - whole sign-off, commit ``14fa43f``
     - +0.814 (sign-off)
     - 0
     - +0.063
     - 0
     - 132 (NW.b1)
     - 65,199 placed
     - 1,129,704
   * - signoff-3
     - whole sign-off, commit ``e4a92b4``: SIGNOFF PASS
     - +1.176 (sign-off)
     - 0
     - +0.050
     - 0
     - 0
     - 65,339 placed
     - 1,128,136
   * - eco-1
     - whole ECO sign-off on the signoff-3 base: SIGNOFF PASS
     - +0.882 (sign-off)
     - 0
     - +0.050
     - 0
     - 0
     - 0 added, 0 moved or resized
     - 1,128,100
   * - outline-1
     - detailed routing, outline 2,466 x 1,644 um
     - +1.068 (flow's extraction)
     - 0
     - +0.100 (flow, fast corner)
     - 0 (359 edges over the adjusted capacity)
     - 0, and 20 Metal5 markers at the keep-out set aside
     - 64,931 placed, fill cells aside
     - 1,073,727 at placement (53.16% utilization)
   * - signoff-4
     - whole sign-off, outline 2,466 x 1,644 um: SIGNOFF FAIL (slew, record)
     - +1.070 (sign-off)
     - 0
     - +0.030
     - 0
     - 0
     - not recorded
     - 1,125,300
   * - signoff-5
     - release run, ``make signoff`` of commit ``82c00bc``: SIGNOFF PASS
     - +1.056 (sign-off)
     - 0
     - +0.029
     - 0
     - 0
     - 65,276 placed
     - 1,128,025
   * - eco-2
     - ECO sign-off in the release run: SIGNOFF PASS
     - +0.905 (sign-off)
     - 0
     - +0.029
     - 0
     - 0
     - 0 added, 0 moved or resized
     - 1,128,025
   * - gating-1
     - final layout, outline 2,466 x 1,644 um, bank gates by drive (1,032)
     - +0.985 (sign-off)
     - 0
     - +0.079
     - 0
     - not run
     - 44,694 synthesized
     - not recorded
   * - gating-2
     - final layout, one bank gate an enable under a power weight (172)
     - +0.832 (flow's extraction)
     - 0
     - +0.072 (flow)
     - 0
     - not run
     - 43,759 synthesized
     - not recorded
   * - gating-3
     - final layout, enables for 704 free-running flops (188 bank gates)
     - +1.178 (sign-off)
     - 0
     - +0.045
     - 0
     - not run; electrical failed on one 2.543 ns slew
     - 43,886 synthesized
     - 993,709 at placement (50.96%)
   * - signoff-1p1
     - whole sign-off, outline 2,418 x 1,612 um: SIGNOFF FAIL (record only, then renewed)
     - +1.152 (sign-off)
     - 0
     - +0.074
     - 0
     - 0
     - 56,223 placed
     - 1,072,049 (52.97% at placement)
   * - eco-1p1
     - ECO sign-off on the signoff-1p1 base: SIGNOFF FAIL (record only, then renewed)
     - +1.035 (sign-off)
     - 0
     - +0.074
     - 0
     - 0
     - 0 added, 0 moved or resized
     - 1,072,049
   * - release-1p2
     - release run of both revisions on the release 1.1 layout (same DEFs): SIGNOFF PASS, SIGNOFF PASS
     - +1.152 / +1.035 (sign-off)
     - 0
     - +0.074
     - 0
     - 0; the kit's extra rules 0 in their own runs
     - 56,223 placed
     - 1,072,049 (52.97% at placement)

   * - measure-1p2-144
     - release 1.2 layouts timed at 144 MHz (partial sign-off)
     - -0.237 / -0.354 (sign-off, base / ECO)
     - 302 / 315 endpoints
     - +0.074
     - 0
     - not run
     - 56,223 placed
     - 1,072,049
   * - grade-5
     - final layout of release 1.3 at 144 MHz (partial sign-off)
     - +0.112 / +0.077 (sign-off, base / ECO)
     - 0
     - +0.064
     - 0
     - extra rules 0 on both (before the net renaming)
     - 0 added, 0 moved or resized (ECO)
     - 53.18% at placement
   * - release-1p3
     - release run of both revisions at 120 and 144 MHz (final DEFs equal to the development build's): SIGNOFF PASS for all four
     - +1.501 / +1.466 at 120 MHz, +0.112 / +0.077 at 144 MHz (sign-off, base / ECO)
     - 0
     - +0.064
     - 0
     - 0; the kit's extra rules in their own runs (extra DRC rules record)
     - 57,455 placed; ECO 0 added, 0 moved or resized
     - 53.18% at placement

   * - eco2-1
     - ECO2 on the ECO revision's routed database, the count's ``+8`` beside the count registers (sign-off at both grades)
     - +1.466 at 120 MHz (SIGNOFF PASS), -0.109 at 144 MHz on three gain selects (sign-off)
     - 3 endpoints, -0.266
     - +0.064
     - 0
     - 0
     - 0 added, 0 moved or resized
     - 53.18% at placement
   * - release-1p4
     - release run of the base, ECO and ECO2 revisions at 120 and 144 MHz (ECO2 in metal alone, base and ECO DEFs equal to release 1.3's): SIGNOFF PASS for all six
     - +1.501 / +1.466 / +1.466 at 120 MHz, +0.112 / +0.077 / +0.077 at 144 MHz (sign-off, base / ECO / ECO2)
     - 0
     - +0.064
     - 0
     - 0; the kit's extra rules on ECO2's GDS in their own run (extra DRC rules record)
     - 57,455 placed; ECO and ECO2 0 added, 0 moved or resized
     - 53.18% at placement

   * - portrait-1
     - detailed routing of the portrait derivative, trial outline 1,612 x 2,418 um
     - +0.276 (flow's extraction)
     - 0
     - +0.068 (flow, fast corner)
     - 0 (1,319 edges over the adjusted capacity)
     - 0, and 8 TopMetal1 markers at the keep-out set aside
     - 57,573 placed
     - 1,003,556 at placement (53.22% utilization)
   * - portrait-2
     - portrait layout, 1,616 x 2,424 um, of a flight netlist with a false ID read: proof NOT-EQUIVALENT, not signed off
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - portrait-3
     - whole sign-off of the portrait derivative at 120 and 144 MHz, 1,616 x 2,424 um: failed ``design`` alone on a stale design description, which passed in a rerun
     - +1.567 / +0.178 at 120 / 144 MHz (sign-off)
     - 0
     - +0.072
     - 0 (1,178 edges over the adjusted capacity)
     - 0; the kit's extra rules not recorded for this layout
     - 57,613 placed
     - 1,003,236 at placement (52.91%)
   * - portrait-4
     - whole sign-off at 120 and 144 MHz with the message output in a placement region up to y 250 um: SIGNOFF PASS, SIGNOFF PASS; DEF not kept
     - +1.450 / +0.061 at 120 / 144 MHz (sign-off)
     - 0
     - +0.021
     - 0 (949 congestion report entries)
     - 0
     - 57,495 placed
     - not kept
   * - portrait-5
     - final portrait layout, commit ``221f922``, message output region in the gap alone: whole sign-off at 120 and 144 MHz, SIGNOFF PASS, SIGNOFF PASS
     - +1.601 / +0.212 at 120 / 144 MHz (sign-off)
     - 0
     - +0.055
     - 0 (1,209 edges over the adjusted capacity)
     - 0; the kit's extra rules pass with no marker (extra DRC rules record)
     - 57,027 placed
     - 1,002,732 at placement (52.89%)
   * - release-1p5
     - release run of the base, ECO, ECO2 and portrait layouts at 120 and 144 MHz (base, ECO and ECO2 DEFs and views equal to release 1.4's): SIGNOFF PASS for all eight
     - +1.601 at 120 MHz, +0.212 at 144 MHz (sign-off, portrait; the others as release 1.4)
     - 0
     - +0.0555 (portrait)
     - 0
     - 0; the kit's extra rules on the derivative's GDS in their own run (extra DRC rules record)
     - 57,027 placed (portrait)
     - 52.89% at placement (portrait)

   * - release-1p6
     - release run of the base, ECO, ECO2 and portrait layouts at 120 and 144 MHz with shift-mode timing models in every views folder (layouts, DEFs and functional views equal to release 1.5's): SIGNOFF PASS for all eight
     - as release 1.5 (sign-off)
     - 0
     - as release 1.5
     - 0
     - 0
     - as release 1.5
     - as release 1.5

Records
-------

* `Search lane count at the first synthesis <lanes.rst>`_
* `First whole sign-off <first_signoff.rst>`_
* `Second whole sign-off and the NW.b1 fix <second_signoff.rst>`_
* `Whole sign-off of the frozen base <final_signoff.rst>`_
* `Outline at 53% utilization <outline.rst>`_
* `Release 1.0 <release.rst>`_
* `Clock gating estimate <power_estimate.rst>`_
* `Release 1.1 power recovery <power.rst>`_
* `Release 1.1 <release_1_1.rst>`_
* `Extra DRC rules <extra_drc.rst>`_
* `Release 1.2 <release_1_2.rst>`_
* `The 144 MHz grade <grade_144.rst>`_
* `Engine attempts a slot at the 144 MHz grade <attempts_144.rst>`_
* `Release 1.3 <release_1_3.rst>`_
* `ECO2 in metal alone <eco2.rst>`_
* `Release 1.4 <release_1_4.rst>`_
* `Portrait derivative <portrait.rst>`_
* `Release 1.5 <release_1_5.rst>`_
* `Release 1.6 <release_1_6.rst>`_
