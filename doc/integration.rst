Chip integration
================

ASMRX is delivered as one hard macro, ``asmrx``, of 2,418 x 1,612 um in
IHP SG13G2, or of 1,616 x 2,424 um in the portrait derivative. The chip
carries two copies, one per antenna. The block uses Metal1 to Metal5 for
signals and Metal5 and TopMetal1 for its grid, and leaves TopMetal2 to the
chip over its whole area. The north-east corner is a keep-out for the
chip's process and temperature monitor. These notes give what the chip
needs to place, power, clock and time the block.

Revisions
---------

Release 1.4 holds three revisions of the block with the same outline,
pins, grid, clock tree, placement and fill. The chip takes any one of them,
at 120 MHz or at 144 MHz (section Speed grades). The base and ECO
revisions are those of release 1.3, built again unchanged. ECO2 is a
second change of the flight units, made in metal alone on the ECO
revision's routed database (section Changes against release 1.3).
Release 1.5 adds a portrait derivative with ECO2's function on a layout and
outline of its own (section Portrait derivative). Release 1.6 adds timing
models for scan shift to every views folder (section Changes against
release 1.5).

==================  ==========================  ==========================  ==========================  ==========================
item                base                        ECO                         ECO2                        portrait
==================  ==========================  ==========================  ==========================  ==========================
for                 engineering model           flight units of release     flight units from           flight units on a portrait
                                                1.3                         release 1.4                 outline, from release 1.5
ID (version)        0x4153010C (0x01)           0x4153010C (0x01)           0x4153030C (0x03)           0x4153030C (0x03)
LOOP bits 12:8      read 0, writes ignored      count ``N`` of data         count ``N`` of groups of    as ECO2
                                                symbols: both gains drop    four data symbols: both
                                                from symbol ``32 + N``      gains drop from symbol
                                                                            ``32 + 4N``
``N = 0``           n/a                         base loop exactly           base loop exactly           base loop exactly
netlist             final netlist of the flow   base netlist with spare     ECO netlist with spare      base synthesis with both
                                                cells rewired               cells and the ECO's gates   netlist patches, placed
                                                                            rewired                     and routed anew
views               ``build/views/``            ``build/views_eco/``        ``build/views_eco2/``       ``build/views_portrait/``
sign-off            ``asmrx``, ``asmrx_144``    ``asmrx_eco``,              ``asmrx_eco2``,             ``asmrx_portrait``,
                                                ``asmrx_eco_144``           ``asmrx_eco2_144``          ``asmrx_portrait_144``
==================  ==========================  ==========================  ==========================  ==========================

Software tells the revisions apart by the ID version, and the base from
the ECO revision by writing a count to LOOP, which only the ECO reads back
(Gain-drop ECO notes, section ECO2). It cannot tell the portrait
derivative from ECO2, because both read the same ID.

The three landscape revisions differ in their wiring alone. Sign-off's frozen check
compares the ECO layout with the base's final DEF and the ECO2 layout with
the ECO's, in both grades, with ``base_layers`` among the kept items: the
same cells in the same places, fill included. Both comparisons find 0
changes, so every layer below Metal1 (wells, diffusion, implants, poly and
contacts) is the same in all three GDS files, and a later change of the
flight units can again be a metal-only one. The ECO differs from the base
in Metal1 to Metal5 and their vias on the 167 nets that sign-off counts
as rerouted, and ECO2 differs from the ECO on 28 such nets (release 1.4
run). ``make views`` writes the three folders with the same file names
and fails if a pin order or an abstract's pins (name, direction, use,
layer and shapes) differ from the base's.

Views
-----

``make views`` builds every view from each revision's final layout. The
Liberty models are written one corner and mode a session: the functional
models from the functional constraints, and the shift models from the
shift constraints, both with the input driving cells left out, so that no
arc carries the slow library's port buffer. A chip times function with the
functional models and scan shift with the shift models (section Test).

=====================  ============================  ==================================================
view                   file                          content
=====================  ============================  ==================================================
layout                 ``asmrx.gds``                 final merge with the kit's cell and SRAM layouts
abstract               ``asmrx.lef``                 pins with antenna figures, supply straps, obstructions
netlist                ``asmrx.v``                   final netlist without fill cells
pin order              ``asmrx.pins``                edge, order, layer and centre of every signal port
timing, slow           ``asmrx_slow.lib``            1.08 V, 125 C
timing, typical        ``asmrx_typ.lib``             1.20 V, 25 C
timing, fast           ``asmrx_fast.lib``            1.32 V, -40 C (SRAMs at -55 C)
shift timing           ``asmrx_shift_slow.lib``,     the same three corners in scan shift mode
                       ``asmrx_shift_typ.lib``,
                       ``asmrx_shift_fast.lib``
