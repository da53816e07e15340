# ASMRX

ASMRX is a VDES ASM burst receiver with collision cancellation for a
maritime satellite payload. It takes eight channelized sample streams,
finds pi/4-QPSK bursts in each 26.67 ms slot with a 12-lane differential
training search, demodulates them with a decision-directed carrier loop,
decodes them with a max-log-MAP turbo decoder (eight iterations), and on a
CRC pass subtracts the burst's replica from the slot so that weaker bursts
under it can be found in the residual. Messages leave on a 32-bit
AXI4-Stream port; configuration and status use APB3 on a clock of their
own. It is one flat hard macro in IHP SG13G2 at 120 MHz, with a 144 MHz grade
of the same layout, and nine SRAMs. A portrait derivative carries the
flight function on a layout of its own, with the long side north-south.

![Routed layout](runs/asmrx_layout.png)

The specification is [doc/plan.rst](doc/plan.rst) (with its floorplan and
clocking), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), the two gain-drop changes
(ECO and ECO2) are in [doc/eco.rst](doc/eco.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). The runs that decided
something are recorded in [runs/](runs/README.rst).

## Release 1.6

Release 1.6 gives the chip timing models for scan shift. Every views
folder (base, ECO, ECO2 and the portrait derivative) holds, beside the
functional models, a shift model at each corner (`asmrx_shift_slow.lib`,
`asmrx_shift_typ.lib`, `asmrx_shift_fast.lib`), written from the shift
constraints. It gives `scan_in[7:0]` setup and hold arcs and
`scan_out[7:0]` clock-to-output arcs, so that the chip can hold its scan
paths to the budget of 10 ns at 25 MHz, and the resets' arcs through the
test bypass. The functional models, in which the scan inputs reach nothing
and the scan outputs are constant 0, are unchanged. The Liberty check
compares both modes' models with the layout at every corner; how to use
the models is in [doc/integration.rst](doc/integration.rst) (sections
Test and Checks of the timing models). No layout changed: the views are
rebuilt from the same routed databases.

Its figures come from the release run of commit `531d165`: `make release`
from a clean checkout into an empty build, which signs the four layouts
off at both grades with sign-off's release bars (**SIGNOFF PASS** for all
eight configurations: 30, 30, 31, 31, 31, 31, 30 and 30 checks) and passed all 44
project steps, in 300 min ([runs/release_1_6.rst](runs/release_1_6.rst)).
The base, ECO and ECO2 views of that run equal release 1.4's in all 13
files that release 1.4 had (the GDS by layout content), and the
derivative's DEF is release 1.5's byte for byte, so every target of the
tables below holds unchanged except the timing models:

| target | specification | base | ECO | ECO2 | portrait | run |
|---|---|---|---|---|---|---|
| timing models, functional | Liberty at each corner, matching the layout | 12 of 12 interfaces at each corner; largest difference +7.7 ps (slow) | the same, +7.6 ps | the same, +7.6 ps | the same, +6.2 ps | `check-liberty`, `-eco`, `-eco2`, `-portrait` |
| timing models, scan shift | Liberty for the shift mode at each corner, with the scan ports' arcs | 6 of 6 interfaces at each corner; `scan_in` hold 1.279 ns slow, 0.595 ns fast | the same within 2 ps | the same within 2 ps | 6 of 6; `scan_in` hold 1.819 ns slow, 0.780 ns fast | the same |
| bad models | the check fails | five bad models and a missing one fail, among them the functional model taken for the shift model (5 of 6 interfaces) | shared check | shared check | shared check | `check-liberty-bad` |

The functional model fails the shift check in all four folders at every
corner, at the scan inputs and outputs and the resets, which is what the
chip had before this release ([runs/release_1_6.rst](runs/release_1_6.rst)).
No script or patch of an ECO or a metal change was made unneeded by this
release; every one still runs in `make signoff`.

### Closed and open

Closed in this release:

- Shift-mode timing models in every views folder, checked against the
  layout like the functional ones.
- The interface notes and the specification give the snapshot and reload
  times and the core reset's minimum at both grades, derived from the
  crossing bound of each grade, and no longer state the snapshot's timing
  twice; they also state which frequency steps a burst may have, which
  slot's `STAT_BUSY` counts a cut slot's last cycle, and which estimate
  the message header's amplitude is.

