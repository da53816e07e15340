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
[doc/design_review.rst](doc/design_review.rst), the gain-drop change is
[doc/eco.rst](doc/eco.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). The runs that decided
something are recorded in [runs/](runs/README.rst).

## Release 1.3

Release 1.3 adds a 144 MHz speed grade on the same silicon: each
revision's one layout signs off at 120 MHz and at 144 MHz (6.944 ns) at
the slow corner. The grade has its own functional constraints
(`constraints/asmrx_func_144.sdc`, the 120 MHz file with the period and
the crossing bound at 6.944 ns) and sign-off configurations
(`signoff/asmrx_144.toml`, `signoff/asmrx_eco_144.toml`), and each
revision's views gain `asmrx_func_144.sdc`. The RTL, the outline, the pins
and the grid are release 1.2's; the layout is new. It closes at 144 MHz
with a designed read skew for the slot buffers, a placed core reset tree,
repair aimed at the faster grade, a spare group for the ECO by the symbol
counter and a wider hold margin on the sample inputs
([runs/grade_144.rst](runs/grade_144.rst), which also holds the
measurement of release 1.2 at 144 MHz and each closure attempt).

Its figures come from the release run of commit `08bd7ca`: `make release`
from a clean checkout into an empty build, which signs both revisions off
at both grades with sign-off's release bars (**SIGNOFF PASS** for all
four configurations: 30, 30, 31 and 31 checks) and passed all 19 project
steps, in 87 min ([runs/release_1_3.rst](runs/release_1_3.rst)). What
changed for the chip is listed in
[doc/integration.rst](doc/integration.rst), section Changes against
release 1.2: no pin, strap or outline moved. Releases 1.2, 1.1 and 1.0 are
recorded in [runs/release_1_2.rst](runs/release_1_2.rst),
[runs/release_1_1.rst](runs/release_1_1.rst) and
[runs/release.rst](runs/release.rst).

### Targets, base revision

| target | specification | 120 MHz | 144 MHz | run |
|---|---|---|---|---|
| core clock, slow corner 1.08 V 125 C | 120 MHz; 144 MHz grade | setup +1.501 ns (func), +3.645 ns (shift) | setup +0.112 ns (func), +2.256 ns (shift) | release |
| hold, every mode and corner | met; sample-input margin at least +0.18 ns where it can, never below +0.029 ns | +0.064 ns (func), +0.0885 ns (shift), fast corner; sample inputs +0.291 ns | the same (hold does not depend on the period) | release, `make grade-timing` |
| workload power, typical corner | at most 27.2 mW at 120 MHz, 32.6 mW at 144 MHz | 24.84 mW (1.2: 24.50) | 29.77 mW | release, [runs/power.rst](runs/power.rst) |
| light-load power (`registers` run, engine idle) | reported, no limit | 4.61 mW (1.2: 4.22) | 5.34 mW | power check alone, [runs/power.rst](runs/power.rst) |
| static IR drop | 3% a rail | 0.042% (0.50 mV), an estimate | 0.050% (0.60 mV) | release |
| APB clock | 50 MHz, asynchronous | met, every crossing bounded by 8.333 ns | met, bounded by 6.944 ns | release |
| scan shift | 25 MHz, full scan and clock gating | 9,496 scan flops in 8 chains; the shift simulation passes | the same | release, `gate-scan` |
| setup / hold uncertainty | 250 ps / 50 ps | applied in both modes | applied in both modes | release (`sdc`) |
| input and output delays | samples 3.3 ns, strobe 4.5 ns, messages 4.2 ns, APB 9 ns | applied from the mean clock arrival | the same figures in ns | release (`sdc`) |
| port registers | within the clock's skew budget (0.5 ns func, 1.2 ns shift) | 0.203 ns (func), 0.255 ns (shift) from the mean arrival | the same | release (`clocks`), `gate-skew` |
| core reset recovery, slow corner | met | +3.748 ns (1.2: +2.05) | +2.359 ns (1.2 layout: about +0.66) | `make grade-timing` on the release run |
| utilization | 53% | 53.18% at placement; die, pins and grid of 1.2 kept | same layout | `check-floorplan`, release |
| outline | 1.5:1, keep-out a quarter by a third at the north-east; die at most 4,058,000 um2 | 2,418 x 1,612 um (3,897,816 um2) | same layout | release, `check-floorplan` |
| mean attempt | 9,600 cycles at 12 lanes | 5,851 cycles (0.61 of the limit) | same in cycles | bench `workload` |
| attempts a slot at the grade's limit (53 a stream) | fits the slot | 70% of a slot | 58% of a slot | engine model, [runs/attempts_144.rst](runs/attempts_144.rst) |
| size | about 30,000 cells (ceiling 60,000) | 43,877 cells at synthesis | same netlist | release |
| DRC, LVS | clean | clean with the main rules; the kit's extra rules pass with no marker (2 h 15 min at 3 threads) | same GDS | release, [runs/extra_drc.rst](runs/extra_drc.rst) |
| bench | every reachable mutant caught | 29 of 30 mutants, 18 of 20 in control logic; lines 98.8%, branches 98.1% | the same | release (`mutants`, `coverage`) |
| timing models | match the layout | within 8 ps of the layout at each corner, setup, hold and minimum clock-to-output (tolerance 15 ps) | the same models | `check-liberty` |

