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

## Status

The base revision is signed off: the whole sign-off run of commit
`e4a92b4` from an empty build ended in **SIGNOFF PASS** (29 checks passed),
and the project's own checks passed on the same build (see
[runs/final_signoff.rst](runs/final_signoff.rst)). The RTL and the outline
are frozen at commit `50799a6` (specification, section RTL freeze).
The ECO revision (the gain drop, [doc/eco.rst](doc/eco.rst)) is signed off
too: the whole run of `signoff/asmrx_eco.toml` on the ECO layout of that
base ended in **SIGNOFF PASS** (30 checks passed), with the patched netlist
proved equal to the patched RTL, floorplan, pins, outline, clock tree and
placement frozen, no cell added, moved or resized (limits 150 and 400), and
setup slack +0.882 ns, hold +0.050 ns.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C | 120 MHz | setup slack +1.176 ns (func), +3.382 ns (shift) | signoff-3 |
| hold, every mode and corner | met | +0.050 ns (func, fast corner), +0.087 ns (shift) | signoff-3 |
| APB clock | 50 MHz, asynchronous | met, every crossing bounded by 8.333 ns | signoff-3 |
| scan shift | 25 MHz, full scan and clock gating | 9,488 scan flops in 8 chains, each unit behind a clock gate; the shift simulation passes with scan_en opening the gates | signoff-3, `gate-scan` |
| setup / hold uncertainty | 250 ps / 50 ps | applied in both modes | signoff-3 (`sdc`) |
| input delay | samples 3.3 ns, strobe 4.5 ns, APB 9 ns | applied from the mean clock arrival | signoff-3 (`sdc`) |
| output delay | messages 4.2 ns, APB 9 ns | applied from the mean clock arrival | signoff-3 (`sdc`) |
| port registers | within the clock's skew budget | at most 2.1% of the period from the mean arrival | `gate-skew` |
| utilization | 53% | 52.0% (cells and memories over the core less the keep-out) | `check-floorplan` |
| static IR drop | 3% a rail | 0.07% (0.9 mV) inside the block | signoff-3 |
| mean attempt | 7,200 + 28,800 / lanes = 9,600 at 12 lanes | 5,851 cycles (0.61 of the limit) | bench `workload` |
| search lanes | 12 to 24 | 12 | ID register, bench |
| size | about 30,000 cells (ceiling 60,000) | 54,069 cells at synthesis | signoff-3 |
| outline | 1.5:1, keep-out a quarter by a third at the north-east | 2,490 x 1,660 um, keep-out x >= 1,867.5 um, y >= 1,106.7 um | `check-floorplan` |
| signal and grid layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, nothing on TopMetal2 | `check-floorplan`, signoff-3 |
| DRC, LVS | clean | clean (kit's main rules; extra rules left out as at a release) | signoff-3 |
| power (workload, typical) | not specified | 33.8 mW | signoff-3 |

The block is about 1.8 times the planned size: the lane count moves it by
less than 3% over its range (see [runs/lanes.rst](runs/lanes.rst)), and the
decoder, demodulator and canceller are larger than the plan assumed. It
stays under the specification's ceiling of 60,000 cells.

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
| `make views` | the hand-off views under `build/views` |
| `make signoff` | everything from a clean checkout, both revisions, and the sign-off runs |

`build/` may be a link to a cache folder; every stage reruns when the
content of its inputs changes.
