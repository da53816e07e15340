Release 1.6
===========

Release 1.6 adds shift-mode timing models to every views folder. The
layouts are release 1.5's.

Timing models before this release
---------------------------------

Up to release 1.5 each views folder had one Liberty model a corner,
written from the functional constraints. Their case analysis holds
``scan_en`` and ``test_mode`` at 0, and every scan input and output passes
an AND gate with ``scan_en``, so in those models the scan inputs reach
nothing and the scan outputs are constant 0. No model had an arc at
``scan_in[7:0]`` or ``scan_out[7:0]``, and the resets' arcs were those to
their synchronizers, not those of the test bypass. The Liberty check
compared the ten functional interfaces only, so nothing failed. A chip
that timed scan shift from the models would have found its paths to and
from the scan ports unconstrained.

The Liberty check was first extended to shift mode and the scan ports
(commit ``1c59e2b``), and run on the views of the development build of
that commit, whose models were still release 1.5's kind:

* ``make check-liberty`` stopped at once, since no views folder has a
  shift model (``No rule to make target 'build/views/asmrx_shift_slow.lib'``).
* With each folder's functional models taken as its shift models, the
  shift check failed at every corner of all four folders, 5 of 6
  interfaces each (``fast: 1 interfaces passed, 5 failed``). Only the
  functional outputs passed. The scan inputs had no setup or hold arc and
  the scan outputs no clock-to-output arc, the functional inputs had hold
  arcs that the shift constraints do not time, and the resets' arcs were
  early by the table's figures (ns, slow / fast corner):

  ==========  ================  ================
  folder      ``rst_n``         ``presetn``
  ==========  ================  ================
  base        3.594 / 1.402     2.946 / 1.202
  ECO         4.986 / 1.835     3.281 / 1.237
  ECO2        4.988 / 1.836     3.376 / 1.281
  portrait    3.867 / 1.514     3.985 / 1.524
  ==========  ================  ================

