Gate-level checks
=================

ASMRX is one flat block, and every one of its flops becomes a scan flop
after the floorplan, in eight chains: chains 0 to 6 on ``clk`` and chain 7
on ``pclk``. The sign-off command runs the testbench on the synthesized and
the final netlist from two-state random and all-ones starts, proves the
netlists equal, and times every mode. It does not shift the chains, and it
never starts a netlist from unknown state. We cover both with our own
simulations of the netlists, under ``tests/gate``.

Both checks run the netlists with the kit's cell models, without their
timing, and the SRAM models in their functional view. The simulator is
four-state, so a flop that no reset or shift reaches stays unknown and
shows as such at the outputs.

==========================  ==============================  ===================================
make target                 netlist                         passes when
==========================  ==============================  ===================================
``gate-scan``               routed netlist and its chain    every chain shifts whole, in the
                            description                     described order, on its own clock
``gate-xcheck``             synthesized netlist and         no one-bit output is unknown after
                            routed netlist                  both resets, every register reads
                                                            back known, and one burst decodes
                                                            to the expected message
``gate-eco``                ECO netlist and the base's      both of the above
                            chain description
``gate-eco-gain``           ECO netlist                     the ECO's top-level test passes at
                                                            counts 13 and 0
``gate-eco2``               ECO2 netlist and the base's     as ``gate-eco``, with ID version
                            chain description               0x03
``gate-eco2-gain``          ECO2 netlist                    ECO2's top-level test passes at
                                                            counts 13, 31 and 0
``gate-portrait``           portrait netlist and its own    as ``gate-eco2``
                            chain description
``gate-portrait-gain``      portrait netlist                as ``gate-eco2-gain``
``gate-bad``                spoiled copies of the routed    each check fails on its planted
                            and synthesized netlists        fault
``gate-eco-gain-bad``       routed base netlist             the ECO's top-level test fails at
                                                            count 13 on LOOP and the messages
``gate-eco2-gain-bad``      ECO netlist                     ECO2's top-level test fails at
                                                            count 13 on the ID word and the
                                                            messages
``gate-portrait-gain-bad``  ECO netlist                     as ``gate-eco2-gain-bad``
==========================  ==============================  ===================================

Each target prints a ``N passed, N failed`` line and exits non-zero on a
failure. A missing netlist or chain description, a simulator that does not
start, a run without a result line or a run past 300 s counts as a
failure. The simulator's settings for netlists come from the tools' make
include, and the checks fail while those settings are missing.

The checks read the routed netlist (``build/flow/6_final.v``) by default.
Continuous integration stops at placement and points ``GATE_STITCHED`` at
the placed netlist (``build/flow/3_3_place.v``), which is the earliest one
that holds the chains, because the stitching step writes no netlist of its
own. The ECO turns spare flops of the base into its registers and keeps
every chain and position, so ``gate-eco`` holds the ECO netlist
(``build/eco/layout/eco_2_route.v``, or ``GATE_ECO``) against the base's
chain description.

Scan shift
----------

The chain description lists each chain's flops from ``scan_in`` to
``scan_out``. A script first holds it against the netlist:

* there are eight chains, 0 to 6 on ``clk`` and 7 on ``pclk``;
* each chain lists as many flops as it states;
* every flop of the netlist is a scan flop and sits in exactly one chain,
  and the netlist holds the nine SRAMs;
* every scan flop's enable (``SCE``) is ``scan_en``, through buffers only;
* each chain, traced in the netlist from ``scan_in`` through the scan data
  pins to ``scan_out``, passes exactly the listed flops in the listed order,
  with the gate at each scan port.

The last item also catches a description left over from an earlier
stitching run, which can happen while the flow is rewriting its outputs.
The enable rule covers what the shift cannot see, because the shift holds
``scan_en`` high throughout and a flop whose enable is tied high passes it.

The clock tree, hold repair and routing stages put buffers, delay cells and
inverters on scan paths. The trace follows any chain of them on a link or
between a scan port and its chain end, and counts the inversions, taking a
flop's ``Q_N`` as one. Every link must arrive with an even count, because
the description carries no polarity. Only the AND gate at a scan port may
join a second signal (``scan_en``), and only where the path through it is
not inverted. Note that the kit's delay cells (``sg13g2_dlygate4sd*``)
begin like its latches, so latches are counted by their own names
(``sg13g2_dlh*`` and ``sg13g2_dll*``).