parasitics             ``asmrx_*.spef``              slow, typical, fast: the flow's extraction, capacitance at +12%, 0, -12%
constraints            ``asmrx_func.sdc``            functional mode at 120 MHz, as the timer reads it on the layout
constraints            ``asmrx_func_144.sdc``        functional mode at 144 MHz, the same but for the period
constraints            ``asmrx_shift.sdc``           scan shift mode
=====================  ============================  ==================================================

The extraction rules of the platform are nominal. The slow and fast SPEF
files scale every capacitance by the spread of the kit's other rule sets,
which is also what the sign-off timing uses. The SDC files name the
register clock pins that the port budgets count from (``-reference_pin``),
so they hold only for the netlist of their own folder.

Changes against release 1.5
---------------------------

Release 1.6 adds three files to each of the four views folders, the shift
models ``asmrx_shift_slow.lib``, ``asmrx_shift_typ.lib`` and
``asmrx_shift_fast.lib`` (section Test). No layout changed, and every
other file is release 1.5's: ``make compare-views-1-4`` of the release 1.6
run finds the 13 other files of the base, ECO and ECO2 folders equal to
release 1.4's, which release 1.5 kept, and the derivative's DEF is release
1.5's byte for byte.

Changes against release 1.3
---------------------------

Release 1.4 adds the ECO2 folder and changes nothing in the other two:
``make compare-views`` of the release 1.4 run against the release 1.3 run
finds all 13 files of ``views`` and of ``views_eco`` the same, the GDS by
layout content. ECO2's views differ from the ECO revision's where the
rewired nets show: the GDS, the netlist, the SPEF files and the Liberty
models. Its abstract, pin order and SDC files are the ECO revision's. What
the chip sees of ECO2 (release 1.4 run):

=======================================  ======================  ======================
item                                     ECO (release 1.3)       ECO2 (release 1.4)
=======================================  ======================  ======================
die, keep-out, straps, pins, abstract    as 1.3                  the same
ID register                              0x4153010C              0x4153030C
LOOP bits 12:8                           data symbols            groups of four data
                                                                 symbols
setup, func, slow, 120 / 144 MHz         +1.466 / +0.077 ns      +1.466 / +0.077 ns
hold, fast                               +0.064 ns               +0.064 ns
workload power, typical, 120 / 144 MHz   24.84 / 29.78 mW        24.84 / 29.78 mW
=======================================  ======================  ======================

Changes against release 1.2
---------------------------

Release 1.3 keeps the RTL, the outline, the pins and the grid.
``scripts/abstract_changes.py`` on the two releases' final DEFs finds the
same die, keep-out and straps, and all 414 pins in place on their layers.
The layout inside is new, so every view file but the pin order is new, and
``asmrx_func_144.sdc`` is added. What the chip sees otherwise (release 1.2
and 1.3 sign-off runs):

=======================================  ===============  ===============================
item                                     release 1.2      release 1.3
=======================================  ===============  ===============================
die, keep-out, straps, pins              as 1.1           the same
grades                                   120 MHz          120 and 144 MHz
mean ``clk`` arrival, slow / fast        2.21 / 0.98 ns   2.15 / 0.94 ns
mean ``pclk`` arrival, slow / fast       0.98 / 0.42 ns   0.94 / 0.41 ns
port registers from the mean, largest    0.156 ns         0.203 ns (func), 0.255 ns (shift)
workload power, typical, 120 MHz         24.5 mW          24.8 mW
workload power, typical, 144 MHz         n/a              29.8 mW
light load (``registers``), 120 MHz      4.2 mW           4.6 mW (5.3 mW at 144 MHz)
=======================================  ===============  ===============================

In function the farthest port register from the mean arrival is a sample
writer's beat register (0.203 ns late at the slow corner, against the 0.5 ns
that sign-off's clock check allows). In shift it is a scan output's last
flop, in a slot buffer's read-data bank that now clocks later on purpose
(0.255 ns, against 1.2 ns). The port budgets still count from the mean
arrival (section Timing).

Changes against release 1.0
----------------------------

