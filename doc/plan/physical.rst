Physical design
---------------

The block is one flat layout in IHP SG13G2: a 2,418 x 1,612 um rectangle
with nine SRAMs, standard cells on Metal1 to Metal5 and a power grid on
Metal1, Metal5 and TopMetal1. The flow is our own Tcl, one script a stage
under ``flow/``, each stage saving a database and a DEF. The stages are
synthesis, floorplan, scan flop swap, pins, power grid, global placement,
spare cells with scan stitching, placement repair, clock tree, routing and
finishing, which writes the final database, DEF, netlist and GDS. A views
stage then writes the hand-off views, which the chip integration notes
describe.

Outline
~~~~~~~

The outline follows from the utilization target, counted as standard cells
and macros over the core less the keep-out. The plan sized it from an
estimate of the cells:

* Macros: 4 x 150,102 + 2 x 49,488 + 57,521 + 2 x 50,489 = 857,888 um2.
* Cells: 0.65 mm2 planned after scan, clock tree and repair.
* Core less keep-out: (0.858 + 0.65) / 0.53 = 2.85 mm2.
* The keep-out is a quarter of the width by a third of the height, a
  twelfth of the outline, so the outline is 2.85 x 12 / 11 = 3.1 mm2, or
  2,160 x 1,440 um at 1.5:1.

The first placement of the full RTL (12 search lanes, 55,500 cells and
9,500 registers at synthesis) measured 1.08 mm2 of cells after scan, port
buffers and placement repair, which gave 66% on that outline. The RTL was
frozen on a 2,490 x 1,660 um outline, which left room: the frozen RTL placed
there at 52.3% (1,083,162 um2 of cells), below the specification's 53%.

The outline is now derived from the frozen RTL's placed cells at 53%
exactly, with no extra room:

* Placed cells: 1.074 mm2 (1,073,727 um2 after scan, port buffers and
  placement repair, the ``check-floorplan`` figure on the new outline),
  plus 0.858 mm2 of macros.
* Core less keep-out: (0.858 + 1.074) / 0.53 = 3.645 mm2.
* The core sits 10.08 um inside the die east and west and starts 11.34 um
  above the south edge, with whole rows of 3.78 um, and the keep-out takes
  a quarter by a third of the die. At 1.5:1 that core less keep-out needs a
  die of about 2,467.5 x 1,645 um (4,059,000 um2).
* The locked limit on the die area is 4,058,000 um2, which a 1.5:1 die
  meets up to a width of 2,467.2 um. We take 2,466 x 1,644 um
  (4,054,104 um2), the widest whole-micron die with a whole-micron height
  under that limit (``DIE_WIDTH`` in ``flow/config.mk``).
* Measured at placement: 53.16%, with 3,633,386 um2 of core less keep-out.
  The specification gives the utilization to the whole percent, so
  ``check-floorplan`` accepts 52.5% to below 53.5%.

Release 1.1 removed the hold multiplexers of the gated register banks
(``runs/power.rst``), and the outline was derived again in the same way:

* Placed cells: 0.994 mm2 (993,709 um2, the ``check-floorplan`` figure of
  the release 1.1 netlist on the 2,466 um outline, where it gave 50.96%),
  plus 0.858 mm2 of macros.
* Core less keep-out: (0.858 + 0.994) / 0.53 = 3.494 mm2, which a 1.5:1 die
  of about 2,417 x 1,611 um gives with the same core margins, rows and
  keep-out proportions.
* We take 2,418 x 1,612 um (3,897,816 um2), the nearest whole-micron die
  with a whole-micron height. Measured at placement: 52.97%, with 3,494,917
  um2 of core less keep-out.
* The keep-out corner is x >= 1,813.5 um, y >= 1,074.665 um, rounded down to
  the manufacturing grid as before.

The floorplan rules are unchanged, so the memories, pins and straps follow
the smaller die in the same order. The integration notes list what moved.