=====================  =====  =======  ===========  =========  ===============
netlist                links  buffers  delay cells  inverters  most on a link
=====================  =====  =======  ===========  =========  ===============
placed                 42     42       0            0          1
routed base            350    227      131          38         4
=====================  =====  =======  ===========  =========  ===============

The table counts the flop-to-flop links that pass any such cell.

It then writes a map from each chain position to the flop's output, which
the testbench reads. The testbench holds ``scan_en`` and ``test_mode`` at
1 and both reset pins inactive, so every flop starts unknown and only the
shift can set it. It shifts at 25 MHz with one clock running at a time:
``pclk`` first, for chain 7, then ``clk`` for chains 0 to 6.

Each chain gets its own phase of one maximal-length sequence of degree 12
(period 4,095), twice the longest chain plus 12 bits long. Every run of 12
bits occurs once in a period, so 12 consecutive comparisons tell apart any
two positions. We check:

* ``scan_out`` on every edge from the chain's length on, against the bit
  shifted in that many edges earlier;
* every flop of the chain after each of the last 12 edges, against the bit
  shifted in as many edges earlier as its position;
* chain 7 once more after ``clk`` has shifted, since it must hold while the
  other clock runs;
* the enable of every memory port (ten on the nine SRAMs) on every edge,
  which ``test_mode`` must hold low so that the shift writes no memory.

A chain that is short, long, broken, on the wrong clock or out of order
against its description fails at least one of these. The clock gates are
opened by ``scan_en`` alone, and ``test_mode`` hands the reset pins to the
flops, so both are exercised as well.

Four-state reset
----------------

The testbench starts the netlist in functional mode with every register,
latch and memory word unknown. Each reset pin is held low for exactly its
minimum length, 24 ``clk`` periods for ``rst_n`` and 8 ``pclk`` periods for
``presetn`` (ASMRX interface, section Resets), then released. Clocks run at
120 and 50 MHz throughout, ``m_axis_tready`` is 1, and the other inputs
are idle until the sequence below drives them.

Each netlist runs three times:

=============  ===============================================
run            reset pins
=============  ===============================================
together       both asserted at time 0, APB reset ends first
apb_later      ``presetn`` asserted at 100 ns, so it ends last
core_later     ``rst_n`` asserted at 100 ns, so it ends last
=============  ===============================================

In the two later runs one domain leaves reset while the other still holds
unknown state, which is the case the crossings must tolerate.

Every one-bit output (``s_axis_tready``, ``m_axis_tvalid``,
``m_axis_tlast``, ``apb_pready``, ``apb_pslverr``, ``irq`` and
``scan_out``) is sampled on each falling edge of either clock. It must
never be unknown from the end of the later reset on. While a reset is held,
the outputs of its own domain must be known from its second clock edge on,
since the APB registers clear synchronously, and the run fails if that
window never opens.

After the resets the testbench drives the block through a short sequence:

1. 64 idle cycles, then a read of every mapped register;
2. one slot strobe with the engine disabled, so that a snapshot and a
   status transfer cross between the clocks, and the reads again;
3. a write of 1 to CONTROL, one slot of small random samples on all eight
   streams, a strobe, 12,000 cycles in which the engine searches every
   stream and finds nothing above the threshold, and a last strobe;
4. the reads once more;
5. one slot of the testbench's edge-offset case (one burst at the last
   valid offset, decoded and cancelled), with the case's register settings, a strobe, the case's
   busy cycles and 1,000 more, a last strobe and the reads again.

Every read must complete without error and with no unknown bit, ID must
read ``0x415301xx``, and STAT_BUSY must be above zero after the searched
slot. No message may leave before step 5. In step 5 the writers must take
a beat every cycle, and the message must come out as five known beats
equal to the case's, except for the header's slot number, which counts
the strobes of this sequence, and its amplitude, which the case takes from
a floating-point receiver. Writing all eight streams before each search
leaves no slot-buffer word unknown, so the engine runs on known data.

Gain drop on the ECO netlist
----------------------------

``gate-eco-gain`` runs the ECO's top-level test
(``tests/eco/gain_drop_top_tb.sv``, Gain-drop ECO, section Verification) on
the ECO netlist (``build/eco/layout/eco_2_route.v``, or ``GATE_ECO``) with
the same cell and SRAM models, for counts 13 and 0. Its cases come from the
patched model through the same generator as the RTL test, in a patched tree
of the run's own under ``build/gate/eco_gain``.