Open, with the reason:

- CI misses its 20 minutes on this machine, where every step takes about
  twice its release 1.5 time, alone as well as beside a release run
  (section Where each step runs). The bench's mutants are most of it.
- The shift models are written with the 120 MHz grade's crossing bound
  alone; no arc depends on it, but no 144 MHz shift model was written to
  compare. The functional outputs' earliest clock-to-output in shift is
  not compared, since the shift constraints time no hold there.
- The open items of releases 1.5 and 1.4 below are unchanged.

## Release 1.5

Release 1.5 adds the portrait derivative: the flight revision's function
(ECO2, ID 0x4153030C) laid out again on a 1,616 x 2,424 um outline for a
chip floorplan that needs the block with its long side north-south. A hard
macro cannot be turned, because its Metal5 straps, TopMetal1 supply pins
and pin layers would then run against the kit's preferred directions. The
derivative starts from the flight netlist that ECO2's equivalence chain
proves, and has its own scan chains, pins, grid, placement, spare groups,
clock tree and routing. Only its floorplan and pin scripts are its own
(`portrait/`); every other stage runs the landscape layout's scripts. The
keep-out keeps the monitor's released footprint of 604.5 x 537.335 um in
the north-east corner. The base, ECO and ECO2 revisions are release 1.4's,
built again unchanged and compared with release 1.4's views file by file
(their targets follow under Release 1.4). The derivative's layout is
described in [doc/plan/physical.rst](doc/plan/physical.rst) (section
Portrait derivative), its integration in
[doc/integration.rst](doc/integration.rst) (section Portrait derivative)
and its record, with the five layouts that led to it, in
[runs/portrait.rst](runs/portrait.rst).

Its figures come from the release run of commit `221f922`: `make
release` from a clean checkout into an empty build, which signs the four
layouts off at both grades with sign-off's release bars (**SIGNOFF PASS**
for all eight configurations: 30, 30, 31, 31, 31, 31, 30 and 30 checks)
and passed all 44 project steps, in 165 min
([runs/release_1_5.rst](runs/release_1_5.rst)). The base, ECO and ECO2
DEFs of that run are release 1.4's byte for byte, and their views equal
release 1.4's in all 13 files each (the GDS by layout content).

### Targets, portrait derivative

| target | specification | 120 MHz | 144 MHz | run |
|---|---|---|---|---|
| outline | 1:1.5, long side north-south, derived at 53%; die at most 4,058,000 um2 | 1,616 x 2,424 um (3,917,184 um2), from the trial placement's cells on 1,612 x 2,418 um | same layout | `portrait-check-floorplan`, [runs/portrait.rst](runs/portrait.rst) |
| keep-out | the released footprint, 604.5 x 537.335 um at the north-east corner | x >= 1,011.5 um, y >= 1,886.665 um; no cells, pins or grid in it | same layout | `portrait-check-floorplan` (and its spoiled copy) |
| utilization | 53% | 52.89% at placement | same layout | `portrait-check-floorplan` |
| floorplan rules | pins on their sides, R0 or MX memories, no rows trapped between memories | all pass (31 of 31); the spoiled copy fails 16 keys | same layout | `portrait-check-floorplan-bad` |
| core clock, slow corner | 120 MHz; 144 MHz grade | setup +1.601 ns (func), +3.042 ns (shift) | setup +0.212 ns (func), +1.653 ns (shift) | release |
| hold, every mode and corner | met | +0.0555 ns (func), +0.0736 ns (shift), fast corner | the same | release |
| scan-data hold into the skewed read banks | met in both modes | +0.111 to +0.156 ns at the fast corner | the same | `portrait-grade-timing` |
| workload power, typical corner | at most 27.2 / 32.6 mW | 24.47 mW | 29.34 mW | release |
| static IR drop | 3% a rail | 0.044% (0.53 mV), an estimate | 0.053% (0.63 mV) | release |
| port registers | within the skew budget | 0.249 ns from the mean arrival | the same | release (`clocks`) |
| function | the flight revision's | scan shift through 8 chains, reset in three orders with ID 0x4153030C, gain runs at counts 13, 31 and 0 on the routed netlist | same netlist | `gate-portrait`, `gate-portrait-gain` (the ECO netlist fails it) |
| equivalence | routed netlist equal to the flight netlist | EQUIVALENT; a changed compare gate and the ECO netlist both end NOT-EQUIVALENT; sign-off's `rtl` and `equiv` checks pass | same netlist | `portrait-equivalence`, `portrait-equivalence-bad`, release |
| DRC, LVS | clean | clean with the main rules; the kit's extra rules pass with no marker (79 min at 3 threads) | same GDS | release, [runs/extra_drc.rst](runs/extra_drc.rst) |
| bench | every reachable mutant caught | 29 of 30 mutants, 18 of 20 in control logic (the flight tree's bench) | the same | release (`mutants`) |
| timing models | match the layout | functional and shift models: see Release 1.6 | the same models | `check-liberty-portrait` |

### Closed and open

Closed in this release:

- The portrait derivative signs off at 120 and 144 MHz with the release
  bars. Its first layout on the final outline left the message output
  850 um north of its pins; a placement region in the gap above the pins
  holds it there, at no cost in timing once the region stays out of the
  decoder's channel ([runs/portrait.rst](runs/portrait.rst)).
- ECO2's net search gave a false ID read in one run of five, which made
  a rebuilt flight netlist differ from release 1.4's. Both change
  searches now give the same nets on every run.
- Every release run compares the base, ECO and ECO2 views with release
  1.4's from a committed manifest (`tests/views/release_1_4.manifest`),
  so no earlier build is needed.
- ECO2's bench cases live in `tests/cases` (`eco2_gain_drop_22`,
  `eco2_gain_drop_1`), and files no longer open with a summary.