On the release 1.0 outline, the 24 um of width and 16 um of height came from the parts of the
floorplan that were least crowded on the old outline. The west strip
(100 um), the channels between the memory pairs, the message output gap
(150 um between slot buffer 0 and window 0) and every memory's row offset
are unchanged, because the floorplan places them from the west edge and
the Metal5 straps, which keep their phase. The east memories stay flush
with the east core edge, so the centre between the state-metric windows
and the extrinsic and LLR memories narrows from 241 to 217 um. The north
strip above slot buffer 3 loses five rows (from 580 to 561 um of core).
The keep-out shrinks with the die, to x >= 1,849.5 um and y >= 1,096 um.

The core sits 10 um inside the die on the site grid (10.08 um west and
east, 11.34 um south). The keep-out holds the chip's process and
temperature monitor, so it has no rows, no cells, no pins and no grid, and
every layer from Metal1 to TopMetal2 carries a blockage over it. The
outline is frozen with the RTL.

The keep-out's corner is rounded down to the 5 nm manufacturing grid. The
grid generator stops each strap 1.64 um short of the blockage, so on the
2,490 um outline, with the corner at a third of the height
(1,106.667 um), the eight TopMetal1 pairs under it ended at 1,105.027 um,
off the grid. The router reported them as 32 off-grid markers on
TopMetal1, which sign-off's routing check does not look for. They are
real, because every shape must lie on the manufacturing grid, and the
rounded corner removes them. On the 2,466 um outline the corner falls on
the grid (1,849.5 and 1,096 um).

The Metal5 straps end at the keep-out's west edge. The grid generator
leaves the minimum spacing there, but a 2.2 um strap needs the wider
spacing of wide metal, and on the 2,466 um outline the 20 strap ends under
the keep-out came 0.22 um from it (the router's 20 Metal5 spacing markers
against the blockage). The monitor's own Metal5 at that edge would break
the rule at the chip. The grid stage therefore adds a 0.5 um Metal5
blockage along the keep-out's west edge while the grid is generated, which
ends the straps 0.74 um short of the keep-out.

Macros
~~~~~~

Every SRAM has all its signal pins on Metal2 along the bottom edge of the
master, and obstructions on Metal1 to Metal4. The macros therefore stand in
facing pairs, R0 or MX only, with their pin edges on a shared channel of
standard cells that holds the logic reading them.

=====================  ======  =====================  ====================
instance               orient  lower-left (um)        faces
=====================  ======  =====================  ====================
``u_slot_buffer_0``    MX      99.8, 15.1             channel A
``u_slot_buffer_1``    R0      99.8, 347.8            channel A
``u_slot_buffer_2``    MX      99.8, 544.3            channel B
``u_slot_buffer_3``    R0      99.8, 877.0            channel B
``u_state_metric_0``   MX      1,034.4, 34.0          channel C
``u_extrinsic``        MX      2,035.7, 15.1          channel C
``u_state_metric_1``   R0      1,034.4, 294.8         channel C
``u_llr_buffer_0``     MX      2,039.0, 404.5         LLR channel
``u_llr_buffer_1``     R0      2,039.0, 665.3         LLR channel
=====================  ======  =====================  ====================

The floorplan script finds each SRAM by its master and the end of its
instance path, so the decoder's memories are found wherever the decoder's
hierarchy puts them. The placement follows the data flow:

* The west column holds the slot buffers. Samples enter on the west edge,
  and the sample writers, slot ports and the canceller's read-modify-write
  sit in channels A and B (141 um between pin edges each). An 88 um strip
  between the west edge and the column holds the input registers and the
  routes from the pins to the channels' west ends.
* The SISO cluster sits in the south-east, with window 0 and the extrinsic
  memory on the south core edge so that no cells are trapped under them.
  Window 1 faces them across channel C (196 um from window 0, 143 um from
  the extrinsic memory), which holds both recursions, the branch store, the
  interleaver and the CRC.
