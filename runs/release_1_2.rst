Release 1.2
===========

The release run was ``make release`` in a clean clone of commit
``501d987``, with an empty build folder, at the Makefile's 4 threads. It
built synthesis, the layout and both revisions' views, then ran the 19
sign-off steps in order, with sign-off's release bars on both revisions.
It started at 06:15 and ended at 07:20 UTC on 2026-12-24 (65 min 21 s). For
its first 13 minutes a CI run of the same commit shared the machine. Both
sign-off runs passed, and so did every project step::

   signoff-base        passed in 1852 s
   check-floorplan     passed in 1 s
   check-views-bad     passed in 1 s
   check-liberty       passed in 10 s
   check-liberty-eco   passed in 9 s
   check-liberty-bad   passed in 20 s
   gate-scan           passed in 6 s
   gate-xcheck         passed in 12 s
   gate-skew           passed in 2 s
   eco-unit            passed in 22 s
   eco-top             passed in 11 s
   eco-cones           passed in 1 s
   eco-layout          passed in 3 s
   eco-equivalence     passed in 73 s
   eco-equivalence-bad passed in 165 s
   gate-eco            passed in 13 s
   gate-eco-gain       passed in 8 s
   gate-eco-gain-bad   passed in 5 s
   signoff-eco         passed in 1565 s
   signoff: 19 passed, 0 failed

The two sign-off runs closed with::

   PASS  drc          3 of 3 items passed, 1293 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 1534 s
   PASS  mutants      2 of 2 items passed, 1846 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS asmrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 220 s
   PASS  drc          3 of 3 items passed, 1204 s
   PASS  gatesim      24 of 24 items passed, 1238 s
   PASS  mutants      2 of 2 items passed, 1556 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asmrx_eco: 31 passed; not applicable: rebuilt, levels, faults

Figures
-------

The layout is the one of release 1.1: both final DEFs are the same byte
for byte, and so are the views (below). Every layout figure of the release
1.1 run came out again. The bench figures moved with the new checks.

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
mutants caught, all / control       29 of 30, 18 of 20  29 of 30, 18 of 20
line / branch coverage              98.8% / 98.1%       98.8% / 98.1%
spare cells used, cells added       n/a                 80, 0 (limit 150)
cells moved or resized              n/a                 0 (limit 400)
nets rewired                        n/a                 150
==================================  ==================  ==================

Against release 1.1 the mutant figures rose from 28 of 30 and 15 of 20
(ECO 14 of 20), and the coverage moved with the new bench checks. The
three survivors on each revision are those that no run can reach
(verification notes, section Bench mutants). The bench's runs took 54 s
in all on the base revision, over the 40 s that sign-off advises, which
it notes.

Equivalence of the ECO revision
-------------------------------

``eco-equivalence`` passed in 73 s: the patched RTL against the patched
tree's synthesis, that synthesis against the base synthesis with the same
patch, and that netlist against the ECO layout register by register, each
EQUIVALENT. ``eco-equivalence-bad`` passed in 165 s: the wrong-polarity
patch failed the last proof (NOT-EQUIVALENT) in the layout and the middle
proof in the patched synthesis. In release 1.1 this step ended undecided.

Views
-----

``make compare-views VIEWS_BEFORE=`` with the release 1.1 run's build
folder found all twelve files of each revision the same: GDS by layout
content, and the abstract, netlist, pin order, SPEF, Liberty and SDC files
by SHA-256. The timing models passed ``check-liberty`` and
``check-liberty-eco`` on the setup and the hold side.

Extra DRC rules
---------------

The kit's extra rules ran outside the release run, on GDS merged from the
same final DEFs, and passed on both revisions with no marker (extra DRC
rules record): 2 h 05 min for the base and 2 h 06 min for the ECO
revision at 4 threads.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``501d987``, with an empty build folder
and an empty ``HOME``, passed all 10 steps in 12 min 40 s, beside the
release run. ``unit-sim`` passed its 8 units in 30 s, and ``ci-bench``
caught 29 of 30 mutants and 18 of 20 in control logic.

After the run
-------------

Two later commits only moved the two lines with which
``eco-equivalence-bad`` matches the equivalence checker's verdict and
suspect into variables of the tools include. ``make eco-equivalence
eco-equivalence-bad`` passed again with them on the development build of
the same layout (4 min 5 s).