- CI runs in a fresh clone with an empty environment stay within 20
  minutes with the derivative's placement, floorplan check and early
  sign-off at 120 MHz added: 15 of 15 steps at `221f922` in 15 min 2 s.

Open, with the reason:

- The derivative reads the same ID as ECO2, so software cannot tell the
  two apart. The chip knows which macro it placed.
- The open items of release 1.4 below are unchanged and hold for the
  derivative too.

## Release 1.4

Release 1.4 adds ECO2, a second change of the flight units made in metal
alone on the ECO revision's routed database: the LOOP count now counts
groups of four data symbols, so both gains drop from symbol `32 + 4N`, and
the ID register reads version 0x03 (0x4153030C). ECO2 rewires 6 unused
spare cells and 8 gates of the first change, with no cell added, removed,
moved or resized, and shares every layer below Metal1 with the ECO and
base revisions. The base and ECO revisions are release 1.3's, built again
unchanged. The change is described in [doc/eco.rst](doc/eco.rst) (section
ECO2), its layout in [doc/eco_layout.rst](doc/eco_layout.rst) (section
ECO2) and its record in [runs/eco2.rst](runs/eco2.rst). The layout picture
is drawn from the ECO2 layout, with the spare groups marked (orange: used
by either change, green: left).

Its figures come from the release run of commit `949fade`: `make
release` from a clean checkout into an empty build, which signs the three
revisions off at both grades with sign-off's release bars (**SIGNOFF
PASS** for all six configurations: 30, 30, 31, 31, 31 and 31 checks) and passed all 32 project
steps, in 130 min ([runs/release_1_4.rst](runs/release_1_4.rst)).
The base and ECO views of that run equal release 1.3's, file by file and
the GDS by layout content. Releases 1.3 to 1.0 are recorded in
[runs/release_1_3.rst](runs/release_1_3.rst),
[runs/release_1_2.rst](runs/release_1_2.rst),
[runs/release_1_1.rst](runs/release_1_1.rst) and
[runs/release.rst](runs/release.rst).

### Targets, ECO2 revision

