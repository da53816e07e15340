# ASMRX

ASMRX is a VDES ASM burst receiver with collision cancellation for a
maritime satellite payload. It takes eight channelized sample streams,
finds pi/4-QPSK bursts in each 26.67 ms slot with a 12-lane differential
training search, demodulates them with a decision-directed carrier loop,
decodes them with a max-log-MAP turbo decoder (eight iterations), and on a
CRC pass subtracts the burst's replica from the slot so that weaker bursts
under it can be found in the residual. Messages leave on a 32-bit
AXI4-Stream port; configuration and status use APB3 on a clock of their
own. It is one flat hard macro in IHP SG13G2 at 120 MHz with nine SRAMs.

![Routed layout](runs/asmrx_layout.png)

The specification is [doc/plan.rst](doc/plan.rst) (with its floorplan and
clocking), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), the gain-drop change is
[doc/eco.rst](doc/eco.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). The runs that decided
something are recorded in [runs/](runs/README.rst).

## Release 1.3 (144 MHz grade, not yet released)

Release 1.3 adds a 144 MHz speed grade on the same silicon: each
revision's one layout is to sign off at 120 MHz and at 144 MHz. The grade
has its own functional constraints (`constraints/asmrx_func_144.sdc`) and
sign-off configurations (`signoff/asmrx_144.toml`,
`signoff/asmrx_eco_144.toml`), and each revision's views gain
`asmrx_func_144.sdc`. The RTL and the outline are release 1.2's. The layout
now closes at 144 MHz: a read skew for the slot buffers, a placed core
reset tree, repair aimed at the faster grade, a spare group for the ECO by
the symbol counter and a wider hold margin on the sample inputs
([runs/grade_144.rst](runs/grade_144.rst)).

| item | 120 MHz | 144 MHz | from |
|---|---|---|---|
| base setup, slow corner | met | +0.112 ns (1.2 layout: -0.237 ns) | partial sign-off, grade-5 |
| ECO setup, slow corner | met | +0.077 ns (1.2 layout: -0.354 ns) | partial sign-off, grade-5 |
| hold, fast corner, both modes | +0.064 ns | +0.064 ns | partial sign-off, grade-5 |
| sample-input hold, fast corner | +0.291 ns | +0.291 ns | `make grade-timing`, grade-5 |
| core reset recovery, slow corner | +3.75 ns | +2.36 ns (1.2: +0.66 ns) | `make grade-timing`, grade-5 |
| ECO disturbance | 0 added, 0 moved or resized | same layout | ECO report, grade-5 |
| utilization at placement | 53.18% (die, pins and grid of 1.2 kept) | same layout | `check-floorplan` |
| workload power, typical corner | release 1.2: 24.5 mW (at most 27.2) | 29.77 mW base, 29.78 mW ECO (at most 32.6) | sign-off `--only power,ir`, final layout |
| static IR drop | release 1.2: 0.045% | 0.050% (at most 3%) | sign-off `--only power,ir`, final layout |
| attempts a slot at limit 53 | 70% of a slot | 58% of a slot | engine model, [runs/attempts_144.rst](runs/attempts_144.rst) |

Open at the time of writing:

- Whole sign-off runs on the final layout, outside a release run:
  - `signoff/asmrx.toml` and `signoff/asmrx_eco.toml` at 120 MHz: **SIGNOFF PASS** for both (29 and 30 checks). Setup is +1.501 ns (base) and +1.466 ns (ECO), hold +0.064 ns. Power is 24.84 mW in both, against at most 27.2, and IR drop is 0.042%.
  - `signoff/asmrx_144.toml`: **SIGNOFF PASS** (30 checks, the record compared) in a second whole run. The first run failed on power, IR and goals alone, because it still had the 8.333 ns workload. Setup is +0.112 ns, hold +0.064 ns and power 29.77 mW.
  - `signoff/asmrx_eco_144.toml`: **SIGNOFF PASS** (30 checks) in a second whole run, after the first was killed for lack of memory while five runs shared the machine. Setup is +0.077 ns, hold +0.064 ns, 29.78 mW, and 0 cells were added, moved or resized.
  - All four configurations therefore pass on the final layout, but not yet in a release run from a clean checkout.
  - `runs/signoff.csv` holds these runs' figures (`--record`), and the base's power figure at 144 MHz comes from its run of power and IR alone.
- In the first whole run at 144 MHz, power and IR drop could not run
  because the workload ran the bench at 8.333 ns. The 144 MHz
  configurations now give the workload as plusargs with the grade's
  period, and their own power and IR runs on the final layout passed
  (table above). The light-load figure at 144 MHz was not run.
- `make release` of release 1.3 was not run.
- CI in a fresh clone passed 10 of 11 steps at first. `check-floorplan-bad`
  failed, because its spoiling script removed a port buffer, which is now
  kept from repair. With the script mended, `.ci/run` in a fresh clone of
  `7362f2d` with an empty environment passed all 11 steps, `early-144`
  among them.
