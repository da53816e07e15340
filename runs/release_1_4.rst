Release 1.4
===========

The release run was ``make release`` in a clean clone of commit
``949fade``, with an empty build folder, at the Makefile's 4 threads. It
built synthesis, the base layout, the ECO and ECO2 layouts and the three
revisions' views, then ran the 32 sign-off steps in order, with sign-off's
release bars. Each sign-off step runs both grades of its revision side by
side, at 4 threads each. It started at 00:47 and ended at 02:58 UTC on
2026-12-25 (130 min 9 s). The kit's extra DRC rules on ECO2's GDS ran
beside it on the development build (extra DRC rules record, section
Release 1.4). All six sign-off runs passed, and so did every project
step::

   signoff-base-grades       passed in 2117 s
   check-floorplan           passed in 1 s
   check-views-bad           passed in 1 s
   check-liberty             passed in 12 s
   check-liberty-eco         passed in 11 s
   check-liberty-eco2        passed in 12 s
   check-liberty-bad         passed in 23 s
   gate-scan                 passed in 7 s
   gate-xcheck               passed in 15 s
   gate-skew                 passed in 2 s
   eco-unit                  passed in 26 s
   eco-top                   passed in 18 s
   eco-cones                 passed in 1 s
   eco-layout                passed in 3 s
   eco-equivalence           passed in 102 s
   eco-equivalence-bad       passed in 221 s
   gate-eco                  passed in 19 s
   gate-eco-gain             passed in 10 s
   gate-eco-gain-bad         passed in 6 s
   signoff-eco-grades        passed in 2096 s
   eco2-unit                 passed in 38 s
   eco2-top                  passed in 22 s
   eco2-unit-bad             passed in 106 s
   eco2-layout               passed in 10 s
   eco2-layout-bad           passed in 3 s
   eco2-equivalence          passed in 163 s
   eco2-equivalence-bad      passed in 534 s
   gate-eco2                 passed in 16 s
   gate-eco2-gain            passed in 15 s
   gate-eco2-gain-bad        passed in 8 s
   signoff-eco2-grades       passed in 1941 s
   eco2-symbol-paths-signoff passed in 4 s
   signoff: 32 passed, 0 failed

The six sign-off runs closed with::

   SIGNOFF PASS asmrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asmrx_144: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asmrx_eco_144: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS asmrx_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS asmrx_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS asmrx_eco2_144: 31 passed; not applicable: rebuilt, levels, faults

Each ECO and ECO2 run passed ``frozen`` with 7 of 7 items, among them
``base_layers`` at 0 changes, and ``record`` with 19 of 19 items.

The base and ECO revisions
--------------------------

Both final DEFs are release 1.3's byte for byte, and ``make compare-views
VIEWS_BEFORE=`` the release 1.3 build finds all 13 files of ``views`` and
of ``views_eco`` the same (the GDS by layout content). Their figures are
release 1.3's to the last digit that the record keeps:

==========================  ==================  ==================
figure                      base                ECO
==========================  ==================  ==================
setup, func, slow, 120 MHz  +1.501 ns           +1.466 ns
setup, func, slow, 144 MHz  +0.112 ns           +0.077 ns
setup, shift, slow, 120     +3.645 ns           +2.639 ns
setup, shift, slow, 144     +2.256 ns           +1.250 ns
hold, func / shift, fast    +0.064 / +0.0885    +0.064 / +0.0872
power, 120 / 144 MHz        24.84 / 29.77 mW    24.84 / 29.78 mW
IR drop, 120 / 144 MHz      0.042% / 0.050%     0.042% / 0.050%
nets rerouted               n/a                 167 against the base
==========================  ==================  ==================

ECO2
----

==========================  ======================================
figure                      ECO2
==========================  ======================================
setup, func, slow, 120 MHz  +1.466 ns
setup, func, slow, 144 MHz  +0.077 ns (``symbol[3]`` to the loop)
setup, shift, slow, 120     +2.638 ns
setup, shift, slow, 144     +1.249 ns
hold, func / shift, fast    +0.064 / +0.0876 ns
power, 120 / 144 MHz        24.84 / 29.78 mW
IR drop, 120 / 144 MHz      0.042% / 0.050%
cells added, moved, resized 0, 0, 0 (goals of 0)
nets rerouted               28 against the ECO revision
mutants                     29 of 30, 18 of 20 in control logic
coverage                    lines 98.8%, branches 98.1%
timing models               within 8 ps of the layout at every corner
==========================  ======================================

The three surviving mutants are the ones that survive on the other
revisions, which no run can reach: ``u_apb_regs.statistics[59]`` stuck at
0, the ``count != 0`` guard of the search's pop, and the SISO's abort
constant. The odd integral step that survived the first ECO2 bench is now
caught.

The symbol and count paths on the release run's slow parasitics
(``eco2-symbol-paths-signoff``) equal the table of the ECO2 record.
``eco2-equivalence`` ended EQUIVALENT in all three proofs (163 s), and
``eco2-equivalence-bad`` failed the chain on all three wrong patches and
the wrong layout. The gate-level runs of the routed ECO2 netlist passed:
scan shift through all eight chains, the three reset orders, and the gain
test at counts 13, 31 and 0 (58 checks each), with the ECO netlist
failing that test at count 13 (642 misses).

Not run in the release
----------------------

* The kit's extra DRC rules, which the configurations leave out. They ran
  on ECO2's GDS in a run of their own and passed (extra DRC rules record);
  the base and ECO GDS are release 1.3's in content, on which they passed.
* The light-load power figure, which sign-off does not make; it stays the
  base revision's of release 1.3.
