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

## Release 1.0

Release 1.0 hands both revisions to chip integration: the base revision
and the ECO revision (the gain drop, [doc/eco.rst](doc/eco.rst)), each
with GDS, LEF abstract, netlist, pin order, SPEF and Liberty for the slow,
typical and fast corners, and the SDC of both modes. Its figures come from
the release run of commit `82c00bc`: `make signoff` from a clean checkout
into an empty build, in which both sign-off runs ended in **SIGNOFF PASS**
(30 and 31 checks) and all 18 steps with the project's own checks passed
([runs/release.rst](runs/release.rst)). The RTL is frozen at commit
`50799a6`, and the outline at 2,466 x 1,644 um, derived from the frozen
RTL's placed cells at 53% utilization (specification, section Outline).

### Targets, base revision

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C | 120 MHz | setup slack +1.056 ns (func), +1.832 ns (shift) | release |
| hold, every mode and corner | met | +0.029 ns (func, fast corner), +0.070 ns (shift) | release |
| APB clock | 50 MHz, asynchronous | met, every crossing bounded by 8.333 ns | release |
| scan shift | 25 MHz, full scan and clock gating | 9,488 scan flops in 8 chains, each unit behind a clock gate; the shift simulation passes with scan_en opening the gates | release, `gate-scan` |
| setup / hold uncertainty | 250 ps / 50 ps | applied in both modes | release (`sdc`) |
| input delay | samples 3.3 ns, strobe 4.5 ns, APB 9 ns | applied from the mean clock arrival | release (`sdc`) |
| output delay | messages 4.2 ns, APB 9 ns | applied from the mean clock arrival | release (`sdc`) |
| port registers | within the clock's skew budget | at most 2.0% of the period from the mean arrival | release, `gate-skew` |
| utilization | 53% | 53.16% at placement (`check-floorplan`, release); 54.7% at the final layout, with the clock tree and repair buffers (sign-off's cell area of the release run over the same core less keep-out; sign-off's own figure over the whole core is 50.2%) | release |
| outline | 1.5:1, keep-out a quarter by a third at the north-east; die at most 4,058,000 um2 | 2,466 x 1,644 um (4,054,104 um2), keep-out x >= 1,849.5 um, y >= 1,096 um | release, `check-floorplan` |
| static IR drop | 3% a rail | 0.06% (0.75 mV) inside the block, an estimate | release |
| mean attempt | 7,200 + 28,800 / lanes = 9,600 at 12 lanes | 5,851 cycles (0.61 of the limit) | bench `workload` |
| search lanes | 12 to 24 | 12 | ID register, bench |
| size | about 30,000 cells (ceiling 60,000) | 54,069 cells at synthesis | release |
| signal and grid layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, nothing on TopMetal2 | `check-floorplan`, release |
| DRC, LVS | clean | clean (kit's main rules; extra rules left out) | release |
| timing models | match the layout | every interface within 7 ps of the layout at each corner (tolerance 15 ps) | `check-liberty` |
| power (workload, typical) | not specified | 34.0 mW, an estimate | release |

### Targets, ECO revision

| target | specification | measured | run |
|---|---|---|---|
| function | gain drop after the LOOP count of data symbols; count 0 keeps the base | patched RTL for counts 0, 1, 13, 31; routed netlist for 13 and 0 | `eco-top`, `gate-eco-gain` |
| equivalence | netlist equal to the patched RTL | proved | release (`equiv`), `eco-equivalence` |
| frozen base | floorplan, pins, outline, clock tree, placement | all six held | release (`frozen`) |
| disturbance | at most 150 cells added, 400 moved or resized | 0 added, 0 moved or resized (spare cells rewired) | release |
| core clock and hold | as the base | setup +0.905 ns, hold +0.029 ns | release |
| pins and abstract | the base's | identical pin order and LEF pins | `make views` |
| timing models | match the layout | within 7 ps at each corner | `check-liberty-eco` |

### Closed and open

Closed in this release: both revisions signed off on the 53% outline, the
ECO revision's views, the check of every Liberty model against its layout
(the typical corner included), and the gate-level run of the gain drop at
a non-zero count.

Open, with the reason:

- Size: 54,069 cells at synthesis against the specification's about
  30,000 (ceiling 60,000 holds). The lane count moves it by under 3%
  ([runs/lanes.rst](runs/lanes.rst)); the decoder, demodulator and
  canceller are larger than the plan assumed.
- Collision case (4 dB): the demodulator decodes the stronger burst in
  about 70% of noise and phase draws, and 14 of 20 seeds give both
  messages in the whole chain. The bench case uses a seed where both
  decode. A two-pass demodulation, about 420 cycles more, is not built.
- The kit's extra DRC rules are left out in both configurations; in the
  first whole run they had not finished after 54 minutes. Metal density
  is not checked, as the chip's fill covers the block.
- Not checked: hold arcs of the Liberty models, timing inside the SRAMs
  beyond the kit's models, and gate-level runs with cell delays. Power
  and IR drop are estimates ([doc/integration.rst](doc/integration.rst),
  section Estimates).
- The bench's loop-clamp and weak-decode cases rest on screened seeds and
  may need new seeds after a change of the demodulator.

## Building

The project needs the IHP SG13G2 PDK under `$PDK_ROOT`, the flow scripts'
platform files under `$FLOW_HOME`, Python 3 with NumPy, and the tools
named in [tools/README.rst](tools/README.rst): synthesis, the router, the
simulator, the equivalence checker, OpenROAD and KLayout for pictures and
the GDS merge, and the `signoff` command, which is the project's sign-off
and is required for `make signoff` and for CI.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` runs after installing its packages: model tests, the bench under sign-off with mutants and coverage, the flow through placement, the floorplan check (also on a spoiled layout), equivalence of the placed netlist, the early sign-off, and the gate-level checks |
| `make unit` | unit tests of every unit against its model, in both simulators |
| `make final` | synthesis to the final routed layout and GDS under `build/flow` |
| `make views` | the hand-off views of the base revision under `build/views` and of the ECO revision under `build/views_eco` (the same file names: `asmrx.gds`, `asmrx.lef`, `asmrx.v`, `asmrx.pins`, `asmrx_{slow,typ,fast}.spef`, `asmrx_{slow,typ,fast}.lib`, `asmrx_func.sdc`, `asmrx_shift.sdc`); fails if the two revisions' pins differ |
| `make check-liberty` | each corner's Liberty model against the layout it came from (`check-liberty-eco` for the ECO revision) |
| `make signoff` | everything from a clean checkout: layout and views of both revisions, both sign-off runs and the project's own checks (about 72 minutes at 4 threads) |

`build/` may be a link to a cache folder; every stage reruns when the
content of its inputs changes.