The RTL test sets 16 search lanes, while the netlist is built with the
RTL's default of 12. The messages and attempts are the same for both, but the
slot's busy cycles are 34,024 with 12 lanes against 31,658 with 16, and the
test waits the case's busy cycles and 450 more before its closing strobe.
The gate-level cases are therefore generated with the RTL's lane count, and
the testbench checks that count in ID[7:0]. With 16-lane cases the run on
this netlist ends early and fails on ID, STAT_BUSY, STAT_MESSAGES (4 of 5)
and the beat count.

With ``GATE_NETLIST`` defined, the testbench instantiates ``asmrx`` without
its parameter and probes the demodulator at the output nets of its
registers on the falling edge of ``clk``. The update strobe is decoded
from ``state`` (TRACK, 7) and ``second``. The count and ``gain_drop`` are
not probed, because the base netlist has neither, so an update counts as
dropped when both selects are two above LOOP's, and the check of the
core's count is left out. Every other check of the RTL test stays: the
LOOP read-back, both selects at every update, 184 updates and ``152 - N``
dropped ones in every finished demodulation, the messages, STAT_ATTEMPTS,
STAT_BUSY and STAT_MESSAGES. Only the port checks' misses are printed, and
the monitor's stay in the log.

``gate-eco-gain-bad`` runs the routed base netlist (``build/flow/6_final.v``)
at count 13 and requires the LOOP read-back and a message header to fail.
The base ignores the count, so it sends the count-0 amplitude estimates::

   MISS LOOP read back: seen 00000063, expected 00000d63
   MISS message 0 beat 0: seen 01004033, expected 01004032
   MISS message 1 beat 0: seen 0100001d, expected 0100001e
   gain drop count 13: 37 passed, 2236 failed

The other misses are the monitor's, at every update from symbol 45 on. At
count 0 the base netlist passes. Each case takes about 2.3 s to build and
simulate (292 us, about 35,000 ``clk`` cycles), and the target about 10 s
with the tree and the cases. With ``GATE_GAIN_COUNTS="0 1 13 31"`` the
ECO netlist also passes the RTL test's other two counts (198 checks in
15 s).

Gain drop on the ECO2 netlist
-----------------------------

``gate-eco2`` holds the ECO2 netlist (``build/eco2/layout/eco2_2_route.v``,
or ``GATE_ECO2``) against the base's chain description and runs the three
reset orders on it. ECO2 rewires gates alone, so the chains and their
order are the base's. The reset runs read ID version 0x03 there, given to
the testbench as ``+id_version=03``. With the default of 0x01 the three
reset runs failed on the ECO2 netlist with ``FAIL ID reads 4153030c``.

``gate-eco2-gain`` runs ECO2's top-level test (Gain-drop ECO, section
ECO2) on the ECO2 netlist at counts 13, 31 and 0, which draw ``N[4:3]``
as 01 and 11 and keep the base loop. The test takes the ID word and the
drop symbol from its case files, so at gate level it checks the drop from
the symbol counter and the selects, and the ID at the port. Each count
passes its 58 checks. ``gate-eco2-gain-bad`` runs the ECO netlist, which
drops at symbol 45 for count 13 and reads version 0x01, and requires the
ID word and a message header to fail::

   MISS ID word: seen 4153010c, expected 4153030c
   MISS message 0 beat 0: seen 01004032, expected 01004033
   gain drop count 13: 40 passed, 642 failed

Portrait derivative
-------------------

The portrait derivative (release 1.5) lays the flight netlist out again in
``build/portrait``, so its chains are stitched afresh and its checks read
its own outputs. Only the floorplan check and the gate-level runs have
rules of their own. The proof and the timing models reuse the checks of
the other revisions on the derivative's files.

================================  ================================  ==========================================
make target                       reads                             passes when
================================  ================================  ==========================================
``portrait-check-floorplan``      placed database, portrait rules   every key passes
``portrait-check-floorplan-bad``  spoiled copy of it                the check fails, among others on
                                                                    ``keepout.footprint``, ``trapped.rows``,
                                                                    ``trapped.cells``,
                                                                    ``macro.u_slot_buffer_1``, ``pins``,
                                                                    ``utilization`` and ``keepout.cells``
``portrait-equivalence``          final and flight netlists         EQUIVALENT
``portrait-equivalence-bad``      two wrong derivatives             each NOT-EQUIVALENT, naming a gain
                                                                    register
