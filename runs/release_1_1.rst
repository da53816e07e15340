Release 1.1
===========

The release run was ``make release`` in a clean clone of commit
``25f735a``, with an empty build folder, at the Makefile's 4 threads. It
built synthesis, the layout and both revisions' views, then ran the 18
sign-off steps in order, with sign-off's release bars on both revisions.
It started at 23:30 on 2026-12-23 and ended at 00:27 UTC on 2026-12-24
(56 min 26 s). Both sign-off runs passed, and one of the project's own
steps failed::

   signoff-base        passed in 1494 s
   check-floorplan     passed in 1 s
   check-views-bad     passed in 1 s
   check-liberty       passed in 8 s
   check-liberty-eco   passed in 8 s
   check-liberty-bad   passed in 13 s
   gate-scan           passed in 5 s
   gate-xcheck         passed in 11 s
   gate-skew           passed in 2 s
   eco-unit            passed in 22 s
   eco-top             passed in 11 s
   eco-cones           passed in 0 s
   eco-layout          passed in 3 s
   eco-equivalence     FAILED in 147 s
   gate-eco            passed in 12 s
   gate-eco-gain       passed in 8 s
   gate-eco-gain-bad   passed in 4 s
   signoff-eco         passed in 1510 s
   failed: eco-equivalence
   signoff: 17 passed, 1 failed

The two sign-off runs closed with::

   PASS  drc          3 of 3 items passed, 1082 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1487 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS asmrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 188 s
   PASS  drc          3 of 3 items passed, 1070 s
   PASS  mutants      2 of 2 items passed, 1500 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asmrx_eco: 31 passed; not applicable: rebuilt, levels, faults

``eco-equivalence`` proved the patched RTL equal to a fresh synthesis of
it, and then ended INCONCLUSIVE on that synthesis against the ECO netlist
(ECO layout notes, section Not run or open). Sign-off's ``rtl`` and
``equiv`` checks of the ECO revision passed.

Figures
-------

==================================  ==================  ==================
figure                              base                ECO
==================================  ==================  ==================
die                                 2,418 x 1,612 um    same
utilization at placement            52.97%              same placement
cells at synthesis                  43,877              43,953
placed cells                        56,223              56,223
workload power, typical             24.501 mW           24.504 mW
setup slack, func, slow             +1.152 ns           +1.035 ns
hold slack, fast                    +0.074 ns           +0.074 ns
static IR drop                      0.045% (0.54 mV)    as base
mean ``clk`` arrival, slow          2.210 ns            2.211 ns
port registers from the mean        0.156 ns            0.156 ns
largest clock-pin slew, typical     51 ps               as base
mutants caught, all / control       28 of 30, 15 of 20  28 of 30, 14 of 20
line / branch coverage              98.5% / 97.9%       98.3% / 97.8%
spare cells used, cells added       n/a                 80, 0 (limit 150)
cells moved or resized              n/a                 0 (limit 400)
nets rewired                        n/a                 150
==================================  ==================  ==================

The ECO's control mutants are exactly at the bar (14 of 20, at least 14).
Its drawn set holds a stuck carry bit of the gain step, which the bench
does not reach. Survivors of both runs include ``u_llr_buffer_1.rdata[18]``
stuck at 1, which ``unit-sram`` catches but the mutant check does not
count, and a statistics bit that needs 2^27 events.

The worst paths by mode are those of ``power.rst``, from the same layout.

Extra DRC rules
---------------

The kit's extra rules ran once on each revision's GDS (``make extra-drc``,
``make extra-drc-eco``: ``signoff/asmrx_drc.toml`` with ``--only drc``,
patience 6, each in its own folder), on the same final DEF as the release
run (byte for byte; the GDS was merged in the development build). Neither
had finished when this record was written:

========  =========================  ============================  =======
revision  started (UTC)              running at 02:28 UTC          result
========  =========================  ============================  =======
base      2026-12-23 22:37           3 h 51 min, 230 min of CPU    none
ECO       2026-12-23 23:21           3 h 07 min, 182 min of CPU    none
========  =========================  ============================  =======

The kit's extra deck runs on one core in flat mode, and its log and report
stay empty until it ends, so there is no partial result. The extra rules
therefore remain unchecked on both revisions. The main rules pass in both
release sign-off runs.