The same comparison is kept as a bad case of ``check-liberty-bad`` (the
base's fast functional model taken for the shift model), which fails the
scan inputs' setup and hold and the scan outputs' latest and earliest
figures.

The first run of the extended check also found a fault of its own: the
timer starts a path under a delay bound that ignores clock latency at the
register output without the launch latency, so the functional outputs in
shift read about 2 ns earlier on the layout than in the model. The check
now adds the latency at the register's clock pin to such paths; the
functional figures it writes are the same as before, byte for byte.

The release run
---------------

The release run was ``make release`` in a clean clone of commit
``531d165``, with an empty build folder, at the Makefile's 4 threads.
It built synthesis, the base layout, the ECO, ECO2 and portrait layouts and
the four sets of views, then ran the 44 sign-off steps in order, with
sign-off's release bars. Each sign-off step runs both grades of its layout
side by side, at 4 threads each. It started at 23:18 UTC on 2026-12-25 and
ended at 04:18 UTC on 2026-12-26 (299 min 33 s). A CI run in a fresh clone of
``dc793a4`` ran beside its first pair of sign-off runs (README, section
Where each step runs). All eight sign-off runs passed, and so did every
project step::

   signoff-base-grades           passed in 3712 s
   check-floorplan               passed in 3 s
   check-views-bad               passed in 4 s
   check-liberty                 passed in 43 s
   check-liberty-eco             passed in 43 s
   check-liberty-eco2            passed in 45 s
   check-liberty-bad             passed in 63 s
   gate-scan                     passed in 19 s
   gate-xcheck                   passed in 40 s
   gate-skew                     passed in 6 s
   eco-unit                      passed in 57 s
   eco-top                       passed in 33 s
   eco-cones                     passed in 1 s
   eco-layout                    passed in 4 s
   eco-equivalence               passed in 183 s
   eco-equivalence-bad           passed in 394 s
   gate-eco                      passed in 26 s
   gate-eco-gain                 passed in 16 s
   gate-eco-gain-bad             passed in 10 s
   signoff-eco-grades            passed in 3360 s
   eco2-unit                     passed in 68 s
   eco2-top                      passed in 41 s
   eco2-unit-bad                 passed in 187 s
   eco2-layout                   passed in 20 s
   eco2-layout-bad               passed in 7 s
   eco2-equivalence              passed in 324 s
   eco2-equivalence-bad          passed in 968 s
   gate-eco2                     passed in 20 s
   gate-eco2-gain                passed in 23 s
   gate-eco2-gain-bad            passed in 12 s
   signoff-eco2-grades           passed in 3707 s
   eco2-symbol-paths-signoff     passed in 6 s
   portrait-check-floorplan      passed in 2 s
   portrait-check-floorplan-bad  passed in 2 s
   check-liberty-portrait        passed in 37 s
   portrait-equivalence          passed in 6 s
   portrait-equivalence-bad      passed in 14 s
   gate-portrait                 passed in 26 s
   gate-portrait-gain            passed in 26 s
   gate-portrait-gain-bad        passed in 12 s
   signoff-portrait-grades       passed in 3617 s
   portrait-grade-timing         passed in 10 s
   compare-views-1-4             passed in 24 s
   compare-views-1-4-bad         passed in 55 s
   signoff: 44 passed, 0 failed

   SIGNOFF PASS asmrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asmrx_144: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asmrx_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS asmrx_eco_144: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS asmrx_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS asmrx_eco2_144: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS asmrx_portrait_144: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asmrx_portrait: 30 passed; not applicable: frozen, rebuilt, levels, faults

On this machine each pair of sign-off runs took 56 to 62 minutes, against
29 to 37 minutes in the release 1.5 run; the first pair shared the cores
with the CI run.

Sign-off figures
----------------

Every figure equals release 1.5's (ns and mW; hold at the fast corner):

======================  =======  ===========  ============  ==========  ===========  ========  =======
configuration           verdict  setup func   setup shift   hold func   hold shift   power     IR drop
                                 slow         slow          fast        fast         typical
======================  =======  ===========  ============  ==========  ===========  ========  =======
``asmrx``               PASS     +1.501       +3.645        +0.0639     +0.0885      24.84     0.042%
``asmrx_144``           PASS     +0.112       +2.256        +0.0639     +0.0885      29.77     0.050%
``asmrx_eco``           PASS     +1.466       +2.639        +0.0639     +0.0872      24.84     0.042%
``asmrx_eco_144``       PASS     +0.077       +1.250        +0.0639     +0.0872      29.78     0.050%
``asmrx_eco2``          PASS     +1.466       +2.638        +0.0639     +0.0876      24.84     0.042%
``asmrx_eco2_144``      PASS     +0.077       +1.249        +0.0639     +0.0876      29.78     0.050%
``asmrx_portrait``      PASS     +1.601       +3.042        +0.0555     +0.0736      24.47     0.044%
``asmrx_portrait_144``  PASS     +0.212       +1.653        +0.0555     +0.0736      29.34     0.053%
======================  =======  ===========  ============  ==========  ===========  ========  =======

The views
---------

``compare-views-1-4`` finds the 13 files of ``views``, ``views_eco`` and
``views_eco2`` that release 1.4 had the same as its manifest, the GDS by
layout content, and lists the three shift models of each, which the
manifest predates::

   NOT IN MANIFEST asmrx_shift_slow.lib: not compared
   NOT IN MANIFEST asmrx_shift_typ.lib: not compared
   NOT IN MANIFEST asmrx_shift_fast.lib: not compared
   compare-views: 13 of 13 files of build/views the same as base
   compare-views: 13 of 13 files of build/views_eco the same as eco
   compare-views: 13 of 13 files of build/views_eco2 the same as eco2

``compare-views-1-4-bad`` saw the comparison fail on the ECO views against
the base's entries, on an altered and a missing file, on an unparsed
manifest and on one without the base's abstract. The derivative's final
DEF is release 1.5's byte for byte (SHA-256 ``720f7d61...``).

Every model of the release build, functional and shift, is byte for byte
the development build's of commit ``531d165``, and so are the Liberty
check's figures. The check passed every model of the four folders:

======  ========  ==========================  ===============================
corner  mode      interfaces passed           largest difference (ps)
                  (each folder)               base / ECO / ECO2 / portrait
======  ========  ==========================  ===============================
slow    func      12 of 12                    +7.7 / +7.6 / +7.6 / +6.1
typ     func      12 of 12                    +7.6 / +7.6 / +7.6 / +6.2
fast    func      12 of 12                    +5.8 / +5.8 / +5.8 / +4.8
slow    shift     6 of 6                      +7.7 / +7.6 / +7.6 / +6.1
typ     shift     6 of 6                      +7.6 / +7.6 / +7.6 / +6.2
fast    shift     6 of 6                      +5.8 / +5.8 / +5.8 / +4.8
======  ========  ==========================  ===============================

Each largest difference is on the rising edge of ``apb_paddr[10]``, whose
path is the same in both modes. The scan ports' figures of the base's
shift models (ns; largest setup, hold and latest clock-to-output, smallest
earliest clock-to-output, over the eight ports and both edges):

======  ===========  ==========  ==============  ================
corner  scan setup   scan hold   scan out late   scan out early
======  ===========  ==========  ==============  ================
slow    -0.115       1.279       4.090           1.849
typ     -0.112       0.856       2.489           1.135
fast    -0.083       0.595       1.583           0.752
======  ===========  ==========  ==============  ================

``check-liberty-bad`` saw the check fail on every bad model (interfaces
failed): the fast model at the slow corner (10 of 12), the slow model from
the nominal SPEF (8 of 12), the fast model without hold arcs and with
every hold arc 50 ps later (4 of 12 each), a missing model, and the fast
functional model taken for the shift model (5 of 6).

Not checked
-----------

* The shift models are written with the 120 MHz grade's crossing bound.
  No arc depends on the bound, and the 144 MHz grade's shift constraints
  differ only in it; the models were not written at 144 MHz to compare.
* The functional outputs' earliest clock-to-output in shift is not
  compared, since the shift constraints time no hold at those outputs.
* Metal density, the inside of the SRAMs, SRAM internal timing and
  gate-level runs with cell delays, as for every release.