* The LLR buffers sit flush with the east core edge above the cluster and
  face the LLR channel (142 um), which opens west towards the demodulator.
* A 150 um gap between the slot column and window 0 holds the message
  output under its pins on the south edge.
* The centre holds the search lanes beside the mouths of channels A and B,
  and the demodulator beside the LLR channel.
* The north strip above the column holds the APB registers, synchronizers,
  reset and test control under the north pins.

Each channel is nominal 140 to 150 um and comes out a few rows wider,
because each macro is moved by whole rows until the Metal5 straps cross its
supply pins (see Power grid). A channel is never narrower than 130 um. The
east macros are flush with the core edge, rows narrower than 30 um are
removed, and a strip under a memory less than 60 um above the south core
edge gets no rows, because cells there could reach the rest only around
the memory's ends.

Rows stop 2 um short of a memory's east and west edges and 4 um short of
its north and south edges. The 256x32 memory's N-well reaches its top edge,
and with 2 um the N-well of the cells in the flipped row above LLR buffer 1
left less P-well between the two than the 1.8 um that rule NW.b1 asks
between N-wells of different nets. The kit's rule deck found 132 such
markers along that edge.

Pins
~~~~

===========================  ======  ===========================================
ports                        edge    place
===========================  ======  ===========================================
``s_axis_*`` streams 0 to 3  west    beside slot buffers 0 and 1, 128 um a stream
``s_axis_*`` streams 4 to 7  west    beside slot buffers 2 and 3
``m_axis_*``                 south   x 886 to 1,032 um, between slot buffer 0
                                     and window 0
APB, ``pclk``, ``presetn``,  north   x 60 to 760 um, over the APB registers
``irq``
``clk``, ``rst_n``,          north   x 800 to 1,560 um, west of the keep-out
``slot_strobe``, scan
===========================  ======  ===========================================

Each stream's valid, ready and 32 data pins lie together, data bits in
order. Pins are on Metal3 on the west edge and Metal2 on the north and south
edges, at least two tracks apart.

Power grid
~~~~~~~~~~

==================  ===========  ===========  =========  ==================
layer               direction    width (um)   pitch      use
==================  ===========  ===========  =========  ==================
Metal1              east-west    0.44         3.78 row   cell rails
Metal5              east-west    2.2          52.92      straps over all
TopMetal1           north-south  5.0          75.6       straps, block pins
==================  ===========  ===========  =========  ==================

The rails are stacked straight up to TopMetal1, and Metal5 ties TopMetal1 to
the SRAMs' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. A TopMetal1
pair (VDD, then VSS 15 um east) repeats every 75.6 um from 14 um inside the
core, so the west strip holds one strap of each net. TopMetal1
straps are the block's supply pins, so the chip joins them from TopMetal2,
which carries nothing of the block. There is no ring.

Metal5 runs parallel to the rails, so a strap over a rail of the other net
would cut that rail's via stacks. Each strap is therefore centred on a rail
of its own net: VSS rails lie on even row boundaries, the VDD strap seven
rows above the core edge, the pitch is 14 rows and the VSS strap lies 7
rows above the VDD strap. The rail under a strap is joined to it by vias
of at most four cuts. A via along the whole rail, which the grid generator
makes by default, puts a bar on Metal2 to Metal4 across the die under every
strap; it blocked every vertical track there and left global routing with
58,500 tracks of overflow, against none without it. An SRAM's ``VDD!`` pins cover the lower 38.8 um
of the master and ``VDDARRAY!`` starts at 45.5 um (53.4 um on the two-port
memory), so a 64 um window can miss a strap. The floorplan moves each macro
by whole rows until a VDD strap crosses the master 6 to 10 um above its pin
edge, and the next VDD strap then crosses ``VDDARRAY!``.

We sized the grid for the 3% static drop per rail (36 mV at 1.2 V) with
100 mW of total power, 83 mA, of which about 60% flows through the cells:

* Rails: 0.307 ohm/um, about 0.11 uA/um of load, fed from both ends every
  75.6 um: I R L^2 / 8 = 0.02 mV.
* Rail via stacks: about 8 uA each through 0.8 ohm: under 0.01 mV.
* TopMetal1: 0.0042 ohm/um, 28 straps a net carrying 3 mA each over
  1,414 um. Fed from one end only, I R L^2 / 2 = 9 mV (0.7%); fed by the
  chip's straps along their length it is well under 1 mV.
* SRAMs: about 5 mA each, shared by ten or more Metal4 to Metal5 crossings,
  each at most 38 um from a TopMetal1 strap of its net: about 0.5 mV.

The Metal5 straps take 8% of Metal5, which leaves the rest to signals over
the macros, and TopMetal1 takes 13% of its layer.

The first sign-off run measured more than this estimate, with the straps
held at the supply along their length and 33.7 mW of workload power: 1.44%
on VDD and 2.07% on VSS. The drop sat on one rail in every 14 rows, the
rail under each Metal5 strap of its own net. The grid generator joins such
a rail to its strap with one via stack in the middle of their overlap, and
gives it no stack to TopMetal1 because the strap covers it, so a rail of up
to 2.5 mm carried its whole row's current (up to 0.35 mA) to that one
stack. The estimate above had assumed a stack at every TopMetal1 strap.

The grid stage now repeats that rail's stack under every TopMetal1 strap of
the same net along the overlap, at least 4 um from a macro, which adds
about 1,400 stacks of four cuts. Each blocks about 1.6 um of Metal2 to
Metal4 tracks, against the full rail length that a via along the whole
overlap would block. Moving the Metal5 straps half a row off the rails
instead made it worse: the rail beside each strap was then still fed at a
single point.

======================================  ========  ========
grid                                    VDD       VSS
======================================  ========  ========
one stack a rail under a strap          1.44%     2.07%
straps half a row off the rails         1.31%     2.43%
stacks under every TopMetal1 strap      0.05%     0.05%
======================================  ========  ========

The block's own drop is therefore 0.6 mV a rail, which leaves almost the
whole 3% to the chip's grid down to the TopMetal1 straps.

Timing margins
~~~~~~~~~~~~~~

The core clock is 8.333 ns at the slow corner (1.08 V, 125 C) with 250 ps
of setup uncertainty and 5% derate on cells and nets, early and late. Hold
is checked at the fast corner with 50 ps.

==========================  ========  =========  ==============================
interface                   budget    clock      left inside the block
==========================  ========  =========  ==============================
samples in                  3.3 ns    clk        4.6 ns to the pin register
``s_axis_tready`` out       3.3 ns    clk        4.6 ns from the register
slot strobe in              4.5 ns    clk        3.4 ns
messages out, ready in      4.2 ns    clk        3.7 ns
APB in and out, ``irq``     9 ns      pclk       10.6 ns of a 20 ns period
scan in and out (shift)     10 ns     both       29.6 ns of a 40 ns period
==========================  ========  =========  ==============================

Budgets count from the mean clock arrival at the registers, so the port
registers must sit within 300 ps of the mean arrival. The SRAM read paths
bind: the 512x64 clock-to-output is 6.42 to 6.59 ns at the slow corner,
which with the derate and uncertainty leaves about 1 ns, so every read bus
goes straight into a register at the macro pins. The crossings between
``clk`` and ``pclk`` are bounded to 8.333 ns with ``set_max_delay
-ignore_clock_latency`` and have no hold check. The reset pins have the
same bound.

Measured by the flow's own timing (slow and fast corners, 5% derate,
extraction after routing), before and after the memory clock lead that
the next section describes:

==========  =====================  ===========  ==========  =========  ==========
layout      clocks                 func setup   func hold   shift      shift hold
                                                            setup
==========  =====================  ===========  ==========  =========  ==========
no lead     propagated, extracted  +0.85 ns     +0.05 ns    n/a        n/a
lead        propagated, extracted  +1.14 ns     +0.06 ns    +2.95 ns   +0.10 ns
==========  =====================  ===========  ==========  =========  ==========

