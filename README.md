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
of the same layout, and nine SRAMs.

![Routed layout](runs/asmrx_layout.png)

The specification is [doc/plan.rst](doc/plan.rst) (with its floorplan and
clocking), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), the two gain-drop changes
(ECO and ECO2) are in [doc/eco.rst](doc/eco.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). The runs that decided
something are recorded in [runs/](runs/README.rst).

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
| timing models | match the layout | within 8 ps of the layout at each corner (6 ps fast) | the same models | `check-liberty-eco2` |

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
| timing models | match the layout | within 8 ps of the layout at each corner, setup, hold and minimum clock-to-output (tolerance 15 ps) | the same models | `check-liberty` |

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
| timing models | match the layout | within 8 ps at each corner | the same models | `check-liberty-eco` |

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
| `make ci` | the test command, which `.ci/run` runs after installing its packages: model tests, unit tests in the simulator, the bench under sign-off with mutants and coverage, the flow through placement, the floorplan check (also on a spoiled layout), equivalence of the placed netlist, the early sign-off at 120 and at 144 MHz, and the gate-level checks |
| `make unit` | unit tests of every unit against its model in the simulator, and those of the canceller, demodulator and search also in Verilator; stops at the first failing unit |
| `make unit-sim` | every unit test in the simulator alone, going on past a failing unit and failing if any failed (a step of `make ci`) |
| `make final` | synthesis to the final routed layout and GDS under `build/flow` |
| `make views` | the hand-off views of the base revision under `build/views`, of the ECO revision under `build/views_eco` and of ECO2 under `build/views_eco2` (the same file names: `asmrx.gds`, `asmrx.lef`, `asmrx.v`, `asmrx.pins`, `asmrx_{slow,typ,fast}.spef`, `asmrx_{slow,typ,fast}.lib`, `asmrx_func.sdc`, `asmrx_func_144.sdc`, `asmrx_shift.sdc`); fails if a revision's pins or abstract differ from the base's |
| `make check-liberty` | each corner's Liberty model against the layout it came from (`check-liberty-eco` and `check-liberty-eco2` for the other revisions) |
| `make signoff` | everything from a clean checkout: layout and views of the three revisions, six sign-off runs (each revision at 120 and 144 MHz, two side by side) and the project's own checks |
| `make release` | the same with sign-off's release bars on all six runs; the release run |
| `make grade-timing GRADE_DATABASE=... GRADE_PARASITICS=...` | the 144 MHz grade's timing by class (read paths, launch paths, ports, reset, sample-input hold) from a sign-off run's parasitics, into `build/grade/` |
| `make extra-drc`, `make extra-drc-eco`, `make extra-drc-eco2` | the kit's extra DRC rules on each revision's GDS (two to two and a half hours each) |
| `make eco2-layout`, `make eco2-spares`, `make eco2-symbol-paths` | ECO2's layout on the ECO revision's routed database, its spare count before and after, and its symbol and count paths |
| `make compare-views VIEWS_BEFORE=DIR` | the base and ECO views against those of an earlier build folder, the GDS by layout content |
| `make power-estimate` | the gating estimate from a release 1.0 power run ([runs/power_estimate.rst](runs/power_estimate.rst)) |

`build/` may be a link to a cache folder; every stage reruns when the
content of its inputs changes.
