Release 1.5
===========

The release run was ``make release`` in a clean clone of commit
``221f922``, with an empty build folder, at the Makefile's 4 threads. It
built synthesis, the base layout, the ECO, ECO2 and portrait layouts and
the four sets of views, then ran the 44 sign-off steps in order, with
sign-off's release bars. Each sign-off step runs both grades of its layout
side by side, at 4 threads each. It started at 08:23 and ended at 11:08
UTC on 2026-12-25 (165 min 24 s). The kit's extra DRC rules on the
derivative's GDS and a CI run in a fresh clone ran beside it (extra DRC
rules record, section Release 1.5). All eight sign-off runs passed, and
so did every project step::

   signoff-base-grades           passed in 1741 s
   check-floorplan               passed in 1 s
   check-views-bad               passed in 2 s
   check-liberty                 passed in 10 s
   check-liberty-eco             passed in 10 s
   check-liberty-eco2            passed in 12 s
   check-liberty-bad             passed in 27 s
   gate-scan                     passed in 7 s
   gate-xcheck                   passed in 19 s
   gate-skew                     passed in 3 s
   eco-unit                      passed in 31 s
   eco-top                       passed in 17 s
   eco-cones                     passed in 1 s
   eco-layout                    passed in 1 s
   eco-equivalence               passed in 90 s
   eco-equivalence-bad           passed in 203 s
   gate-eco                      passed in 13 s
   gate-eco-gain                 passed in 9 s
   gate-eco-gain-bad             passed in 6 s
   signoff-eco-grades            passed in 1962 s
   eco2-unit                     passed in 32 s
   eco2-top                      passed in 19 s
   eco2-unit-bad                 passed in 103 s
   eco2-layout                   passed in 8 s
   eco2-layout-bad               passed in 3 s
   eco2-equivalence              passed in 167 s
   eco2-equivalence-bad          passed in 604 s
   gate-eco2                     passed in 18 s
   gate-eco2-gain                passed in 18 s
   gate-eco2-gain-bad            passed in 9 s
   signoff-eco2-grades           passed in 2147 s
   eco2-symbol-paths-signoff     passed in 4 s
   portrait-check-floorplan      passed in 1 s
   portrait-check-floorplan-bad  passed in 2 s
   check-liberty-portrait        passed in 12 s
   portrait-equivalence          passed in 4 s
   portrait-equivalence-bad      passed in 9 s
   gate-portrait                 passed in 20 s
   gate-portrait-gain            passed in 20 s
   gate-portrait-gain-bad        passed in 9 s
   signoff-portrait-grades       passed in 2216 s
   portrait-grade-timing         passed in 9 s
   compare-views-1-4             passed in 16 s
   compare-views-1-4-bad         passed in 17 s
   signoff: 44 passed, 0 failed

   SIGNOFF PASS asmrx_144: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asmrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asmrx_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS asmrx_eco_144: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS asmrx_eco2_144: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS asmrx_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS asmrx_portrait: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asmrx_portrait_144: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO and ECO2 runs passed ``frozen`` with 7 of 7 items, among them
``base_layers`` at 0 changes.

The base, ECO and ECO2 revisions
--------------------------------

The three final DEFs are release 1.4's byte for byte (the same SHA-256),
and ``compare-views-1-4`` finds all 13 files of ``views``, ``views_eco``
and ``views_eco2`` the same as release 1.4's manifest, the GDS by layout
content::

   compare-views: 13 of 13 files of build/views the same as base
   compare-views: 13 of 13 files of build/views_eco the same as eco
   compare-views: 13 of 13 files of build/views_eco2 the same as eco2

``compare-views-1-4-bad`` saw the comparison fail on the ECO views against
the base's entries, on an altered and a missing file, and on an unparsed
manifest. Their figures are release 1.4's, which the README's tables give.

The portrait derivative
-----------------------

The derivative's final DEF is the development build's portrait-5 byte for
byte (SHA-256 ``720f7d61...``), the layout on which the extra DRC rules
ran. Its figures equal those of portrait-5's development runs (portrait
derivative record, section Sign-off):

==========================  ==================  ==================
figure                      120 MHz             144 MHz
==========================  ==================  ==================
setup, func, slow           +1.601 ns           +0.212 ns
setup, shift, slow          +3.042 ns           +1.653 ns
hold, func / shift, fast    +0.0555 / +0.0736   +0.0555 / +0.0736
power, typical              24.47 mW            29.34 mW
IR drop                     0.044%              0.053%
==========================  ==================  ==================

Its steps passed as in the development build: the floorplan check with
the derivative's rules (31 of 31) and its spoiled copy, the Liberty check
(10 interfaces at each corner), the proof against the flight netlist and
its two wrong derivatives, the gate-level scan, reset and gain runs with
the ECO netlist failing the gain test, and the grade timing on the
144 MHz run's parasitics.

Not checked
-----------

* Metal density, and the inside of the SRAMs, as for every revision.
* SRAM internal timing and gate-level runs with cell delays.