Without the lead the worst setup paths are the slot buffers' reads: 6.77 ns
of clock-to-output, then the read-data register. With it, they keep 1.18 ns
and the worst path is a search datapath register (1.09 to 1.14 ns). Detailed
routing ends with no violations on the router's own count. These figures
are the flow's, not sign-off's.

Clock tree
~~~~~~~~~~

The Liberty fanout limit of 8 holds on clocks too, so leaves take clusters
of 8 at most within 60 um. The first tree on the 9,500 flops of ``clk`` has
a latency of 1.87 to 2.09 ns at the slow corner and 225 ps of skew, with
slews under 84 ps at the registers; ``pclk`` has 1.07 ns and 10 ps. The
tree builder's skew is bounded explicitly, because it otherwise spends
skew on timing.

The SRAM clock pins may lead the register tree by up to 0.5 ns, because
their address and write paths have several nanoseconds to spare while the
read path has about 1 ns. The tree builder gives each memory a leaf buffer
of its own on the register tree, so after the tree is built that buffer's
input is moved up the tree to the net nearest the root that arrives at
most 0.3 ns earlier. The move passes buffers only, never a clock gate, so
the decoder's memories stay behind the decoder's gate, and it takes no net
that already has 8 loads. Each memory then leads by 0.13 to 0.29 ns at
the slow corner. We keep the target at 0.3 ns and not at the full 0.5 ns
because past about 0.25 ns the read paths are no longer the worst, so a
larger lead buys nothing and only takes time from the write paths. Hold
into the memories gains the same amount, and the tree stage's hold repair
needs 514 buffers instead of 817.

Scan
~~~~

Every flop is swapped to its scan twin (``sg13g2_sdfrbpq_1`` and the
others) after the floorplan, with ``SCE`` on ``scan_en``. After global
placement the flops are stitched by location into 8 chains: chains 0 to 6
on ``clk`` (1,308 flops each at the first placement, spares included) and
chain 7 on ``pclk`` (343). Each chain takes a run of a serpentine order in 60 um
bands, and a chain that would end on a synchronizer's first stage has that
flop moved one place earlier. Each scan input and output passes an AND gate
with ``scan_en`` at its pin, so functional mode sees constants at both ends
of every chain, and a buffer drives each scan output pin.

Portrait derivative
~~~~~~~~~~~~~~~~~~~

Release 1.5 adds a second layout of the flight function, ECO2's (ID
0x4153030C), on a die of 1,616 x 2,424 um with the long side north-south.
It starts from ``eco2_synth.v``, the base's synthesized netlist with both
netlist patches, which the ECO2 proof chain ties to the ECO2 netlist.
Only the floorplan and the pins have scripts of their own
(``portrait/floorplan.tcl`` and ``portrait/pins.tcl``). Every other stage
runs the landscape layout's script from ``flow/`` on the derivative's
folder, so the scan flop swap, the power grid, global placement, spare
cells and stitching, placement repair, the clock tree with its memory
clock lead and read-data skew, routing and finishing are the same steps
with the same settings. ``make portrait-final`` builds it in
``build/portrait`` (``portrait/portrait.mk``), in about 2 minutes on 4
threads from floorplan to GDS.

The grid stage is unchanged, so the straps keep the landscape phase. In
the final DEFs of the base and of the derivative the first Metal5 straps
lie at y = 36.70 um (VDD) and 63.16 um (VSS), and the first TopMetal1
straps at x = 14.08 um and 29.08 um. The floorplan places the memories
with the landscape procedure, which moves each one by whole rows until a
VDD strap crosses the master near its pin edge, and so every memory meets
the straps as it does on the landscape die.

Outline
^^^^^^^

We derived the outline from a trial placement of the flight netlist on
the landscape die turned upright, 1,612 x 2,418 um:

* Placed cells: 1,003,553 um2 after scan, port buffers and placement
  repair (1,861,441 um2 of design area less 857,888 um2 of memories),
  53.22% on the trial outline.
* Core less keep-out: (1,003,553 + 857,888) / 0.53 = 3,512,153 um2.
* With the landscape core margins (10.08 um east and west, 11.34 um south,
  whole rows of 3.78 um and whole sites) and the released keep-out
  footprint, a 1:1.5 die needs a width of about 1,615 um for that.
* A 1:1.5 die has a whole-micron height only at an even width. We take
  1,616 x 2,424 um (3,917,184 um2, under the locked 4,058,000 um2), the
  nearest such die. On the trial's cells it gives 52.91%, where 1,614 um
  would give 53.07%.
* Measured at placement (``portrait-check-floorplan``): 52.89%, with
  1,002,732 um2 of cells, 857,885 um2 of memories and 3,517,839 um2 of
  core less keep-out.

The core is 10.08, 11.34 to 1,605.60, 2,411.64 um, 635 rows.

The keep-out holds the chip's process and temperature monitor, which
cannot turn with the block. A quarter of the width by a third of the
height would be 404 x 808 um on this die, narrower than the monitor, so
the keep-out keeps the released footprint of 604.5 x 537.335 um in the
north-east corner. The corner is x >= 1,011.5 um, y >= 1,886.665 um, on
the 5 nm manufacturing grid. The TopMetal1 straps under it end at
1,885.025 um and the Metal5 straps west of it at 1,010.76 um, 1.64 um and
0.74 um short of it as on the landscape die.

On the trial outline, with the corner at 1,007.5 and 1,880.665 um, the
router set aside 8 violations that it does not count (the first a metal
spacing on TopMetal1), which came from the grid at the keep-out. The
final outline has none.

Macros
^^^^^^

The two state-metric windows move under the slot column, which holds all
six memories of 784.48 um width. The extrinsic memory and the LLR
buffers stay flush with the east core edge at their landscape heights.

=====================  ======  =====================  ====================
instance               orient  lower-left (um)        faces
=====================  ======  =====================  ====================
``u_state_metric_0``   MX      99.84, 34.02           channel C
``u_state_metric_1``   R0      99.84, 294.84          channel C
``u_slot_buffer_0``    MX      99.84, 381.78          channel A
``u_slot_buffer_1``    R0      99.84, 718.20          channel A
``u_slot_buffer_2``    MX      99.84, 914.76          channel B
``u_slot_buffer_3``    R0      99.84, 1,247.40        channel B
``u_extrinsic``        MX      1,185.60, 15.12        channel C
``u_llr_buffer_0``     MX      1,188.96, 404.46       LLR channel
``u_llr_buffer_1``     R0      1,188.96, 665.28       LLR channel
=====================  ======  =====================  ====================

The channels, between pin edges:

===============  ==========================================  ==========
channel          between (y, um)                             width (um)
===============  ==========================================  ==========
C                window 0 (98.38) and window 1 (294.84)      196.5
C, east end      extrinsic memory (152.09) and window 1      142.8
A                slot buffers 0 (573.12) and 1 (718.20)      145.1
B                slot buffers 2 (1,106.10) and 3 (1,247.40)  141.3
LLR              LLR buffers 0 (523.24) and 1 (665.28)       142.0
===============  ==========================================  ==========

Channel A is one row wider than on the landscape die (141.3 um), because
slot buffer 1 moved up a row to meet a strap. The others are the
landscape widths.

* The west strip, x 10.08 to 99.84 um with 87.4 um of rows, lies beside
  the whole column, and the sample pins run along it beside the four slot
  buffers as on the landscape die.