### Targets, ECO revision

| target | specification | 120 MHz | 144 MHz | run |
|---|---|---|---|---|
| core clock and hold | as the base | setup +1.466 ns (func), +2.639 ns (shift); hold +0.064 ns | setup +0.077 ns (func), +1.250 ns (shift); hold +0.064 ns | release |
| workload power, typical corner | at most 27.2 / 32.6 mW | 24.84 mW | 29.78 mW | release |
| function | gain drop after the LOOP count of data symbols; count 0 keeps the base | patched RTL for counts 0, 1, 13, 31; routed netlist for 13 and 0 | same netlist | `eco-top`, `gate-eco-gain` |
| equivalence | netlist equal to the patched RTL | three chained proofs, each EQUIVALENT (117 s); the wrong patch fails; sign-off's `rtl` and `equiv` checks pass | same netlist | release, `eco-equivalence`, `eco-equivalence-bad` |
| frozen base | floorplan, pins, outline, clock tree, placement | all held | all held | release (`frozen`) |
| disturbance | at most 150 cells added, 400 moved or resized | 0 added, 0 moved or resized (78 spare cells, 148 nets rewired); all 400 kept in reserve | same layout | release |
| DRC, LVS | clean | clean with the main rules; the kit's extra rules pass with no marker (2 h 24 min at 3 threads) | same GDS | release, [runs/extra_drc.rst](runs/extra_drc.rst) |
| bench | every reachable mutant caught | 29 of 30 mutants, 18 of 20 in control logic | the same | release (`mutants`) |
| pins and abstract | the base's | identical pin order and LEF pins | same views | `make views` |
| timing models | match the layout | within 8 ps at each corner | the same models | `check-liberty-eco` |

### Closed and open

Closed in this release:

- Both revisions sign off at 144 MHz on the layouts that sign off at
  120 MHz, with the release bars. The release 1.2 layout missed 144 MHz by
  0.237 ns (base, 302 endpoints) and 0.354 ns (ECO).
- Scan-data hold into the delayed read-data banks is met in both modes at
  both corners, and the sample inputs keep +0.291 ns of hold (1.2:
  +0.18 ns).
- The core reset is a placed tree; recovery at 144 MHz is +2.36 ns.
- The ECO was tried at 144 MHz on trial layouts first, and its symbol
  compare now has a spare group of its own. On the final base it used 78
  spares with nothing added, moved or resized.
- Workload power at 144 MHz is 29.77 mW (ECO 29.78), against at most
  32.6 mW, and IR drop 0.050%. The light-load figure is given at both
  grades.
- CI runs the early sign-off at 144 MHz as well (`early-144`).
- The kit's extra DRC rules ran to their end on the 1.3 GDS of both
  revisions with no marker (2 h 15 min and 2 h 24 min at 3 threads,
  [runs/extra_drc.rst](runs/extra_drc.rst), section Release 1.3).

Open, with the reason:

- The bench's `idle_stream` run, release 1.1's light-load figure, now ends
  in the overrun-counter check, in which all eight streams deliver on
  every cycle: 43.77 mW at 120 MHz. It is no longer a light load, so the
  light-load figure is now taken from the `registers` run, which is short
  (587 cycles). On the ECO revision that run holds the ECO's gain-drop
  cases, so the ECO has no light-load figure of its own; its netlist
  differs from the base only in 78 rewired spare cells.
- Three mutants survive on each revision, and no run can reach them: a
  statistics bit that needs 2^27 attempts, a guard of the search's pop
  that the engine never exercises, and an abort flag of the SISO whose
  stray write is always overwritten before it is read.
- The bench's twelve runs take 50 to 59 s in all, over the 40 s that
  sign-off advises, because of the overrun-counter check. Sign-off notes
  it and passes.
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
| `make views` | the hand-off views of the base revision under `build/views` and of the ECO revision under `build/views_eco` (the same file names: `asmrx.gds`, `asmrx.lef`, `asmrx.v`, `asmrx.pins`, `asmrx_{slow,typ,fast}.spef`, `asmrx_{slow,typ,fast}.lib`, `asmrx_func.sdc`, `asmrx_func_144.sdc`, `asmrx_shift.sdc`); fails if the two revisions' pins differ |
| `make check-liberty` | each corner's Liberty model against the layout it came from (`check-liberty-eco` for the ECO revision) |
| `make signoff` | everything from a clean checkout: layout and views of both revisions, four sign-off runs (each revision at 120 and 144 MHz, two side by side) and the project's own checks |
| `make release` | the same with sign-off's release bars on all four runs; the release run |
| `make grade-timing GRADE_DATABASE=... GRADE_PARASITICS=...` | the 144 MHz grade's timing by class (read paths, launch paths, ports, reset, sample-input hold) from a sign-off run's parasitics, into `build/grade/` |
| `make extra-drc`, `make extra-drc-eco` | the kit's extra DRC rules on each revision's GDS (two to two and a half hours each) |
| `make compare-views VIEWS_BEFORE=DIR` | both revisions' views against those of an earlier build folder, the GDS by layout content |
| `make power-estimate` | the gating estimate from a release 1.0 power run ([runs/power_estimate.rst](runs/power_estimate.rst)) |

`build/` may be a link to a cache folder; every stage reruns when the
content of its inputs changes.
