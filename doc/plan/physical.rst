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