| target | specification | 120 MHz | 144 MHz | run |
|---|---|---|---|---|
| core clock and hold | as the base | setup +1.466 ns (func), +2.638 ns (shift); hold +0.064 ns | setup +0.077 ns (func), +1.249 ns (shift); hold +0.064 ns | release |
| symbol-to-loop paths | each symbol bit at most one ECO2 gate, no more wire than the first change | the same layout; the paths bind at 144 MHz | worst +0.077 ns (`symbol[3]`, as in the ECO revision); every bit's wire at most the first change's; the count paths keep +0.73 ns | release (`eco2-symbol-paths-signoff`), [runs/eco2.rst](runs/eco2.rst) |
| workload power, typical corner | at most 27.2 / 32.6 mW | 24.84 mW | 29.78 mW | release |
| function | gains drop from symbol 32 + 4N; count 0 keeps the base; ID 0x4153030C | patched RTL for counts 0, 1, 13, 16, 24, 31; bench at 22 and 1; routed netlist for 13, 31 and 0 | same netlist | `eco2-top`, bench, `gate-eco2-gain` |
| equivalence | netlist equal to the patched RTL | three chained proofs, each EQUIVALENT (163 s); the compare at 32 + N, at 9 + N and with bit 5 as `N[4]` each fail the chain; sign-off's `rtl` and `equiv` checks pass | same netlist | release, `eco2-equivalence`, `eco2-equivalence-bad` |
| metal only | layers below Metal1, ports, pins, pin order, outline, clock tree and placement of the ECO revision | all held (`base_layers` 0 changes); the ECO revision holds the base's the same way | all held | release (`frozen`) |
| disturbance | 0 cells added, 0 moved or resized | 0 added, 0 moved or resized; 6 spares taken, 8 gates of the first change rewired, 27 nets rewired (28 rerouted) | same layout | release |
| spares | counted before the patch | 62 of 140 left after the first change, 56 after ECO2; the patch fails rather than add a cell | same layout | `eco2-spares`, `eco2-layout-bad` |
| DRC, LVS | clean | clean with the main rules; the kit's extra rules pass with no marker (2 h 14 min at 3 threads) | same GDS | release, [runs/extra_drc.rst](runs/extra_drc.rst) |
| bench | every reachable mutant caught | 29 of 30 mutants, 18 of 20 in control logic; lines 98.8%, branches 98.1% | the same | release (`mutants`) |
| pins and abstract | the base's | identical pin order and LEF pins | same views | `make views` |
| timing models | match the layout | functional and shift models: see Release 1.6 | the same models | `check-liberty-eco2` |

### Targets, base revision

The base and ECO figures of the release 1.4 run are release 1.3's, since
both layouts are unchanged.

| target | specification | 120 MHz | 144 MHz | run |
|---|---|---|---|---|
| core clock, slow corner 1.08 V 125 C | 120 MHz; 144 MHz grade | setup +1.501 ns (func), +3.645 ns (shift) | setup +0.112 ns (func), +2.256 ns (shift) | release |
| hold, every mode and corner | met; sample-input margin at least +0.18 ns where it can, never below +0.029 ns | +0.064 ns (func), +0.0885 ns (shift), fast corner; sample inputs +0.291 ns | the same (hold does not depend on the period) | release, `make grade-timing` (release 1.3 run) |
| workload power, typical corner | at most 27.2 mW at 120 MHz, 32.6 mW at 144 MHz | 24.84 mW (1.2: 24.50) | 29.77 mW | release, [runs/power.rst](runs/power.rst) |
| light-load power (`registers` run, engine idle) | reported, no limit | 4.61 mW (1.2: 4.22) | 5.34 mW | power check alone on the release 1.3 layout, [runs/power.rst](runs/power.rst) |
| static IR drop | 3% a rail | 0.042% (0.50 mV), an estimate | 0.050% (0.60 mV) | release |
| APB clock | 50 MHz, asynchronous | met, every crossing bounded by 8.333 ns | met, bounded by 6.944 ns | release |
| scan shift | 25 MHz, full scan and clock gating | 9,496 scan flops in 8 chains; the shift simulation passes | the same | release, `gate-scan` |
| setup / hold uncertainty | 250 ps / 50 ps | applied in both modes | applied in both modes | release (`sdc`) |
| input and output delays | samples 3.3 ns, strobe 4.5 ns, messages 4.2 ns, APB 9 ns | applied from the mean clock arrival | the same figures in ns | release (`sdc`) |
| port registers | within the clock's skew budget (0.5 ns func, 1.2 ns shift) | 0.203 ns (func), 0.255 ns (shift) from the mean arrival | the same | release (`clocks`), `gate-skew` |
| core reset recovery, slow corner | met | +3.748 ns (1.2: +2.05) | +2.359 ns (1.2 layout: about +0.66) | `make grade-timing` on the release 1.3 run (same layout) |
| utilization | 53% | 53.18% at placement; die, pins and grid of 1.2 kept | same layout | `check-floorplan`, release |
| outline | 1.5:1, keep-out a quarter by a third at the north-east; die at most 4,058,000 um2 | 2,418 x 1,612 um (3,897,816 um2) | same layout | release, `check-floorplan` |
| mean attempt | 9,600 cycles at 12 lanes | 5,851 cycles (0.61 of the limit) | same in cycles | bench `workload` |
| attempts a slot at the grade's limit (53 a stream) | fits the slot | 70% of a slot | 58% of a slot | engine model, [runs/attempts_144.rst](runs/attempts_144.rst) |
| size | about 30,000 cells (ceiling 60,000) | 43,877 cells at synthesis | same netlist | release |
| DRC, LVS | clean | clean with the main rules; the kit's extra rules pass with no marker on the 1.3 GDS, which this run rebuilt equal (2 h 15 min at 3 threads) | same GDS | release, [runs/extra_drc.rst](runs/extra_drc.rst) |
| bench | every reachable mutant caught | 29 of 30 mutants, 18 of 20 in control logic; lines 98.8%, branches 98.1% | the same | release (`mutants`, `coverage`) |
| timing models | match the layout | functional and shift models: see Release 1.6 | the same models | `check-liberty` |

