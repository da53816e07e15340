Release 1.3
===========

The release run was ``make release`` in a clean clone of commit
``08bd7ca``, with an empty build folder, at the Makefile's 4 threads. It
built synthesis, the layout and both revisions' views, then ran the 19
sign-off steps in order, with sign-off's release bars. Each sign-off step
now runs both grades of its revision side by side (``signoff/asmrx.toml``
with ``signoff/asmrx_144.toml``, then ``signoff/asmrx_eco.toml`` with
``signoff/asmrx_eco_144.toml``), at 4 threads each. It started at 17:19
and ended at 18:46 UTC on 2026-12-24 (87 min 25 s). The kit's extra DRC
rules ran beside it on the development build (section Extra DRC rules),
and runs of sign-off's power check alone shared parts of it.
All four sign-off runs passed, and so did every project step::

   signoff-base-grades passed in 2297 s
   check-floorplan     passed in 1 s
   check-views-bad     passed in 2 s
   check-liberty       passed in 13 s
   check-liberty-eco   passed in 13 s
   check-liberty-bad   passed in 31 s
   gate-scan           passed in 8 s
   gate-xcheck         passed in 20 s
   gate-skew           passed in 3 s
   eco-unit            passed in 33 s
   eco-top             passed in 17 s
   eco-cones           passed in 2 s
   eco-layout          passed in 4 s
   eco-equivalence     passed in 117 s
   eco-equivalence-bad passed in 250 s
   gate-eco            passed in 20 s
   gate-eco-gain       passed in 11 s
   gate-eco-gain-bad   passed in 7 s
   signoff-eco-grades  passed in 2208 s
   signoff: 19 passed, 0 failed

The four sign-off runs closed with::

   PASS  drc          3 of 3 items passed, 1550 s
   PASS  gatesim      24 of 24 items passed, 1901 s
   PASS  mutants      2 of 2 items passed, 2278 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS asmrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  gatesim      24 of 24 items passed, 1919 s
   PASS  mutants      2 of 2 items passed, 2289 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS asmrx_144: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 309 s
   PASS  mutants      2 of 2 items passed, 2169 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asmrx_eco: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 573 s
   PASS  mutants      2 of 2 items passed, 2196 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asmrx_eco_144: 31 passed; not applicable: rebuilt, levels, faults

Each drc check notes that the kit's extra rules were not run, since a
release of over 10,000 cells leaves them to a run of their own.

Figures
-------

The final DEFs of both revisions are the same byte for byte as those of
the development build from which the grade's whole sign-off runs were
recorded (``runs/grade_144.rst``), and every figure of those runs came
out again. Slacks are the worst of each mode at the slow corner (setup)
and the fast corner (hold), in ns.

==================================  ===========  ===========  ===========  ===========
figure                              base, 120    base, 144    ECO, 120     ECO, 144
==================================  ===========  ===========  ===========  ===========
setup, func                         +1.501       +0.112       +1.466       +0.077
setup, shift                        +3.645       +2.256       +2.639       +1.250
hold, func                          +0.064       +0.064       +0.064       +0.064
hold, shift                         +0.0885      +0.0885      +0.0872      +0.0872
workload power, typical (mW)        24.839       29.774       24.841       29.777
limit (mW)                          27.2         32.6         27.2         32.6
static IR drop                      0.042%       0.050%       0.042%       0.050%
mean ``clk`` arrival, slow          2.145        2.145        2.146        2.146
port registers from the mean        0.255        0.255        0.255        0.255
==================================  ===========  ===========  ===========  ===========

==================================  ==================  ==================
figure                              base                ECO
==================================  ==================  ==================
die                                 2,418 x 1,612 um    same
utilization at placement            53.18%              same placement
cells at synthesis                  43,877              43,953
placed cells                        57,455              57,455
largest clock-pin slew, typical     51 ps               51 ps
mutants caught, all / control       29 of 30, 18 of 20  29 of 30, 18 of 20
line / branch coverage              98.8% / 98.1%       98.8% / 98.1%
spare cells used, cells added       n/a                 78, 0 (limit 150)
cells moved or resized              n/a                 0 (limit 400)
nets rewired                        n/a                 148 (167 rerouted)
==================================  ==================  ==================

The port-register figure is the largest over both modes: a scan output's
last flop in a slot buffer's read-data bank in shift mode. In function the
largest is 0.203 ns, at a sample writer's beat register. The bench's runs
took 50 to 59 s in all, over the 40 s that sign-off advises, which it
notes. The three mutant survivors on each revision are those of release
1.2.

From ``make grade-timing`` on the release run's database and parasitics
(``GRADE_NAME=release13``): sample-input hold +0.291 ns at the fast corner
(release 1.2: +0.18 ns), and core reset recovery +3.748 ns at 120 MHz and
+2.359 ns at 144 MHz at the slow corner (release 1.2: +2.05 and about
+0.66 ns).

Equivalence of the ECO revision
-------------------------------

``eco-equivalence`` passed in 117 s: the patched RTL against the patched
tree's synthesis, that synthesis against the base synthesis with the same
patch, and that netlist against the ECO layout register by register, each
EQUIVALENT. ``eco-equivalence-bad`` passed in 250 s: the wrong-polarity
patch failed in the layout and in the patched synthesis.

Timing models
-------------

``check-liberty`` and ``check-liberty-eco`` passed at all three corners on
both revisions. The largest difference, model less layout, is +0.008 ns at
the slow and typical corners and +0.006 ns at the fast one, on the rising
edge of ``apb_paddr[10]`` in each case (tolerance 0.015 ns). The largest
hold of the sample inputs is 1.122, 0.703 and 0.471 ns at the slow,
typical and fast corners, alike in model and layout. The Liberty models
serve both grades: their arcs do not depend on the period.

Extra DRC rules
---------------

The kit's extra rules ran outside the release run, at 3 threads each, on
the development build's GDS. Both final DEFs are the release run's byte
for byte, and KLayout's layout comparison (``LayoutDiff``) finds each
development GDS equal in content to the release run's. The results are in
``runs/extra_drc.rst``, section Release 1.3: both passed with no marker,
in 8,114 s (base) and 8,648 s (ECO).

Light load
----------

Power on the base bench's ``registers`` run, with the engine idle, and on
the ``idle_stream`` run is in ``runs/power.rst``, section Release 1.3,
from runs of sign-off's power check alone on the same layouts.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``348cc68``, the commit that added this
record, with an empty build folder and an empty
``HOME``, passed all 11 steps in 15 min 49 s, ``early`` and ``early-144``
among them, beside the two extra DRC runs.