- The kit's extra DRC rules passed on both revisions' grade-5 GDS, but the
  final GDS differs from it in layout content and was not run again.
- Of the project steps, only `check-floorplan`, `gate-scan` (shift
  through all eight chains, 49 checks) and `check-liberty` (three corners)
  were run on the 1.3 layout, from the working tree. The rest were not
  run on it, `eco-equivalence` among them.

## Release 1.2

Release 1.2 closes the sign-off items that release 1.1 left open, on the
same RTL and the same layout. The kit's extra DRC rules ran to their end on
both revisions with no marker, the project's own equivalence proof of the
ECO revision decides, the smoke test and every unit test pass in CI, the
bench catches every mutant survivor that a run can reach, and the timing
models are checked on the hold side as well. Its figures come from the
release run of commit `501d987`: `make release` from a clean checkout into
an empty build, which signs both revisions off with sign-off's release bars
(**SIGNOFF PASS** for both, 30 and 31 checks) and passed all 19 project
steps ([runs/release_1_2.rst](runs/release_1_2.rst)). The hand-off views
of both revisions are the same as release 1.1's in all twelve files
(`make compare-views`, the GDS by layout content), so the chip sees no
change. Releases 1.1 and 1.0 are recorded in
[runs/release_1_1.rst](runs/release_1_1.rst) and
[runs/release.rst](runs/release.rst).

### Targets, base revision

| target | specification | measured | run |
|---|---|---|---|
| workload power, typical corner | at most 27.2 mW (80% of release 1.0) | 24.5 mW (1.0: 34.0); 11.2 mW on the light `idle_stream` run of release 1.1 (1.0: 17.8) | release, [runs/power.rst](runs/power.rst) |
| core clock, slow corner 1.08 V 125 C | 120 MHz | setup slack +1.152 ns (func), +2.231 ns (shift) | release |
| hold, every mode and corner | met; sample-input margin not below 1.0's +0.029 ns | +0.074 ns (func and shift, fast corner); sample inputs +0.18 ns | release, [runs/power.rst](runs/power.rst) |
| APB clock | 50 MHz, asynchronous | met, every crossing bounded by 8.333 ns | release |
| scan shift | 25 MHz, full scan and clock gating | 9,496 scan flops in 8 chains; 89 unit gates and 188 bank gates, each opened by scan_en on SCE; the shift simulation passes | release, `gate-scan` |
| setup / hold uncertainty | 250 ps / 50 ps | applied in both modes | release (`sdc`) |
| input and output delays | samples 3.3 ns, strobe 4.5 ns, messages 4.2 ns, APB 9 ns | applied from the mean clock arrival | release (`sdc`) |
| port registers | within the clock's skew budget | 0.156 ns from the mean arrival at most | release (`clocks`), `gate-skew` |
| clock gates | no gate over the fanout or clock-pin slew limit | every bank gate drives 1 or 2 tree buffers; clock-pin slew 51 ps at typical | release (`electrical`, `clocks`) |
| utilization | 53% | 52.97% at placement | `check-floorplan`, release |
| outline | 1.5:1, keep-out a quarter by a third at the north-east; die at most 4,058,000 um2 | 2,418 x 1,612 um (3,897,816 um2), keep-out x >= 1,813.5 um, y >= 1,074.665 um | release, `check-floorplan` |
| static IR drop | 3% a rail | 0.045% (0.54 mV) inside the block, an estimate | release |
| mean attempt | 7,200 + 28,800 / lanes = 9,600 at 12 lanes | 5,851 cycles (0.61 of the limit) | bench `workload` |
| size | about 30,000 cells (ceiling 60,000) | 43,877 cells at synthesis | release |
| signal and grid layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, nothing on TopMetal2 | `check-floorplan`, release |
| DRC, LVS | clean | clean with the main rules; the kit's extra rules pass with no marker (2 h 05 min at 4 threads) | release, `extra-drc` ([runs/extra_drc.rst](runs/extra_drc.rst)) |
| bench | every reachable mutant caught | 29 of 30 mutants, 18 of 20 in control logic; lines 98.8%, branches 98.1% | release (`mutants`, `coverage`) |
| timing models | match the layout | setup, hold and minimum clock-to-output within 10 ps of the layout at each corner (tolerance 15 ps) | `check-liberty` |

### Targets, ECO revision

