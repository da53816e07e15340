Outline at 53% utilization
==========================

The frozen RTL placed at 52.3% on the 2,490 x 1,660 um outline, below the
specification's 53%, and the limits now hold the die to at most
4,058,000 um2. The outline was derived again from the placed cells
(specification, section Outline) and set to 2,466 x 1,644 um. Nothing else
in the floorplan script changed: the memories are placed by the same rules
from the west edge and the Metal5 straps, so only the east memories moved,
24 um west with the east core edge.

Placement and global route (outline-1)
--------------------------------------

We judged the new outline at placement and global route before routing,
against the old outline run through the same flow (the RTL as frozen and
the flow of commit ``d5b06fa``, with ``DIE_WIDTH=2490`` on the command line
for the old outline).

=================================  ====================  ====================
figure                             2,490 x 1,660 um      2,466 x 1,644 um
=================================  ====================  ====================
die area                           4,133,400 um2         4,054,104 um2
utilization (``check-floorplan``)  52.31%                53.16%
placed cell area                   1,083,162 um2         1,073,727 um2
setup slack at placement (slow)    +0.886 ns             +0.994 ns
global-route edges over adjusted   713 (853 tracks)      359 (607 tracks)
capacity, after repair
edges over full capacity           0                     0
setup slack after route repair     +1.049 ns             +1.068 ns
router violations                  0                     0
=================================  ====================  ====================

The smaller die needed 9,400 um2 fewer repair buffers, because the nets
are shorter. The global router's congestion report puts most of the
remaining pressure at x = 800 to 1,100 um, y = 300 to 400 um, where
channel A opens east past slot buffer 1 and window 1's west end, on the
nets of the CRC's information bits and the canceller's write data. Every
edge there still had free tracks. The worst paths at placement are the
slot buffers' read paths, as before::

   0.990  u_slot_buffer_0.u_macro  ->  u_slot_buffer_0.rdata[18]$_DFF_P_  [clk]
   0.990  u_slot_buffer_2.u_macro  ->  u_slot_buffer_2.rdata[19]$_DFF_P_  [clk]

The router passed the layout with 0 violations but set aside 20 Metal5
spacing markers between the supply straps and the keep-out's blockage,
which it does not count::

   violation type: Metal Spacing
           srcs: net:VSS obstruction:
           bbox = (1849.2800, 1120.4600) - (1849.5000, 1122.6600) on Layer Metal5

The grid generator ended each 2.2 um strap 0.22 um from the blockage,
which is the narrow-metal spacing, and on the old outline the same rule
had left 0.24 um by chance. The grid stage now adds a 0.5 um strip of
Metal5 blockage west of the keep-out while the grid is made, and the
straps end 0.74 um from it. The router then set aside no marker.

First whole run on the new outline (signoff-4)
----------------------------------------------

A whole run of ``signoff/asmrx.toml`` on this layout (commit ``d5b06fa``'s
flow, before the route-stage repair) failed two groups::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst remap14341/B 2.515 ns (at most 2.507), _064184_/Y 2.511 ns (at most 2.507)
   FAIL  record       16 of 18 items passed
         fail core_area_um2: 3.9566e+06, recorded as 4.0421e+06 (within 8.08e+04)
         fail excepted_endpoints: 4592, recorded as 4594 (within 0.02)

The slew miss is one two-pin net from an ``a22oi_1`` in channel A at
y = 321 um to a ``nand2_2`` in channel B at y = 741 um. Its route runs
across slot buffers 1 and 2, whose Metal1 to Metal4 are blocked, so it is
far longer than placement repair estimated. The route stage now repairs
slew and capacitance again on the global routes, with 15% of each limit in
hand for the slow extraction's extra 12% of capacitance. It inserted 354
buffers and resized 50 cells, and the router again left 0 violations.
``signoff run --only electrical,slack,clocks`` then passed all three
groups, with setup +1.056 ns and hold +0.029 ns.

The record misses follow from the new outline. The base and ECO figures
were renewed with ``--record`` in partial runs (size, placement,
exceptions, constrained, routing, slack, and frozen for the ECO), and
committed in ``82c00bc``.

=====================  =============  =============  =============
figure                 signoff-3      signoff-4      after the fix
                       (2,490 um)     (2,466 um)
=====================  =============  =============  =============
setup slack, func      +1.176 ns      +1.070 ns      +1.056 ns
hold slack, func       +0.050 ns      +0.030 ns      +0.029 ns
slew misses            0              2              0
cell area (sign-off)   1,128,136 um2  1,125,300 um2  1,128,030 um2
wire length            3,689,470 um   3,684,400 um   3,687,840 um
DRC, LVS, antenna, IR  pass           pass           not rerun here
=====================  =============  =============  =============

Not run on this layout outside the release run: the kit's extra DRC
rules, which stay left out as in every whole run.