### Targets, ECO revision

| target | specification | 120 MHz | 144 MHz | run |
|---|---|---|---|---|
| core clock and hold | as the base | setup +1.466 ns (func), +2.639 ns (shift); hold +0.064 ns | setup +0.077 ns (func), +1.250 ns (shift); hold +0.064 ns | release |
| workload power, typical corner | at most 27.2 / 32.6 mW | 24.84 mW | 29.78 mW | release |
| function | gain drop after the LOOP count of data symbols; count 0 keeps the base | patched RTL for counts 0, 1, 13, 31; routed netlist for 13 and 0 | same netlist | `eco-top`, `gate-eco-gain` |
| equivalence | netlist equal to the patched RTL | three chained proofs, each EQUIVALENT (102 s); the wrong patch fails; sign-off's `rtl` and `equiv` checks pass | same netlist | release, `eco-equivalence`, `eco-equivalence-bad` |
| frozen base | layers below Metal1, floorplan, pins, outline, clock tree, placement | all held (`base_layers` 0 changes) | all held | release (`frozen`) |
| disturbance | at most 150 cells added, 400 moved or resized | 0 added, 0 moved or resized (78 spare cells, 148 nets rewired, 167 rerouted); all 400 kept in reserve | same layout | release |
| DRC, LVS | clean | clean with the main rules; the kit's extra rules pass with no marker on the 1.3 GDS, which this run rebuilt equal (2 h 24 min at 3 threads) | same GDS | release, [runs/extra_drc.rst](runs/extra_drc.rst) |
| bench | every reachable mutant caught | 29 of 30 mutants, 18 of 20 in control logic | the same | release (`mutants`) |
| pins and abstract | the base's | identical pin order and LEF pins | same views | `make views` |
| timing models | match the layout | functional and shift models: see Release 1.6 | the same models | `check-liberty-eco` |

### Closed and open

Closed in this release:

- ECO2 is built in metal alone from the spares that the first change
  left, signs off at 120 and 144 MHz with the release bars, and keeps the
  ECO revision's +0.077 ns at 144 MHz. Its first layout missed 144 MHz by
  0.109 ns on a count path, where a drive-1 gate drove the 1.4 mm wire
  between the spare groups; the second builds the `+8` where the count
  bits arrive ([runs/eco2.rst](runs/eco2.rst)).
- The frozen checks show the three revisions sharing every layer below
  Metal1: ECO2 against the ECO revision and the ECO revision against the
  base, each with `base_layers` at 0 changes, at both grades.
- The bench checks the whole ID word in all three revisions, and the
  interface notes give the ID value that the 12-lane top reads
  (0x4153010C).
- ECO2's bench runs its gain-drop slot at counts 22 and 1. With count 22
  alone, a mutant that steps the integral select to an odd value survived;
  the count-1 case catches it.
- CI runs in a fresh clone with an empty environment stay within 20
  minutes: 11 of 11 steps at `ba3dbec` in 13 min 28 s.

Open, with the reason:

- The light-load figure exists only for the base revision, on the
  `registers` run of 587 cycles (4.61 mW at 120 MHz, release 1.3). The
  bench's `idle_stream` run ends in the overrun-counter check and is no
  light load, and the ECO and ECO2 benches put their gain-drop cases into
  the `registers` run.