* The 301 um gap between window 0 and the extrinsic memory holds the
  message output under its pins on the south edge. Left free, the placer
  drew its cells about 850 um north, towards the engine that loads its
  155-bit message register, so an inclusive placement region
  (``message_output``) holds every ``u_message_out.*`` cell in the gap:
  x 888.32 to 1,181.60 um, 4 um clear of both memories, and y 11.34 um
  (the core edge) to 152.09 um (the extrinsic memory's top edge). A
  region up to 250 um reached into channel C's east end, where the
  backward recursion stands, and left +0.061 ns of setup at 144 MHz. The
  pin script makes the region after the scan swap, because the swap
  recreates every flop. The 195 cells stand at x 901 to 1,164 um and y 38
  to 147 um.
* Between the column and the east memories (x 884.32 to 1,185.60 um),
  above LLR buffer 1 (y 784.06 um) and above slot buffer 3 (y 1,438.74 um)
  the core up to 2,411.64 um holds standard cells only, less the keep-out.

Stacking puts two memories back to back in two places: window 1 under
slot buffer 0 (a 22.58 um strip, y 359.20 to 381.78 um) and slot buffer 1
under slot buffer 2 (5.22 um, 909.54 to 914.76 um). Cells in such a strip
could leave it only at the memories' ends, as under a memory near the
south core edge, so the derivative's floorplan extends that rule. A strip
under 60 um between two memories that overlap east-west gets a placement
blockage and no rows. With the south-edge rule the final floorplan has
four such blockages, x 99.84 to 884.32 um in the two strips of the
column, under window 0 (22.68 um) and under the extrinsic memory (one
row).

The global router's congestion report lists 886 cells over their
adjusted capacity, against 1,136 on the trial outline and 628 on the
landscape base layout. 791 of them lie in the west strip (x under 100 um),
where the stream routes run beside the column, and 69 along the top of
the message region, where the message register's nets leave it.
Detailed routing ends with 0 violations.

Pins
^^^^

The pin rules are the landscape ones: Metal3 on the west edge, Metal2 on
the north and south edges, at least two tracks apart and 10 um from the
corners. Measured in ``build/views_portrait/asmrx.pins``:

===========================  ======  ===========================================
ports                        edge    place (um along the edge)
===========================  ======  ===========================================
``s_axis_*`` streams 0 to 3  west    484.26 to 900.90, beside slot buffers 0
                                     and 1
``s_axis_*`` streams 4 to 7  west    943.74 to 1,434.30, beside slot buffers 2
                                     and 3
``m_axis_*``                 south   1,037.76 to 1,182.72, in the gap from
                                     886.3 to 1,183.6 between window 0 and
                                     the extrinsic memory
APB, ``pclk``, ``presetn``,  north   60.48 to 699.84, in a region of 60 to
``irq``                              700
``clk``, ``rst_n``,          north   720.96 to 990.72, in a region of 720 to
``slot_strobe``, scan                991.5, 20 um west of the keep-out
===========================  ======  ===========================================

Each stream takes a quarter of the span beside its pair of slot buffers
(130.9 um for streams 0 to 3, 130.0 um for streams 4 to 7), with its
valid, ready and 32 data pins together. The north edge has 1,011.5 um
west of the keep-out, against 1,813.5 um on the landscape die, so both
north groups are shorter.

Power grid
^^^^^^^^^^

Measured in the SPECIALNETS of ``build/portrait/6_final.def``:

==========  ===========  ==========  =========  =============  ===========================
layer       direction    width (um)  pitch      straps a net   length (um)
==========  ===========  ==========  =========  =============  ===========================
Metal1      east-west    0.44        3.78 row   rails          along the rows
Metal5      east-west    2.2         52.92      45             up to 1,595.5, 10 a net
                                                               1,000.7 to the keep-out
TopMetal1   north-south  5.0         75.6       22 VDD,        2,401.2 (VDD) and 2,400.7
                                                21 VSS         (VSS), 8 a net 1,873.9
                                                               under the keep-out
==========  ===========  ==========  =========  =============  ===========================

TopMetal1 has 21 pairs and a last VDD strap at x = 1,601.68 um, whose
VSS strap would lie beyond the die. The Metal5 straps take 8% of their
layer and TopMetal1 13%, as on the landscape die.

The landscape estimate above holds for the rails, their via stacks and
the SRAMs, because the rows and both strap pitches are the same.
TopMetal1 changes with the longer straps and fewer pairs:

* TopMetal1: 0.0042 ohm/um, 21 straps on VSS (22 on VDD) carrying
  83 mA / 21 = 4.0 mA each over up to 2,401 um. Fed from one end only,
  I R L / 2 = 20 mV (1.7%) on a full-length strap and 16 mV (1.3%) on the
  1,874 um straps under the keep-out, against 9 mV on the landscape plan.
  At the 29.3 mW that sign-off measures at 144 MHz (24.4 mA) it is 6 mV
  (0.5%). Fed by the chip's straps along their length it is well under
  1 mV.

Sign-off's static drop, with the straps held at the supply along their
length (the derivative's sign-off runs of ``asmrx_portrait`` and
``asmrx_portrait_144``, runs, portrait derivative record, workload power
at the typical corner):

======================  ========  =================  =================
run                     power     VDD                VSS
======================  ========  =================  =================
120 MHz                 24.47 mW  0.037% (0.45 mV)   0.044% (0.53 mV)
144 MHz                 29.34 mW  0.045% (0.54 mV)   0.053% (0.63 mV)
======================  ========  =================  =================

The worst VDD point is in the centre at (1,009.1, 1,149.5) um and the
worst VSS point just east of window 1's east end at (893.2, 328.6) um, in
both runs. The landscape revisions have 0.042% and 0.050% on the worse
rail at 24.84 and 29.78 mW, so the derivative's block share is still well
under 0.1% of the 3% a rail.

Timing margins
^^^^^^^^^^^^^^

The constraints, budgets and corners are the landscape ones. Measured by
the flow's own timing at 144 MHz:

====================  ======================  ==========
stage                 setup                   hold
====================  ======================  ==========
placement, estimate   -0.395 ns (TNS -99.9)   n/a
clock tree            +0.257 ns               +0.100 ns
routed, extracted     +0.238 ns               +0.067 ns
====================  ======================  ==========

At placement the worst paths are the slot buffers' read-data registers,
as in the base (-0.395 ns). The clock tree stage skewed the read-data
banks of all four slot buffers, by 3, 3, 3 and 1 delay stages on slot
buffers 0 to 3, and moved the memory clock lead of slot buffers 0 and 3
one net further up the tree. Its estimate left slot buffer 1 short by
0.013 ns, and the routed layout meets it.

Sign-off's worst slacks (the derivative's sign-off runs of
``asmrx_portrait`` and ``asmrx_portrait_144``, setup at the slow corner,
hold at the fast corner):

==========  ===========  ==========  ===========  ==========
grade       func setup   func hold   shift setup  shift hold
==========  ===========  ==========  ===========  ==========
120 MHz     +1.601 ns    +0.055 ns   +3.042 ns    +0.074 ns
144 MHz     +0.212 ns    +0.055 ns   +1.653 ns    +0.074 ns
==========  ===========  ==========  ===========  ==========

The worst functional setup path is a read of slot buffer 1 into its
read-data bank in both grades (``A_DOUT[12]`` to ``rdata[12]``). The
worst functional hold is a slot port's write data into slot buffer 3's
data input (``A_DIN[37]``), and the worst shift hold a scan-data pin of
an extrinsic read-data flop. The landscape ECO2 layout has +1.466 and
+0.077 ns of setup and +0.064 ns of hold. The scan-data hold into the
read-data banks at 144 MHz is +0.111 to +0.156 ns over all banks. The
slot buffers span that range, the LLR buffers have +0.152 and +0.122 ns,
the windows +0.121 and +0.120 ns and the extrinsic memory's one-flop bank
+0.111 ns (``portrait-grade-timing`` on the 144 MHz sign-off
parasitics).