Release 1.1 keeps the function, the pin order, the pin sides and layers, the
keep-out's proportions, the memories' arrangement and the grid rules. The
outline was derived again at 53% utilization after the register banks lost
their hold multiplexers, so everything that depends on the die moved
(``scripts/abstract_changes.py`` on the two releases' final layouts, and
sign-off's mean clock arrival):

=======================================  ===========================  ===========================
item                                     release 1.0                  release 1.1
=======================================  ===========================  ===========================
die (um)                                 2,466 x 1,644                2,418 x 1,612
keep-out corner (um)                     x >= 1,849.5, y >= 1,096     x >= 1,813.5, y >= 1,074.665
TopMetal1 straps a net, pitch            33, 75.6 um                  32, 75.6 um
first ``VDD`` TopMetal1 strap            x = 11.58 um                 x = 14.08 um
Metal5 straps, ``VDD`` / ``VSS``, pitch  31 / 30, 52.92 um            30 / 30, 52.92 um
pins                                     414                          414, same order, sides and
                                                                      layers; 371 moved, by up to
                                                                      708.5 um along their edge
mean ``clk`` arrival, slow / fast        2.05 / 0.89 ns               2.21 / 0.98 ns
mean ``pclk`` arrival, slow / fast       1.00 / 0.43 ns               0.98 / 0.42 ns
workload power, typical                  34.0 mW                      24.5 mW
=======================================  ===========================  ===========================

The pin coordinates are those of the new ``asmrx.lef`` and ``asmrx.pins``;
both revisions of release 1.1 share them.

Outline and keep-out
--------------------

=====================  ==========================================
item                   value (um)
=====================  ==========================================
die                    0, 0 to 2,418, 1,612
core                   10.08, 11.34 to 2,407.92, 1,598.94
keep-out               1,813.5, 1,074.665 to 2,418, 1,612
=====================  ==========================================

The keep-out is a quarter of the width by a third of the height, with its
corner on the 5 nm manufacturing grid. The block's Metal5 straps end
0.74 um west of it and its TopMetal1 straps 1.64 um south of it, so the
monitor's own shapes may run up to its edges. It holds no cell, pin,
wire or strap of the block on any layer, and the abstract has no
obstruction there, so the monitor can be placed in it and reached from the
north and east edges on any layer. Around the keep-out the abstract blocks
Metal1 to TopMetal1 over the whole block.

Pins
----

Signal pins are 0.2 um wide and stand on the die edge, at least two tracks
apart. ``asmrx.pins`` lists them in order: west and east from south to
north, north and south from west to east.

=====================  =====  ========  =====  ===============================================
ports                  edge   layer     count  place (um along the edge)
=====================  =====  ========  =====  ===============================================
``s_axis_*``           west   Metal3    272    117 to 1,064, each stream's valid, ready and
                                               data together, streams 0 to 3 beside slot
                                               buffers 0 and 1
APB, ``pclk``,         north  Metal2    84     60 to 760
``presetn``, ``irq``
``clk``, ``rst_n``,    north  Metal2    21     800 to 1,462, west of the keep-out
``slot_strobe``, scan
``m_axis_*``           south  Metal2    35     953 to 1,032
=====================  =====  ========  =====  ===============================================

Every switching port has a ``sg13g2_buf_4`` at its pin, so the chip sees
one buffer's input capacitance or drive. The inputs were timed with a
``sg13g2_buf_4`` driving them and the outputs with 20 fF of load.

Power
-----

The supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``. There is
no ring. The chip joins the straps from its own TopMetal2 grid with
TopVia2 wherever the two cross.

=====================  ==========================================
item                   value
=====================  ==========================================
strap width            5 um on TopMetal1
pitch                  75.6 um a pair, ``VDD`` first
first ``VDD`` strap    x = 14.08 um, ``VSS`` 15 um east of each ``VDD``
straps a net           32
extent                 y = 11.12 to 1,599.16 um, and to 1,073.025 um
                       under the keep-out
=====================  ==========================================

Below TopMetal1 the block has Metal5 straps every 52.92 um, east-west over
the whole core and the SRAMs, and Metal1 rails along the rows.

The static drop inside the block, with the straps held at the supply
along their length, is 0.042% (0.50 mV) on the worse rail at the workload
power of 24.8 mW (typical corner, 120 MHz) and 0.050% (0.60 mV) at
29.8 mW (144 MHz), for each of the three revisions in the release 1.4
sign-off runs. The specification's
3% a rail is shared by the block and the chip, so the block's share is
under 0.1% and the chip's grid may take up to 2.9% down to the TopMetal1
straps. Both figures are estimates (see Estimates below).

Speed grades
------------

Release 1.3 adds a 144 MHz grade of the same layout. The chip picks the
grade by its ``clk`` frequency alone, and times the block with the grade's
functional constraints (``asmrx_func_144.sdc`` in each views folder, equal
to ``asmrx_func.sdc`` but for the 6.944 ns period, which also bounds every
crossing). Port budgets in ns, uncertainty, derates, APB at 50 MHz and
scan shift at 25 MHz are the same in both grades.

The slot buffers' reads need a designed skew at 144 MHz. Their macro clocks
lead the tree by up to 0.5 ns, and their read-data banks trail the tree by
two or three delay stages behind the banks' clock gates, so that each bank
clocks 0.77 to 0.94 ns after its macro at the slow corner. The skew is part
of the layout, so the chip's tree sees the same single ``clk`` pin, and
the views carry it. The mean arrival at the registers moved by 0.06 ns
(section Changes against release 1.2).

At 144 MHz a slot holds 3,840,000 cycles. The attempt limit's reset value
stays at 44 a stream, so the faster grade gives more attempts only if the
chip raises ``ATTEMPT_LIMIT`` to 53 a stream for this grade (the 8-bit field
holds it). In the engine model a saturated slot then takes 424 attempts and
at most 58% of the slot (``runs/attempts_144.rst``). The same limit also
fits a 120 MHz slot in the model, at 70%. The specification's ceiling of
9,600 cycles an attempt at 12 lanes would allow 49 a stream at 144 MHz.

Both grades are signed off on each revision's one layout in the release
1.4 run (section Sign-off status).

Clocks and resets
-----------------

=========  =====================  ==============  ==========================================
clock      function               scan shift      notes
=========  =====================  ==============  ==========================================
``clk``    120 MHz (8.333 ns),    25 MHz (40 ns)  every unit but the APB registers
           or 144 MHz (6.944 ns)
``pclk``   50 MHz (20 ns)         25 MHz (40 ns)  APB registers and ``irq``, asynchronous
                                                  to ``clk``
=========  =====================  ==============  ==========================================

The block has its own clock trees from the two clock pins. The Liberty
models carry the insertion delay in their arcs, so the chip balances its
trees against the models and not against the pins. The mean arrival at
the registers is 2.15 ns on ``clk`` and 0.94 ns on ``pclk`` at the slow
corner, and 0.94 ns on ``clk`` and 0.41 ns on ``pclk`` at the fast corner
(release 1.3 sign-off run, on the layout that release 1.4 keeps). All
three revisions have the same tree. Inside the
block the SRAM clock pins lead the register tree by up to 0.5 ns, and the
slot buffers' read-data banks trail it (section Speed grades). The chip must not
time paths between ``clk`` and ``pclk``: the block bounds its crossings
itself to one ``clk`` period.

Both resets are asserted asynchronously and released through a
synchronizer in their own domain. Both clocks must run while either reset
is low.

=============  ======================  ==============================
reset          minimum low time        clock that must run
=============  ======================  ==============================
``rst_n``      24 ``clk`` periods      ``clk`` and ``pclk``
               (200 ns at 120 MHz,
               167 ns at 144 MHz)
``presetn``    8 ``pclk`` periods      ``clk`` and ``pclk``
               (160 ns)
=============  ======================  ==============================

At power-up both pins must be held low for their minimum.

Test
----

``scan_en`` and ``test_mode`` must be tied low in function. In shift mode
both are high: ``test_mode`` hands each reset pin straight to the flops of
its domain and holds every SRAM disabled, and ``scan_en`` opens every clock
gate. There are eight chains: chains 0 to 6 shift on ``clk`` and chain 7
on ``pclk``. Each scan input and output passes an AND gate with
``scan_en`` at its pin, so the scan outputs are low in function.

The functional models say so: their scan inputs reach no register and
their scan outputs are constant 0. Shift mode is timed with the shift
models, which hold ``scan_en`` and ``test_mode`` at 1. They give
``scan_in[6:0]`` setup and hold arcs and ``scan_out[6:0]`` clock-to-output
arcs against ``clk``, and ``scan_in[7]`` and ``scan_out[7]`` against
``pclk``, so that the chip holds its paths to and from these ports to the
budget of 10 ns (section Timing). The reset pins have setup arcs through
the test bypass: ``rst_n`` to ``clk``, and ``presetn`` to ``pclk`` and to
``clk``, whose synchronizer of the APB reset state it also reaches. The functional ports keep only the
crossing bound in shift: their inputs have setup arcs and no hold arcs,
and their outputs carry clock-to-output arcs whose bound is left to the
chip. The worst figures of the scan ports in the base revision's
shift models (ns, over all eight ports and both edges the largest setup,
hold and latest clock-to-output and the smallest earliest one; release 1.6
run):

======  ==============  =============  ===================  ====================
corner  ``scan_in``     ``scan_in``    ``scan_out`` latest  ``scan_out``
        setup           hold                                earliest
======  ==============  =============  ===================  ====================
slow    -0.115          1.279          4.090                1.849
typ     -0.112          0.856          2.489                1.135
fast    -0.083          0.595          1.583                0.752
======  ==============  =============  ===================  ====================

The hold arcs are positive: the chip must keep ``scan_in`` stable up to
0.6 ns (fast) to 1.3 ns (slow) after the clock edge at the block's clock
pin, because the edge reaches the chain's first register through the
block's tree. The ECO and ECO2 models give the same figures within 2 ps.
The derivative's tree is its own: its largest ``scan_in`` hold is
1.819 ns at the slow corner and 0.780 ns at the fast one, and its latest
``scan_out`` 4.947 and 1.874 ns.

Timing
------

The port budgets of the specification, counted from the mean clock
arrival at the block's registers:

=========================  ==========  =========  ======
ports                      input (ns)  output     clock
=========================  ==========  =========  ======
``s_axis_*``               3.3         3.3        clk
``slot_strobe``            4.5                    clk
``m_axis_*``               4.2         4.2        clk
APB, ``irq``               9.0         9.0        pclk
``scan_in``, ``scan_out``  10.0        10.0       both, shift
=========================  ==========  =========  ======

Sign-off status
---------------

The base layout is judged by ``signoff run signoff/asmrx.toml`` at
120 MHz and ``signoff/asmrx_144.toml`` at 144 MHz on the final database,
with its own extraction, the ECO layout by ``signoff/asmrx_eco.toml`` and
``signoff/asmrx_eco_144.toml``, which also hold the ECO to the base's
frozen layers below Metal1, floorplan, pins, outline, clock tree and
placement, and the ECO2 layout by ``signoff/asmrx_eco2.toml`` and
``signoff/asmrx_eco2_144.toml``, which hold it to the ECO revision's in the
same way. The release 1.6 run (``make release``, these six and the
derivative's two with the release bars, from an empty build; runs,
release 1.6 record) gave SIGNOFF PASS for all eight, with the figures of
releases 1.4 and 1.5. The release runs leave out the kit's extra DRC rules, which
passed with no marker in runs of their own on the 1.3 GDS of the base and
ECO revisions and on ECO2's GDS (runs, extra DRC rules record). The worst
slacks on the base layout (ns):

======  ======  =============  =============  ======
mode    corner  setup 120 MHz  setup 144 MHz  hold
======  ======  =============  =============  ======
func    slow    1.501          0.112          0.225
func    typ     2.580          1.191          0.125
func    fast    3.063          1.674          0.064
shift   slow    3.645          2.256          0.284
shift   typ     5.540          4.151          0.165
shift   fast    6.604          5.215          0.0885
======  ======  =============  =============  ======

On the ECO and ECO2 layouts functional setup is 1.466 ns at 120 MHz and
0.077 ns at 144 MHz, and hold is the base's within 2 ps. Hold does not depend on the
grade. The worst hold paths are scan-data pins at the fast corner, which
the functional mode times too. The sample inputs, which bounded
functional hold in release 1.0 at +0.029 ns, have +0.291 ns at the fast
corner with the input delay of the port budget (release 1.2: +0.18 ns).
The chip must keep the samples' hold time at least at the budget's
figure.

Portrait derivative
-------------------

Release 1.5 adds a portrait derivative of the flight revision. It has
ECO2's function on a layout of its own, 1,616 x 2,424 um with the long
side north-south, placed and routed from the flight netlist by the same
flow steps as the landscape layout, with its own floorplan and pins
(Physical design, section Portrait derivative). It uses the same layers:
Metal1 to Metal5 for signals, Metal5 and TopMetal1 for its grid, and
nothing on TopMetal2.

The pins keep their names, sides and layers, but none keeps its
coordinates, and the supply straps, clock tree and timing are the
derivative's own. Its views therefore cannot stand in for a landscape
revision's, nor the other way round. A chip that carries the derivative
takes every view from its folder and none from the landscape folders.

Derivative outline
~~~~~~~~~~~~~~~~~~

=====================  ==========================================
item                   value (um)
=====================  ==========================================
die                    0, 0 to 1,616, 2,424
core                   10.08, 11.34 to 1,605.60, 2,411.64
keep-out               1,011.5, 1,886.665 to 1,616, 2,424
message output region  888.32, 11.34 to 1,181.60, 152.09
=====================  ==========================================

The message output region is a placement region inside the core. It
holds the message output's cells in the gap between state-metric window 0
and the extrinsic memory, over the ``m_axis_*`` pins on the south edge,
and ends at the extrinsic memory's top edge. Left free, the placer drew
those cells about 850 um north of their pins, towards the engine that
loads the message register. In the region the output registers stand 42
to 129 um from the south edge.

The keep-out has the released footprint, 604.5 x 537.335 um, in the
north-east corner, so the monitor fits it as on the landscape die. It is
no longer a quarter of the width by a third of the height. The rules of
the landscape keep-out hold unchanged: its corner is on the 5 nm
manufacturing grid, the block's Metal5 straps end 0.74 um west of it and
its TopMetal1 straps 1.64 um south of it, it holds nothing of the block on
any layer, and the abstract blocks Metal1 to TopMetal1 over the rest of
the block.

Derivative pins
~~~~~~~~~~~~~~~

Signal pins are 0.2 um wide and stand on the die edge, at least two
tracks apart, as on the landscape revisions. Their centres lie at
x = 0.36 um on the west edge, y = 2,423.64 um on the north edge and
y = 0.36 um on the south edge. ``asmrx.pins`` in the derivative's folder
gives every pin's exact centre, in the same order as the landscape files
(west from south to north, north and south from west to east).

=====================  =====  ========  =====  ===============================
ports                  edge   layer     count  place (um along the edge)
=====================  =====  ========  =====  ===============================
``s_axis_*`` stream 0  west   Metal3    34     484.26 to 511.98
``s_axis_*`` stream 1  west   Metal3    34     532.98 to 636.30
``s_axis_*`` stream 2  west   Metal3    34     646.38 to 774.06
``s_axis_*`` stream 3  west   Metal3    34     777.42 to 900.90
``s_axis_*`` stream 4  west   Metal3    34     943.74 to 1,044.54
``s_axis_*`` stream 5  west   Metal3    34     1,081.50 to 1,174.74
``s_axis_*`` stream 6  west   Metal3    34     1,215.06 to 1,304.10
``s_axis_*`` stream 7  west   Metal3    34     1,307.46 to 1,434.30
APB, ``pclk``,         north  Metal2    84     60.48 to 699.84
``presetn``, ``irq``
``clk``, ``rst_n``,    north  Metal2    21     720.96 to 990.72, west of the
``slot_strobe``, scan                          keep-out
``m_axis_*``           south  Metal2    35     1,037.76 to 1,182.72
=====================  =====  ========  =====  ===============================

Each stream's range holds its valid, ready and 32 data pins. The port
buffers, the inputs' driving cell and the outputs' load are those of the
landscape revisions (section Pins).

Supply straps
~~~~~~~~~~~~~

The supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``, with no
ring, and the chip joins them from its own TopMetal2 grid with TopVia2
wherever the two cross, as on the landscape revisions.

=====================  ==================================================
item                   value
=====================  ==================================================
strap width            5 um on TopMetal1
pitch                  75.6 um a pair, ``VDD`` first
first straps           x = 14.08 um (``VDD``) and 29.08 um (``VSS``),
                       ``VSS`` 15 um east of each ``VDD``
straps                 22 ``VDD`` and 21 ``VSS``, the last ``VDD`` at
                       x = 1,601.68 um without a ``VSS`` strap
extent                 y = 11.12 to 2,412.27 um (``VDD``, 2,401.15 um
                       long) and to 2,411.86 um (``VSS``, 2,400.74 um),
                       five ``VSS`` straps from 10.71 um
under the keep-out     the 8 straps of each net east of x = 1,010 um,
                       ending at y = 1,885.025 um (1,873.9 um long)
=====================  ==================================================

Below TopMetal1 the block has 45 Metal5 straps a net every 52.92 um,
east-west over the whole core and the SRAMs, and Metal1 rails along the
rows.

The static drop inside the block, with the straps held at the supply
along their length, is 0.044% (0.53 mV) on the worse rail (``VSS``) at
the workload power of 24.47 mW (typical corner, 120 MHz) and 0.053%
(0.63 mV) at 29.34 mW (144 MHz), in the derivative's sign-off runs. The
straps are 2,401 um long, so a strap fed from one end alone would lose
far more (about 6 mV at 144 MHz). The chip's TopMetal2 grid must
therefore cross every strap along its length, and it may then take up to
2.9% of the 3% a rail, as for the landscape revisions.

Clocks
~~~~~~

The derivative has its own clock trees from the two clock pins, built by
the landscape flow's clock tree stage with the same memory clock lead and
read-data skew. Its Liberty models carry its own insertion delay in their
arcs, so the chip balances its trees against the derivative's models and
not against the pins, as it does for the landscape revisions with theirs.
The mean arrival at the registers, the same in both grades and both
modes (the derivative's sign-off runs):

=========  ========  ========  ========
clock      slow      typical   fast
=========  ========  ========  ========
``clk``    2.491 ns  1.597 ns  1.084 ns
``pclk``   0.911 ns  0.583 ns  0.397 ns
=========  ========  ========  ========

Against the landscape layout (2.15 and 0.94 ns on ``clk``, 0.94 and
0.41 ns on ``pclk`` at the slow and fast corners) ``clk`` arrives 0.34 ns
later at the slow corner and 0.14 ns later at the fast one, so a
landscape model must not stand in for the derivative's when the chip
balances its trees. The farthest port register from the mean is 0.249 ns
late in function (a sample writer's data register, slow corner) and
0.159 ns early in shift. The port budgets count
from the mean arrival, as for the landscape revisions (section Timing),
and the clocks, resets and test modes are used in the same way (sections
Clocks and resets, Test).

Function and ID
~~~~~~~~~~~~~~~

The derivative has the flight function of ECO2: the same register map,
ID 0x4153030C (version 0x03) and the LOOP count in groups of four data
symbols (Gain-drop ECO notes, section ECO2: grouped count). Software
cannot tell it from the ECO2 landscape revision. Both read the same ID
and behave alike at every register, so if the chip's software must know
which layout it runs on, that has to come from outside the block.

The derivative's final netlist is proven equal to the synthesized flight
netlist, register by register, in both sign-off runs, and
``make portrait-equivalence`` proves it against the flight netlist. Its
gate-level tests check the ID version 0x03 after every reset and the
gains dropping at the grouped count (``make gate-portrait``,
``make gate-portrait-gain``).

Views and sign-off
~~~~~~~~~~~~~~~~~~

``make views`` also writes the derivative's views, into
``build/views_portrait/`` from ``build/portrait/6_final.odb`` and its GDS,
with the same file names and kinds of content as the other folders
(section Views): ``asmrx.gds``, ``asmrx.lef``, ``asmrx.v``,
``asmrx.pins``, ``asmrx_slow.lib``, ``asmrx_typ.lib``, ``asmrx_fast.lib``,
the three shift models ``asmrx_shift_*.lib``, the three ``asmrx_*.spef``
files, ``asmrx_func.sdc``, ``asmrx_func_144.sdc`` and ``asmrx_shift.sdc``.
Every file is the
derivative's own. The SDC files differ from ECO2's too, because they name
the derivative's register clock pins. The pin and abstract comparison of
``make views`` covers the three landscape folders only.
``make check-liberty-portrait`` compares the derivative's models of both
modes with its layout at all three corners.

The derivative is judged by ``signoff run signoff/asmrx_portrait.toml`` at
120 MHz and ``signoff/asmrx_portrait_144.toml`` at 144 MHz on its final
DEF and GDS, with the flight function's design description and synthesized
netlist from ECO2's folder. They hold it to no other layout, because it is
not derived from one. Whole runs of both configurations on the final
layout passed every group (runs, portrait derivative record). The worst
slacks (ns):

======  ======  =============  =============  ======
mode    corner  setup 120 MHz  setup 144 MHz  hold
======  ======  =============  =============  ======
func    slow    1.601          0.212          0.195
func    typ     2.603          1.214          0.115
func    fast    3.061          1.672          0.0555
shift   slow    3.042          1.653          0.235
shift   typ     5.164          3.775          0.132
shift   fast    6.339          4.950          0.0736
======  ======  =============  =============  ======

The worst functional setup path is a read of slot buffer 1 into its
read-data bank. The worst hold at the fast corner is a slot port's write
data into slot buffer 3's data input in function and, as on the landscape
revisions, a scan-data pin in shift. Hold does not depend on the grade.
The DRC deck of the runs found no marker, and LVS passed. Both
configurations leave out the kit's extra DRC rules, as the landscape ones
do, and ``make extra-drc-portrait`` runs those rules on the derivative's
GDS.

Against the landscape revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has ECO2's function and none of its layout. The
landscape figures are those of the release 1.4 run, the clock arrival
that of the release 1.3 run on the same layout:

=======================================  ==============================  ==============================
item                                     ECO2 (release 1.4)              portrait (release 1.5)
=======================================  ==============================  ==============================
die (um)                                 2,418 x 1,612                   1,616 x 2,424
keep-out corner (um)                     x >= 1,813.5, y >= 1,074.665    x >= 1,011.5, y >= 1,886.665
function, ID                             flight, 0x4153030C              the same
pins                                     412 signal pins                 the same names, sides and
                                                                         layers, all 412 at other
                                                                         coordinates
TopMetal1 straps, ``VDD`` / ``VSS``      32 / 32, 75.6 um                22 / 21, 75.6 um
Metal5 straps a net                      30                              45
mean ``clk`` arrival, slow / fast        2.15 / 0.94 ns                  2.49 / 1.08 ns
mean ``pclk`` arrival, slow / fast       0.94 / 0.41 ns                  0.91 / 0.40 ns
setup, func, slow, 120 / 144 MHz         +1.466 / +0.077 ns              +1.601 / +0.212 ns
hold, fast                               +0.064 ns                       +0.055 ns
workload power, typical, 120 / 144 MHz   24.84 / 29.78 mW                24.47 / 29.34 mW
static drop, worse rail, 120 / 144 MHz   0.042% / 0.050%                 0.044% / 0.053%
=======================================  ==============================  ==============================

A chip floorplan made for the landscape block cannot take the derivative
in its place, since the outline, the keep-out's place, the pin
coordinates and the straps all differ.

Estimates
---------

The SRAMs are the kit's, and several figures rest on their abstract or on
models that the kit gives only in part. These figures are estimates:

- The power and the static drop. Both are computed at the typical corner
  only, with the memories' power from their Liberty models, and the drop
  inside a memory is not modelled.
- DRC and LVS inside the memories, which both decks take as black boxes
  and compare at their pins.
- The fast corner's memory timing, which the kit gives at -55 C, against
  -40 C for the cells.

Checks of the timing models
---------------------------

``make check-liberty`` compares each corner's Liberty model of each mode
with the layout it was written from. The timer loads the final database
with that corner's libraries and SPEF and the mode's model constraints
(the functional or the shift constraints, without driving cells), and
every port is compared on both edges: setup and hold at the inputs, the
latest and the earliest clock-to-output at the outputs. The tables are read
at the timer's conditions: no transition at the inputs and clock pins,
since the model's constraints drive no port, and the whole capacitance of
the port's net at the outputs, since the load axis starts at the block's
own wire to the pin. The views folder and the database can be named
(``LIBERTY_CHECK_VIEWS``, ``LIBERTY_CHECK_DATABASE``);
``check-liberty-eco``, ``check-liberty-eco2`` and
``check-liberty-portrait`` run it on the other three folders. The ports
are compared in these interfaces, each of which must pass:

=====  ==================  ================================  ===============================
mode   interface           ports                             figures
=====  ==================  ================================  ===============================
func   sample inputs       ``s_axis_tdata``,                 setup, hold
                           ``s_axis_tvalid``
func   sample ready        ``s_axis_tready``                 latest, earliest
func   slot strobe         ``slot_strobe``                   setup, hold
func   message outputs     ``m_axis_tdata``, ``_tvalid``,    latest, earliest
                           ``_tlast``
func   message ready       ``m_axis_tready``                 setup, hold
func   APB inputs          ``apb_paddr`` to ``apb_pwdata``   setup, hold
func   APB outputs         ``apb_prdata``, ``apb_pready``,   latest, earliest
                           ``apb_pslverr``
func   interrupt           ``irq``                           latest, earliest
func   core and APB reset  ``rst_n``, ``presetn``            setup
func   scan inputs         ``scan_in``                       none on either side
func   scan outputs        ``scan_out``                      constant 0 on both sides
shift  scan inputs         ``scan_in``                       setup, hold
shift  scan outputs        ``scan_out``                      latest, earliest
shift  core and APB reset  ``rst_n``, ``presetn``            setup
shift  functional inputs   every functional input            setup
shift  functional outputs  every functional output           latest
=====  ==================  ================================  ===============================

The two resets count as one interface each. ``scan_en`` and ``test_mode``
are held by the constraints and not compared, and neither are the clock
tree arcs.

The models leave some things to the chip's timer, so the check leaves them
out of the layout's figures too:

- Setup arcs include the derates but not the clock uncertainty. The
  layout's setup is taken as the data path from the port, plus the library
  check, less the early clock arrival at the register. For the falling
  edge of ``s_axis_tdata[0]`` at the slow corner both sides give
  -0.412 ns, where the timer's path with its 0.25 ns of uncertainty asks
  -0.162 ns.
- Hold arcs also include the derates but not the clock uncertainty. The
  layout's hold is taken as the late clock arrival at the register, plus
  the library check, less the early data path from the port, so that a
  positive hold keeps the data after the edge. For ``s_axis_tdata[201]``
  at the fast corner both sides give 0.471 ns, to which the chip's timer
  adds its 0.05 ns of hold uncertainty.
- Clock-to-output arcs carry no derate, so the outputs are timed with the
  early and late derates at 1.0. The chip's timer must apply its own
  derates to the block's arcs.
- The functional outputs in shift and the resets in both modes are bounded
  inside the block by a delay that ignores clock latency. The models give
  the resets setup arcs to their clocks, which are compared with the
  recovery path less the early clock arrival at the register, and the
  functional outputs clock-to-output arcs from the clock pin, which are
  compared with the path plus the launch latency at the register's clock
  pin. The resets and these outputs have no hold check on either side.

Each output arc comes with two tables. The one in the group with an
``sdf_cond`` is the early one, and it is nowhere larger than the other, so
the check reads the smaller table for the earliest clock-to-output, as a
timer does, and the larger for the latest.

In the release 1.6 run every model of the four folders passed, 12
functional and 6 shift interfaces at each corner. The largest difference,
model less layout, is on the rising edge of ``apb_paddr[10]`` in every
folder, mode and corner, where the address decode's setup differs by a few
picoseconds (ps):

==========  ======  ======  ======
folder      slow    typ     fast
==========  ======  ======  ======
base        +7.7    +7.6    +5.8
ECO         +7.6    +7.6    +5.8
ECO2        +7.6    +7.6    +5.8
portrait    +6.1    +6.2    +4.8
==========  ======  ======  ======

The shift models give these figures as the functional ones do, since the
APB inputs' paths are the same in both modes. Hold arcs agree with the
layout to the 0.1 ps of the figures, because the model and the check take
the same paths and checks. The earliest clock-to-output is at most 4.3 ps
early and the latest at most 5.0 ps late, the linear interpolation along
the load axis, which is on the safe side for the chip's checks. The same models serve both grades, since no arc
depends on the period.

The tolerance is 15 ps, which leaves room over 7.7 ps for a change of the
APB decode and still catches a model written from the wrong extraction.
``make check-liberty-bad`` requires the check to fail on five bad models of
the base layout and on a model file that is missing. The last three are
the fast functional model or copies of it made by the target itself
(release 1.6 run):

===============================  ==============================  ==================
bad model                        largest difference in           interfaces failed
                                 each failing interface
===============================  ==============================  ==================
fast model at the slow corner    0.08 to 2.54 ns                 10 of 12
slow model from the nominal      0.03 to 0.21 ns                 8 of 12
SPEF (capacitance 12% low)
fast model without its hold      no hold arc                     4 of 12
arcs
fast model with every hold       0.050 ns                        4 of 12
arc 50 ps later
fast functional model taken      no arc at the scan ports;       5 of 6
for the shift model              resets 1.2 to 1.4 ns early;
                                 hold arcs at functional inputs
===============================  ==============================  ==================