| target | specification | measured | run |
|---|---|---|---|
| workload power, typical corner | at most 27.2 mW | 24.5 mW (1.0: 34.0) | release, [runs/power.rst](runs/power.rst) |
| function | gain drop after the LOOP count of data symbols; count 0 keeps the base | patched RTL for counts 0, 1, 13, 31; routed netlist for 13 and 0 | `eco-top`, `gate-eco-gain` |
| equivalence | netlist equal to the patched RTL | proved in three chained proofs, each EQUIVALENT (73 s); sign-off's `rtl` and `equiv` checks pass | release, `eco-equivalence` |
| frozen base | floorplan, pins, outline, clock tree, placement | all held | release (`frozen`) |
| disturbance | at most 150 cells added, 400 moved or resized | 0 added, 0 moved or resized (80 spare cells rewired) | release |
| core clock and hold | as the base | setup +1.035 ns, hold +0.074 ns | release |
| DRC, LVS | clean | clean with the main rules; the kit's extra rules pass with no marker | release, `extra-drc-eco` |
| bench | every reachable mutant caught | 29 of 30 mutants, 18 of 20 in control logic (1.1: 14 of 20) | release (`mutants`) |
| pins and abstract | the base's | identical pin order and LEF pins | `make views` |
| timing models | match the layout | setup, hold and minimum clock-to-output within 7 ps at each corner | `check-liberty-eco` |

### Closed and open

Closed in this release:

- The kit's extra DRC rules ran to their end on both revisions and found
  nothing. Sign-off now cuts the deck into six parts. The longest holds
  the latch-up rules LU.c and LU.c1 and takes 2 h 00 min on one core
  ([runs/extra_drc.rst](runs/extra_drc.rst)).
- `eco-equivalence` decides. It proves the patched RTL equal to the
  patched tree's synthesis, that synthesis equal to the base synthesis
  with the same patch (guided by both runs' stages, with bank gates taken
  as enables), and that netlist equal to the ECO layout register by
  register. `eco-equivalence-bad` fails a wrong patch in the layout and in
  the patched synthesis ([doc/eco_layout.rst](doc/eco_layout.rst)).
- The smoke test passes all eight runs. It had built the top with 16 lanes
  against busy-cycle figures generated for 12. The unit tests run in CI
  (`unit-sim`, about 30 s), and a failing unit fails CI.
- The bench has a check for each reachable survivor of release 1.1 (LLR
  buffer read data, a cut cancellation, the overrun counter's carry, PRDATA
  during an APB reset, and the ECO's gain step), described in
  [doc/verification.rst](doc/verification.rst), section Bench mutants.
  The workload run is unchanged.
- `check-liberty` compares the hold arcs of every input with a hold check
  and the minimum clock-to-output delays too. `check-liberty-bad` fails
  models with the hold arcs removed or moved by 50 ps.

Open, with the reason:

- Three mutants survive on each revision, and no run can reach them: a
  statistics bit that needs 2^27 attempts, a guard of the search's pop
  that the engine never exercises, and an abort flag of the SISO whose
  stray write is always overwritten before it is read.
- The bench's twelve runs take 42 to 54 s in all, over the 40 s that
  sign-off advises, because the overrun-counter check needs 2.1 million
  cycles. Sign-off notes it and passes.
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

## Building

The project needs the IHP SG13G2 PDK under `$PDK_ROOT`, the flow scripts'
platform files under `$FLOW_HOME`, Python 3 with NumPy, and the tools
named in [tools/README.rst](tools/README.rst): synthesis, the router, the
simulator, the equivalence checker, OpenROAD and KLayout for pictures and
the GDS merge, and the `signoff` command, which is the project's sign-off
and is required for `make signoff` and for CI.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` runs after installing its packages: model tests, unit tests in the simulator, the bench under sign-off with mutants and coverage, the flow through placement, the floorplan check (also on a spoiled layout), equivalence of the placed netlist, the early sign-off, and the gate-level checks |
| `make unit` | unit tests of every unit against its model in the simulator, and those of the canceller, demodulator and search also in Verilator; stops at the first failing unit |
| `make unit-sim` | every unit test in the simulator alone, going on past a failing unit and failing if any failed (a step of `make ci`) |
| `make final` | synthesis to the final routed layout and GDS under `build/flow` |
| `make views` | the hand-off views of the base revision under `build/views` and of the ECO revision under `build/views_eco` (the same file names: `asmrx.gds`, `asmrx.lef`, `asmrx.v`, `asmrx.pins`, `asmrx_{slow,typ,fast}.spef`, `asmrx_{slow,typ,fast}.lib`, `asmrx_func.sdc`, `asmrx_shift.sdc`); fails if the two revisions' pins differ |
| `make check-liberty` | each corner's Liberty model against the layout it came from (`check-liberty-eco` for the ECO revision) |
| `make signoff` | everything from a clean checkout: layout and views of both revisions, both sign-off runs and the project's own checks |
| `make release` | the same with sign-off's release bars on both revisions; the release run |
| `make extra-drc`, `make extra-drc-eco` | the kit's extra DRC rules on each revision's GDS (about two hours each at 4 threads) |
| `make compare-views VIEWS_BEFORE=DIR` | both revisions' views against those of an earlier build folder, the GDS by layout content |
| `make power-estimate` | the gating estimate from a release 1.0 power run ([runs/power_estimate.rst](runs/power_estimate.rst)) |

`build/` may be a link to a cache folder; every stage reruns when the
content of its inputs changes.