- Three mutants survive on each revision, and no run can reach them: a
  statistics bit that needs 2^27 attempts, a guard of the search's pop
  that the engine never exercises, and an abort flag of the SISO whose
  stray write is always overwritten before it is read.
- The bench's runs take 50 to 59 s in all, over the 40 s that sign-off
  advises, because of the overrun-counter check. Sign-off notes it and
  passes.
- Size: 43,877 cells at synthesis against the specification's about
  30,000 (ceiling 60,000 holds).
- Collision case (4 dB): 14 of 20 seeds give both messages; the bench
  case uses a seed where both decode. A two-pass demodulation is not built.
- Metal density is not checked, as the chip's fill covers the block, and
  both DRC decks take the SRAMs as black boxes.
- Not checked: timing inside the SRAMs beyond the kit's models, and
  gate-level runs with cell delays. Power and IR drop are estimates
  ([doc/integration.rst](doc/integration.rst), section Estimates).
- The bench's loop-clamp and weak-decode cases rest on screened seeds.

## Release 1.3

Release 1.3 added a 144 MHz speed grade on the same silicon: each
revision's one layout signs off at 120 MHz and at 144 MHz (6.944 ns) at
the slow corner, with its own functional constraints
(`constraints/asmrx_func_144.sdc`) and sign-off configurations. The layout
was new and closes at 144 MHz with a designed read skew for the slot
buffers, a placed core reset tree and a spare group for the ECO by the
symbol counter ([runs/grade_144.rst](runs/grade_144.rst)). Its release run
of commit `08bd7ca` signed both revisions off at both grades (30, 30, 31
and 31 checks) and passed all 19 project steps in 87 min
([runs/release_1_3.rst](runs/release_1_3.rst)).

## Release 1.2

Release 1.2 closed the sign-off items that release 1.1 left open, on the
layout of release 1.1: the kit's extra DRC rules ran to their end on both
revisions with no marker, the project's own equivalence proof of the ECO
revision decides, the smoke test and every unit test pass in CI, the bench
catches every mutant survivor that a run can reach, and the timing models
are checked on the hold side as well. Its release run of commit `501d987`
signed both revisions off at 120 MHz (30 and 31 checks; setup +1.152 /
+1.035 ns, hold +0.074 ns, 24.50 mW) and passed all 19 project steps
([runs/release_1_2.rst](runs/release_1_2.rst)).

## Building