``gate-portrait``                 final netlist and its own chain   the chains trace and shift, and the
                                  description                       three reset orders pass with ID 0x03
``gate-portrait-gain``            final netlist                     ECO2's top-level test passes at counts
                                                                    13, 31 and 0
``gate-portrait-gain-bad``        ECO netlist                       that test fails at count 13 on the ID
                                                                    word and a message header
``check-liberty-portrait``        the derivative's views and final  every interface of each corner's model
                                  database                          matches the layout, functional and shift
================================  ================================  ==========================================

The floorplan check takes the rule set ``portrait`` (``CHECK_RULES``).
Where it differs from the landscape rules, it asks for:

* the long side north-south, at 1:1.5;
* a keep-out blockage that covers the monitor's released footprint of
  604.5 x 537.335 um from the die's north-east corner, the corner rounded
  down to the manufacturing grid;
* the message pins on the south edge between window 0 and the extrinsic
  memory;
* no rows and no cells in a strip under 60 um between a memory and the
  south core edge, or between two memories stacked one on the other;
* routing layer settings read from ``portrait/*.tcl`` as well.

Utilization (52.5% to below 53.5%), the memories' orientation, the other
pin sides, the keep-out's cells, pins and grid, and the chains are checked
as on the landscape layout. The spoiled copy has the landscape faults (a
memory turned MY, a cell in the keep-out, a sample pin on the north edge
and 40,000 um2 of buffers removed) and three of its own: the keep-out
blockage made 403 x 806 um, about a quarter of this die's width by a
third of its height, a row put back between window 1 and slot buffer 0,
and a buffer moved onto that row.

ECO2's proof chain ties the flight netlist to the patched RTL, so
``portrait-equivalence`` proves the derivative's final netlist
(``build/portrait/6_final.v``) against the flight netlist alone, register
by register. Its bad case changes the XNOR of the gain-drop compare on
symbol bit 2 into an XOR in a copy of the final netlist, and takes the ECO
revision's netlist, which lacks ECO2's change, as the second wrong
derivative. The proof must end NOT-EQUIVALENT on each, never undecided,
and name a gain register among the points that differ.

``gate-portrait`` holds the final netlist against the derivative's own
chain description (``build/portrait/scan_chains.txt``): 9,512 scan flops
in seven chains of 1,308 or 1,309 on ``clk`` and one of 353 on ``pclk``.
The reset runs read ID version 0x03, as on ECO2. ``gate-portrait-gain``
runs ECO2's top-level test on the final netlist at counts 13, 31 and 0,
which drop the gains at symbols 84 and 156 and not at all.
``gate-portrait-gain-bad`` runs the same test on the ECO netlist at count
13. ``check-liberty-portrait`` is ``check-liberty`` on the derivative's
views (``build/views_portrait``) and final database, and its bad case is
the base's ``check-liberty-bad``, since the check is shared.

The derivative is signed off by ``signoff/asmrx_portrait.toml`` and
``signoff/asmrx_portrait_144.toml``. They take the flight revision's
design description and synthesized netlist from ECO2's folder and the DEF
and GDS from ``build/portrait``, with the base's limits at each grade. The
derivative is a new layout, so they have no frozen section.

Continuous integration runs the derivative's placement, its floorplan
check and bad case and its early sign-off at 120 MHz. The proof, the
gate-level runs, the Liberty check and the whole sign-off at both grades
run in ``make signoff``.

Results in release 1.5, by layout (portrait-5 is the final one, and
portrait-3 the first on the final outline, in the portrait derivative
record):

======================================  ============  ==========================================================
check                                   layout        result
======================================  ============  ==========================================================
floorplan check                         portrait-5    31 passed, 0 failed; 52.89% utilization, 4 trapped strips
                                                      with 0 rows and 0 cells
floorplan check on the spoiled copy     portrait-5    16 keys failed, the seven required among them
proof against the flight netlist        portrait-5    EQUIVALENT     
proof, two wrong derivatives            portrait-5    both NOT-EQUIVALENT, naming gain registers
scan shift and four-state reset         portrait-5    361 passed: chain description 31, shift 18, three reset
                                                      orders of 104 with ID 0x03
gain test, counts 13, 31 and 0          portrait-5    174 passed
gain test on the ECO netlist, count 13  ECO           failed on the ID word (seen ``4153010c``) and the message
                                                      beats, as required
timing models                           portrait-5    3 corners passed, 10 interfaces each
sign-off at 120 and 144 MHz             portrait-5    SIGNOFF PASS at both grades, 29 groups passed; setup
                                                      +1.601 and +0.212 ns, hold +0.0555 ns
======================================  ============  ==========================================================

The proof, the gate-level runs and the timing models ran on portrait-5's
netlist and views in the development build (51 s for all of them), and the release 1.5 run repeats them from
a clean checkout. Portrait-5's sign-off runs also proved its final netlist
equal to the synthesized one, register by register, and passed their
gate-level simulations of the final netlist.

Planted faults
--------------

``gate-bad`` writes six spoiled inputs into the build folder and requires
each check to fail with the expected message.

===================================================  ===========================  ===========================================
fault                                                check                        failure seen
===================================================  ===========================  ===========================================
scan inputs of flops 100 and 700 of chain 3          chain description, scan      chain 3: 2 links differ from the netlist,
exchanged in the netlist                             shift                        several hundred wrong bits at
                                                                                  ``scan_out``, flops out of order
flops 200 and 201 of chain 5 exchanged in the        chain description, scan      chain 5: 3 links differ from the netlist,
description only                                     shift                        flops out of order
one inverter added in front of the scan input of     chain description, scan      chain 2: 1 link differs, its source
flop 300 of chain 2 in the netlist                   shift                        inverted, over a thousand wrong bits at
                                                                                  ``scan_out``, flops out of order
scan enable of flop 500 of chain 4 tied high         chain description            1 flop with a scan enable other than
                                                                                  ``scan_en`` (the shift passes)
``A_MEN`` of slot buffer 0 tied high                 scan shift                   a memory enable is not low on any edge
reset pin of the ``m_axis_tvalid`` flop tied high    four-state reset             ``m_axis_tvalid`` unknown in reset and in
                                                                                  every sample after it
===================================================  ===========================  ===========================================

``gate-bad`` requires the simulation's message wherever the shift can see
the fault, so the shift is seen to fail on its own and not only through
the description check. For the added inverter it requires the description
check's message as well, which shows that the trace counts polarity.
Before the link trace existed, the order check compared the flops after
the last edge only, with a plain random pattern, and passed the second
fault because the two exchanged flops happened to hold equal bits. The
window of 12 edges closed that gap.

Results
-------

Results with 12 search lanes, on a routed base whose 9,488 flops form
seven chains of 1,306 or 1,307 on ``clk`` and one of 343 on ``pclk``, on
that base's placed netlist, and on an ECO netlist made from the same routed
database. The flop count moves with each synthesis, and the checks take it
from the chain description.

==========================================  ===========  ======  ======  =======
check                                       netlist      passed  failed  time
==========================================  ===========  ======  ======  =======
chain description and scan shift            routed base  49      0       6 s
chain description and scan shift            placed       49      0       4 s
chain description and scan shift            ECO          49      0       6 s
four-state reset, 3 runs each               synthesized  624     0       13 s
                                            and routed
scan shift and four-state reset             ECO          361     0       14 s
gain-drop test, counts 13 and 0             ECO          98      0       10 s
gain-drop test, count 13, must fail         routed base  37      2,236   5 s
planted faults                              routed base  6       0       40 s
planted faults                              placed       6       0       24 s
planted faults                              ECO          6       0       38 s
clock arrival at port registers             final        6       0       3 s
==========================================  ===========  ======  ======  =======

Before the trace followed inverters and delay cells, the chain description
check failed 10 of its 30 items (the enable rule came later) on the routed
base. The delay cells were
counted as latches (937 flops without scan and in no chain), and every
chain had links it could not follow, from 2 on chains 0 and 7 to 41 on
chain 3. These were the links through hold repair's delay cells and
timing repair's inverter pairs, and both ends of every chain, where
``scan_en`` reaches the port gates through an inverter pair. The shift
passes on the same netlist, so the links themselves were sound.

Clock arrival at the port registers
-----------------------------------

The sign-off command judges how far the registers on port paths lie from
their clock's mean arrival. To steer the tree builder before that, ``make
gate-skew`` reports the figures from a database with a clock tree, the
clock tree stage's by default (``GATE_TREE_DATABASE``). A routed database
has its wires extracted and an earlier one gets placement estimates. The
report gives:

* the buffers, inverters and clock gates between each clock port and its
  flops;
* per clock and corner, the earliest, mean and latest rising-edge arrival
  at the flops, the memories left out because their clock pins may lead the
  tree;
* per interface (samples, strobe, messages, APB) and corner, the registers
  that an input reaches first or that drive an output, their earliest and
  latest arrival, and the largest offset from the clock's mean in
  nanoseconds and in percent of the period.

The report fails while a clock has no buffer or inverter in its network,
or an interface has no register. On the placed database it fails on both
clocks, as it should. The tree has 2,641 buffers and 88 clock gates on
``clk`` (9,145 flops) and 82 buffers and one gate on ``pclk`` (343 flops).
The largest offsets, in nanoseconds, from the clock tree stage with
estimates and from the final database with extraction:

=========  =====  =====================  =====================  =====================  =====================
interface  clock  slow, tree stage       slow, final            fast, tree stage       fast, final
=========  =====  =====================  =====================  =====================  =====================
samples    clk    0.158                  0.183                  0.109                  0.079
strobe     clk    0.118                  0.143                  0.051                  0.069
messages   clk    0.142                  0.147                  0.069                  0.061
APB        pclk   0.055                  0.050                  0.026                  0.027
=========  =====  =====================  =====================  =====================  =====================

The worst is 2.2% of the ``clk`` period. The mean insertion delay of
``clk`` at the slow corner is 2.10 ns with estimates and 1.40 ns with
extraction, so the estimates overstate insertion but come close on the
offsets that matter here.

Unit tests in continuous integration
------------------------------------

Every unit has its own RTL test under ``tests/unit``, which compares the
unit with its model and ends the simulation with an error on a miss. Each
make fragment there names the target that runs its unit in the simulator,
and ``make unit-sim`` runs all of them, one after the other. It goes on past
a failing unit, closes on a ``unit-sim: N passed, N failed`` line and exits
non-zero if any unit failed. A fragment that names no simulator target
fails the run as well. Continuous integration runs ``unit-sim`` as its
second step, after the model tests. ``make unit`` also runs the Verilator
builds of the canceller, demodulator and search, and is not part of
continuous integration.

==================  ================================================  ======
target              runs                                              time
==================  ================================================  ======
unit-apb_regs       5 seeds, each with the synchronizer, its jitter   8 s
                    model and a random start
unit-canceller-sim  14 cases                                          1 s
unit-decoder        30 cases                                          1 s
unit-demod-sim      18 cases                                          1 s
unit-engine         7 runs on stand-in units                          25 s
unit-search-sim     12, 16 and 24 lanes                               1 s
unit-sram           3 seeds on the three single-port wrappers         1 s
unit-top_smoke      a counting pattern and the first slot of 7 cases  5 s
==================  ================================================  ======

The whole run took 43 s with the simulator on two threads, while two DRC
runs shared the machine. The smoke test keeps the top's own lane count (12), because the
busy cycles of the cases are generated for that count. With 16 lanes the
top searches faster, and STAT_BUSY missed in every case, for example
11,435 cycles against the expected 13,073 in the edge-offset case.

We saw the step fail once, with the smoke test's STAT_BUSY expectation
raised by one. The seven case runs missed, ``unit-sim`` ended on
``7 passed, 1 failed``, and ``make ci`` failed.

Bench mutants
-------------

The sign-off command's mutant check runs the bench (on the ECO revision,
the bench with the ECO's bench patch) against 30 mutants drawn over all
modules and 20 in control logic. The release 1.1 run left seven survivors
on the base revision, and on the ECO revision the same seven and one in
the gain drop. We gave each reachable survivor a check of its own in one
of the existing runs, because the bench already has twelve runs, the most
that sign-off takes.

==================================  =============  ==============================================
survivor                            run            check that fails on it
==================================  =============  ==============================================
read-data bit 18 of LLR buffer 1    edge_offset    ``llr_buffers``: a faint burst decoded from
stuck at 1                                         the other LLR buffer gives the same message
``cancel_abort`` stuck at 0         cancel_sweep   ``cut_cancellation``: a cut cancellation
                                                   leaves the slot after next unchanged
``count_step[3]`` stuck at 1 in     idle_stream    ``overrun_count``: STAT_OVERRUNS reads 65,543
the overrun counter's high half                    after 65,543 overruns
``presetn`` condition of the APB    reset_apb      PRDATA and PSLVERR 0 in an APB reset and
reset of ``apb_prdata`` stuck at 1                 until the next transfer
ECO: bit 0 of ``integral_select``   registers      ``gain_drop``: the reset case with a gain-drop
plus 2 stuck at 1                   (ECO bench)    count of 13 gives the case's messages
==================================  =============  ==============================================

* LLR buffers. The engine decodes odd attempts of a stream from one LLR
  buffer and even ones from the other, so the first attempt of every
  stream reads buffer 0. A strong burst decodes whatever bit 18 of buffer
  1 holds, because its LLRs are 22 to 45. The check sends the edge-offset
  burst (offset 144) with its data symbols, noise included, at a sixteenth
  of their amplitude. That leaves LLRs near 2, and only the rounding of the
  samples changes the signal-to-noise ratio. The burst is decoded once as
  the only attempt of its slot, and once behind a copy of its own training
  at offset 0. The copy has exactly the burst's metric, so it goes first as
  the lower offset (ASMRX specification, section Candidate list), fails its
  CRC, and the burst follows from the other buffer. Both decodes must give
  the burst's message bits and the same header. With the data at a quarter
  or an eighth of their amplitude the mutant still decoded, and at a
  sixteenth its second decode fails.
* Cut cancellation. A strobe that cuts a cancellation must leave the
  slots after it as their samples arrive (ASMRX interface, section Samples,
  slots and messages). Without the abort the canceller keeps its last
  request waiting until the next cancellation starts. The slot ports drop
  it unless that cancellation runs in the cut slot's half, as it does two
  slots later when the slot between has none. The check cuts the
  cancellation of the cancel-sweep burst, sent on stream 1, 60 and then 61
  cycles after its header, where reads and writes alternate. The next slot
  is empty, and the slot after it holds the burst on stream 0 and zeros on
  stream 1. With THRESHOLD 1 and ATTEMPT_LIMIT 2 that slot must make
  exactly two attempts and one message: the burst and the strongest offset
  of its residual on stream 0, and nothing on the zero stream, whose metric
  is 0. The mutant's late write puts residual samples into the zero stream,
  and the slot made 4 attempts.
* Overrun count. Each 32-bit counter of the engine is two 16-bit halves,
  with a flag that holds the carry while the low half is all ones. The
  check floods the streams with 257 zero beats a slot while the engine is
  disabled, so that each flooded stream counts one overrun a slot. Full
  slots and one slot of fewer streams stop the count at exactly 65,535,
  and one more full slot carries into the high half. STAT_OVERRUNS must
  then read 65,543, and with the mutant it read 851,975. The check needs
  8,192 slots, about 2.1 million cycles, and adds about 15 s to its run.
* APB reset of PRDATA. Outside a transfer, PRDATA and PSLVERR are 0 from
  the first ``pclk`` edge of an APB reset until the next setup phase (ASMRX
  interface, section Resets). A write to ID leaves PSLVERR at 1 and PRDATA
  at the ID value. An APB reset follows with no transfer, and both outputs
  are sampled at every falling ``pclk`` edge from the first edge of the
  reset to four cycles after its end. The mutant held the ID value in all
  13 samples.
* Gain drop, in the ECO's bench patch only. The patched model gives the
  reset case with a count of 13 (LOOP 0x00000D63) exactly the messages,
  attempts and busy cycles of the case without a count, and so it does for
  a count of 1. We checked this by running the patched model on the case's
  scenario for both counts. The ECO bench's register run therefore
  processes the case with the count and holds it to the case's own
  figures. The integral select keeps its reset value of 6, so the select
  after the drop (8) is even. The mutant's select of 9 changed the
  amplitude estimate of the third message from 0x28 to 0x27.

Each check was seen to fail on its mutant, made by hand in a copy of the
RTL outside the checkout, and to pass on the RTL. Three survivors remain,
because no run can reach them:

=======================================  ===========================================================
survivor                                 reason
=======================================  ===========================================================
``statistics[59]`` stuck at 0, bit 27    shows only after 2^27 (134 million) attempts since a core
of STAT_ATTEMPTS in the APB registers    reset, far beyond any run
``count != 4'd0`` of the search's pop    the engine pops only in the cycle after it has seen a
stuck at 1                               non-zero count, at the search's ``done`` or at a
                                         demodulation's ``done`` with a spare candidate, and nothing
                                         lowers the count in between, so the guard never acts
the SISO's ``store_valid`` set by an     an abort stops the decoder's gated clock after that edge,
abort                                    so the flag causes one stray write into a state-metric
                                         window at the next decode's start, and the forward
                                         recursion rewrites every window entry before the backward
                                         recursion reads it
=======================================  ===========================================================

The sign-off's proof decides none of the three, so they count as
survivors.

Mutant results of ``signoff run ... --only lock,design,bench,coverage,mutants``:

==========  ====================  ===========  ===========
revision    bench                 all          control
==========  ====================  ===========  ===========
base        release 1.1           28 of 30     15 of 20
base        with the new checks   29 of 30     18 of 20
ECO         release 1.1           28 of 30     14 of 20
ECO         with the new checks   29 of 30     18 of 20
==========  ====================  ===========  ===========

The survivors left are the three above on each revision. Coverage and the
bench passed in both runs.

The new checks lengthen four runs. We timed the twelve runs of the old and
the new bench side by side, two at a time, on the shared machine while
other jobs ran:

==============  ========  ========
run             before    after
==============  ========  ========
edge_offset     0.5 s     0.8 s
cancel_sweep    9.7 s     12.2 s
idle_stream     3.0 s     18.2 s
reset_apb       1.0 s     1.2 s
all twelve      26.4 s    43.5 s
==============  ========  ========

The whole bench is now above the 40 s that the sign-off command advises,
and its bench check notes so (56 s in all on the base revision and 43 s
on the ECO, each beside the coverage runs). Nearly all of the growth is the
overrun count, which cannot be shorter than its 2.1 million cycles. Left
out, it would bring the bench back to about 28 s and its mutant back among
the survivors. The gate-level runs of the sign-off command repeat
idle_stream on two netlists from four starts each, and were not run with
the new checks.

Targets outside the sign-off command
------------------------------------

The sign-off command measures timing in both modes, port budgets, clock
arrival at port registers, electrical limits, IR drop, DRC, LVS,
equivalence, the bench and the throughput goal. The remaining targets are
covered by the project's own checks.

=============================================  =====================================  =====================
target                                         check                                  entry
=============================================  =====================================  =====================
full scan, eight chains of one domain each,    chain description and scan shift       ``make gate-scan``,
whole and in order                                                                    ``make gate-eco``
no control output unknown after reset          four-state reset simulation            ``make gate-xcheck``
utilization, keep-out, pin sides, macro        floorplan check of the placed design   ``make check-floorplan``
orientation, chains, routing layers
portrait derivative: the monitor's footprint,  floorplan check with the portrait      ``make portrait-check-floorplan``
no trapped rows or cells                       rules
ECO: at most 150 added cells and 400           none among these checks                open
instances moved or resized
flat timing across a hierarchy                 does not apply                         none
IR drop shared between levels                  does not apply                         none
=============================================  =====================================  =====================

Flat timing across a hierarchy and the sharing of the IR-drop limit apply
only where blocks are hardened separately and timed together. ASMRX is
closed as one flat level, so its own timing is the whole path from pin to
pin, and its static drop takes the full 3% of each rail.

Weaknesses
----------

* The reset check decodes one clean burst, which passes on its first
  attempt and is cancelled. Failed attempts, abandoned attempts and
  back-pressure on ``m_axis`` are covered by the sign-off command's
  two-state gate-level runs alone.
* Zero-delay cell models show neither glitches nor hold problems, which
  are left to static timing.
* The scan check proves shift only. Capture, and any test coverage figure,
  need pattern generation, which the flow does not run.
* Chains 0 to 6 are not seen to hold while ``pclk`` shifts, because they
  are still unknown at that point.
* The planted faults name fixed chain positions, so they assume chains 3
  and 5 keep at least 701 flops, chain 4 at least 501 and chain 2 at least
  301.
* The trace passes any number of buffers, delay cells and inverter pairs,
  so a link that repair slowed beyond the shift's margin still passes here.
  Shift timing is left to static timing in scan mode.
* The ECO's reset runs leave the new LOOP field at zero, so the gain drop
  itself is not simulated at gate level by these checks.
* The extraction rules of the platform hold one model, so the slow and fast
  arrival figures of the final database differ by the cells alone.
* The checks read the flow's outputs in place. A run made while the flow
  rewrites them can fail on a mismatched pair, which the link trace names,
  and must then be repeated.
* The portrait check does not look at the message output's placement
  region or at how far its cells stand from their pins. The pins key
  checks the pins' edge and span alone.
* The ECO's disturbance limits have no check among these. The synthesis
  comparison of the two revisions only reports their cell difference,
  since a whole resynthesis moves the total by more than the patch.