The project needs the IHP SG13G2 PDK under `$PDK_ROOT`, the flow scripts'
platform files under `$FLOW_HOME`, Python 3 with NumPy, and the tools
named in [tools/README.rst](tools/README.rst): synthesis, the router, the
simulator, the equivalence checker, OpenROAD and KLayout for pictures and
the GDS merge, and the `signoff` command, which is the project's sign-off
and is required for `make signoff` and for CI.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` runs after installing its packages (its steps are listed below) |
| `make unit` | unit tests of every unit against its model in the simulator, and those of the canceller, demodulator and search also in Verilator; stops at the first failing unit |
| `make unit-sim` | every unit test in the simulator alone, going on past a failing unit and failing if any failed (a step of `make ci`) |
| `make final` | synthesis to the final routed layout and GDS under `build/flow` |
| `make portrait-final` | the portrait derivative from the flight netlist to its routed layout and GDS under `build/portrait` (`portrait-place` stops after placement) |
| `make views` | the hand-off views of the base revision under `build/views`, of the ECO revision under `build/views_eco` of ECO2 under `build/views_eco2` and of the portrait derivative under `build/views_portrait` (the same file names: `asmrx.gds`, `asmrx.lef`, `asmrx.v`, `asmrx.pins`, `asmrx_{slow,typ,fast}.spef`, `asmrx_{slow,typ,fast}.lib` for function, `asmrx_shift_{slow,typ,fast}.lib` for scan shift, `asmrx_func.sdc`, `asmrx_func_144.sdc`, `asmrx_shift.sdc`); fails if a revision's pins or abstract differ from the base's |
| `make check-liberty` | each corner's functional and shift Liberty models against the layout they came from (`check-liberty-eco`, `check-liberty-eco2` and `check-liberty-portrait` for the others; `check-liberty-bad` sees it fail on bad models) |
| `make portrait-check-floorplan` | the floorplan check with the derivative's rules (`portrait-check-floorplan-bad` sees it fail on a spoiled copy) |
| `make compare-views-1-4` | the base, ECO and ECO2 views against release 1.4's manifest, the GDS by layout content; the shift models, which the manifest predates, are listed and not compared |
| `make signoff` | everything from a clean checkout: layout and views of the three revisions and the derivative, eight sign-off runs (each at 120 and 144 MHz, two side by side) and the project's own checks |
| `make release` | the same with sign-off's release bars on all eight runs; the release run |
| `make grade-timing GRADE_DATABASE=... GRADE_PARASITICS=...` | the 144 MHz grade's timing by class (read paths, launch paths, ports, reset, sample-input hold) from a sign-off run's parasitics, into `build/grade/` |
| `make extra-drc`, `make extra-drc-eco`, `make extra-drc-eco2`, `make extra-drc-portrait` | the kit's extra DRC rules on each revision's GDS (two to two and a half hours each) |
| `make eco2-layout`, `make eco2-spares`, `make eco2-symbol-paths` | ECO2's layout on the ECO revision's routed database, its spare count before and after, and its symbol and count paths |
| `make compare-views VIEWS_BEFORE=DIR` | the base and ECO views against those of an earlier build folder, the GDS by layout content |
| `make power-estimate` | the gating estimate from a release 1.0 power run ([runs/power_estimate.rst](runs/power_estimate.rst)) |

`build/` may be a link to a cache folder; every stage reruns when the
content of its inputs changes.

### Where each step runs

CI (`make ci`) takes what fits in its 20 minutes, and `make signoff` runs
the rest. The times are those of the CI run of `dbf92a9` in a fresh clone
with an empty HOME, alone on the machine, which passed 15 of 15 steps in
27 min 2 s. On this machine every step takes about twice its time of the
release 1.5 CI run (15 min 2 s at `221f922`), alone as well as beside a
release run (27 min 35 s at `dc793a4`), so CI misses its 20 minutes here.

| step | what it checks | where | time |
|---|---|---|---|
| model tests | `ci-model`: Python model and engine model tests | CI | 47 s |
| unit tests | `unit-sim`: every unit test in the simulator | CI | 62 s |
| bench | `ci-bench`: sign-off's lock, design, bench, coverage and mutants on the base | CI | 832 s |
| base placement | `place`: synthesis and the base flow through placement | CI and `make signoff` | 45 s |
| base floorplan check | `check-floorplan`, `check-floorplan-bad` | CI and `make signoff` | 3 s, 2 s |
| base equivalence | `equivalence`: RTL to synthesis to the placed netlist | CI | 31 s |
| base early sign-off | `early` (120 MHz), `early-144` | CI | 131 s, 138 s |
| gate-level checks | `gate`, `gate-bad`: scan shift, reset runs and clock arrival on the placed netlist | CI | 68 s, 52 s |
| derivative placement | `portrait-place`: the ECO patches of the synthesis and the derivative's flow through placement | CI and `make signoff` | 32 s |
| derivative floorplan check | `portrait-check-floorplan`, `portrait-check-floorplan-bad` | CI and `make signoff` | 3 s, 2 s |
| derivative early sign-off | `portrait-early` (120 MHz) | CI | 173 s |
| derivative's proof, gate-level runs, Liberty check, grade timing | `portrait-equivalence` (and `-bad`), `gate-portrait`, `gate-portrait-gain` (and `-bad`), `check-liberty-portrait`, `portrait-grade-timing` | `make signoff` | see [runs/release_1_6.rst](runs/release_1_6.rst) |
| Liberty checks | `check-liberty`, `check-liberty-eco`, `check-liberty-eco2`, `check-liberty-bad`: both modes' models of each folder at each corner | `make signoff` | 43 to 63 s each in the release 1.6 run |
| early sign-off of the derivative at 144 MHz | `make portrait-early-144` | by hand (4 of 4 groups passed at `221f922`); the whole runs at both grades are in `make signoff` | 97 s |
| eight whole sign-off runs | every revision at both grades | `make signoff`, `make release` | 56 to 62 min a pair in the release 1.6 run (29 to 37 min in release 1.5's) |

