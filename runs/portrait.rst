Portrait derivative
===================

Release 1.5 lays the flight revision out a second time, on a portrait die
of 1,616 x 2,424 um with its long side north-south. The netlist is the
flight netlist, the base synthesis with both netlist patches
(``build/eco2/layout/eco2_synth.v``, sha256 ``563b192a18801fca...``,
equal to release 1.4's). The floorplan and the pins have scripts of their
own (``portrait/floorplan.tcl``, ``portrait/pins.tcl``), and every other
stage runs the landscape layout's script from ``flow/`` on
``build/portrait``. ``make portrait-final`` takes about 1 min 50 s from
floorplan to GDS on 4 threads.

The chip's process and temperature monitor cannot turn with the block, so
the keep-out keeps its released footprint of 604.5 x 537.335 um in the
north-east corner, at x >= 1,011.5 um and y >= 1,886.665 um. The core is
10.08 to 1,605.60 um by 11.34 to 2,411.64 um, the landscape layout's
margins and rows.

Floorplan
---------

The memories follow the data flow as in the landscape layout (ASMRX
specification, section Physical design), with the slot column along the
west edge, where the samples enter, and the decoder's memories along the
south edge.

======================  ======  =====================  ===========
instance                orient  lower-left (um)        faces
======================  ======  =====================  ===========
``u_state_metric_0``    MX      99.8, 34.0             channel C
``u_state_metric_1``    R0      99.8, 294.8            channel C
``u_slot_buffer_0``     MX      99.8, 381.8            channel A
``u_slot_buffer_1``     R0      99.8, 718.2            channel A
``u_slot_buffer_2``     MX      99.8, 914.8            channel B
``u_slot_buffer_3``     R0      99.8, 1,247.4          channel B
``u_extrinsic``         MX      1,185.6, 15.1          channel C
``u_llr_buffer_0``      MX      1,189.0, 404.5         LLR channel
``u_llr_buffer_1``      R0      1,189.0, 665.3         LLR channel
======================  ======  =====================  ===========

* The west column holds the slot buffers as two facing pairs, around
  channel A (145.1 um between pin edges) and channel B (141.3 um). Slot
  buffers 1 and 2 stand back to back. The sample pins lie on the west edge
  beside the column (y 484 to 1,434 um), and the 90 um strip between the
  west core edge and the column carries their routes to the channels' west
  ends.
* Window 1 stands back to back under slot buffer 0. Window 0 and the
  extrinsic memory sit on the south core edge, and channel C (196.5 um
  between the windows) holds the SISO cluster's logic.
* The LLR pair is flush with the east core edge above the extrinsic
  memory and faces the LLR channel (142.0 um), which opens west.
* The message output has the 301 um gap between window 0 (east end
  884.3 um) and the extrinsic memory (west end 1,185.6 um), with its pins
  on the south edge at x 1,037.8 to 1,182.7 um. A placement region
  (``message_output``, x 888.3 to 1,181.6 um, y 11.34 to 152.09 um, the
  extrinsic memory's top edge) holds its 195 cells in the gap, so its
  output registers (``u_message_out.m_axis_tdata[*]``) stand at y 42 to
  129 um, where the landscape base keeps them 117 to 215 um from the south
  edge.
* The APB registers and the control logic sit in the north under their
  pins: APB, ``pclk``, ``presetn`` and ``irq`` at x 60 to 700 um, then
  ``clk``, ``rst_n``, ``slot_strobe`` and scan at x 720 to 991.5 um, west
  of the keep-out.

A strip under 60 um between a memory and the south core edge, or between
two stacked memories, gets a placement blockage and no rows, because cells
there could leave only at the memories' ends. The layout has four: under
window 0 (22.7 um), under the extrinsic memory (3.8 um), between window 1
and slot buffer 0 (22.6 um) and between slot buffers 1 and 2 (5.2 um).
``make portrait-check-floorplan`` on the final placement::

   PASS  utilization: 52.89% (cells 1002732 um2, memories 857885 um2, core less keep-out 3517839 um2), target 53%
   PASS  keepout.footprint: 604.5 x 537.335 um from (1011.500, 1886.665) um, blockages at the corner: 604.500 x 537.335 um
   PASS  trapped.rows: 0 rows in the 4 strips under 60 um (u_slot_buffer_1 to u_slot_buffer_2, under u_extrinsic, under u_state_metric_0, u_state_metric_1 to u_slot_buffer_0)
   PASS  trapped.cells: 0 cells in the same strips
   31 passed, 0 failed

.. figure:: portrait_place.png
   :width: 60%

   Placement of portrait-5 (``build/portrait/3_3_place.def``): cells in
   blue, memories in green, the keep-out in grey, pins in red.

The three pictures in this record are drawn from the placed DEFs by
``flow/layout_picture.py``.

Attempts
--------

============  ===============  =============================  ==========================================
run           outline (um)     netlist                        result
============  ===============  =============================  ==========================================
portrait-1    1,612 x 2,418    ``eco2_synth.v`` of the        53.22% at placement, routed with 0
                               development build              violations and 8 uncounted TopMetal1
                                                              markers; gave the outline
portrait-2    1,616 x 2,424    rebuilt, with a false ID read  proof against ECO2's routed netlist
                                                              NOT-EQUIVALENT; not signed off
portrait-3    1,616 x 2,424    release 1.4's flight netlist   signed off at 120 and 144 MHz, with the
                                                              message output 850 um from its pins
portrait-4    1,616 x 2,424    release 1.4's flight netlist   message output region up to y 250 um;
                                                              signed off, setup +0.061 ns at 144 MHz,
                                                              hold +0.021 ns
portrait-5    1,616 x 2,424    release 1.4's flight netlist   message output region in the gap alone;
                                                              signed off, the final layout
============  ===============  =============================  ==========================================

Trial outline (portrait-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial outline is the landscape die turned on its side, 1,612 x
2,418 um. The memories stood at their final places, the east ones
3.84 um further west with the core edge. Its logs, reports and DEFs are
kept in ``/var/cache/asmrx-build/portrait_1612``. At
placement the worst paths were the slot buffers' reads, as on the
landscape base before the read skew::

   Startpoint: u_slot_buffer_1.u_macro
   Endpoint: u_slot_buffer_1.rdata[14]$_DFFE_PP_
      6.75 ^ u_slot_buffer_1.u_macro/A_DOUT[14] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      6.36   data required time
     -0.39   slack (VIOLATED)

The outline was derived from this placement:

* Placed cells 1,003,553 um2 plus 857,888 um2 of memories, over 0.53,
  need 3,512,153 um2 of core less keep-out.
* At 1:1.5, with the landscape core margins (10.08 um east and west,
  11.34 um south, whole rows of 3.78 um) and the released keep-out
  footprint, that is a die about 1,615.2 um wide.
* We take 1,616 x 2,424 um (3,917,184 um2, under the locked
  4,058,000 um2), the nearest whole-micron width with a whole-micron
  height. The trial's cells give 53.22% at 1,612 um, 53.06% at 1,614 um
  and 52.91% at 1,616 um.

.. figure:: portrait_trial_place.png
   :width: 60%

   Placement of portrait-1
   (``/var/cache/asmrx-build/portrait_1612/3_3_place.def``).

The trial routed with +0.276 ns of setup and +0.068 ns of hold (flow's
extraction) and 0 router violations, but the router set aside 8 markers
that it does not count, and it routed nearly a quarter of the wire off
the tracks::

   [WARNING GRT-9013] The tracks can't carry the wires: upper layers are routed off them, at the least pitch that their rules allow or in step with the straps. global_route -keep_to_tracks forbids this.
   [WARNING DRT-9916] 8 violation(s) among cells, or of supplies at pads, fill and blockages, are not counted (first: Metal Spacing on TopMetal1); check_drc lists them.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9921] 23.0 % of the wire lies off the tracks of the design.

On this outline the markers come from the power grid at the keep-out. None
of the three warnings appears on the final outline, whose route log has no
DRT-9916 line and 0.0% of the wire off the tracks.

Wrong flight netlist (portrait-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first layout on the final outline started from a flight netlist that
the development build had rebuilt, and it differed from release 1.4's.
ECO2's net search (``eco2/layout/find_nets.py``) had picked a false ID
read net. The search assigned the leaves' random values in Python's set
order, and in one run of five a net gated by a compare of a random
register with a constant matched on all 32,768 patterns. The proof of
that netlist against ECO2's routed netlist ended NOT-EQUIVALENT at
``u_apb_regs.apb_prdata[9]``, the ID version bit.

The search now takes the leaves in sorted order and drops nets that also
depend on a leaf the query leaves random (commit ``2253433``). It gives
release 1.4's nets for both netlists over several seeds, and the layout
was built again from the restored netlist. Nothing of portrait-2 was
signed off.

Message output left free (portrait-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first layout of the flight netlist on the final outline placed at
52.91%, and its worst paths were again the slot buffers' reads, which the
clock tree stage skews::

   Startpoint: u_slot_buffer_0.u_macro
   Endpoint: u_slot_buffer_0.rdata[49]$_DFFE_PP_
      6.76 ^ u_slot_buffer_0.u_macro/A_DOUT[49] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      6.36   data required time
     -0.40   slack (VIOLATED)

After routing, the worst path was in the demodulator, with the slot
buffer 0 reads next::

   Startpoint: u_demod.accumulated[0]$_DFFE_PP_
   Endpoint: u_demod.sum_second[26]$_DFFE_PP_
      8.27   data arrival time
      8.48   data required time
      0.21   slack (MET)

The route log gave::

   [INFO GRT-9010] 1178 gcell edges exceed the adjusted capacity by 1974 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9921] 0.0 % of the wire lies off the tracks of the design.
   worst slack max 0.214
   worst slack min 0.076

Both grades passed sign-off but for a stale design description (section
Sign-off). Its placement, however, showed the message output
(``u_message_out``, 195 cells) at x 1,050 to 1,395 um and y 843 to
1,100 um, about 850 um north of its pins on the south edge (x 1,038 to
1,183 um), towards the engine. Nothing held it near the pins. Its 155-bit
message register is loaded from the turbo decoder's info bits and the
slot, stream, offset and amplitude, while only its 35 ports pull south, so
the placer drew it to the logic that feeds it.

.. figure:: portrait_free_place.png
   :width: 60%

   Placement of portrait-3, with the message output left free (drawn
   from its ``build/portrait/3_3_place.def`` before portrait-4).

The two layouts that followed hold every ``u_message_out.*`` cell in an
inclusive placement region (``message_output``), which
``portrait/pins.tcl`` makes after the scan swap, because the swap
recreates every flop and would drop them from a region made with the
floorplan. The region spans x 888.3 to 1,181.6 um, 4 um clear of
window 0's east edge and of the extrinsic memory's west edge, from the
core's south edge up.

Region up to 250 um (portrait-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Portrait-4's region rose to y 250 um, and the message cells were placed at
x 910 to 1,164 um and y 83 to 246 um. The flow gave +0.199 ns of setup
after the clock tree and +0.199 ns after routing, hold +0.048 ns, 949
congestion entries and 0 router violations. Both whole sign-off runs
passed, but with less margin than portrait-3:

* 144 MHz setup fell to +0.061 ns, on the backward recursion
  (``u_turbo_control.u_siso.acs_first`` to
  ``u_acs_backward.metric[32]``), and 120 MHz setup to +1.450 ns.
* Hold fell to +0.0209 ns at the fast corner, from the recursion's store
  step into window 1's address (``u_turbo_control.u_siso.store_step[5]``
  to ``u_state_metric_1.u_macro/A_ADDR[5]``).

Above the extrinsic memory's top edge (152.09 um) the region reached into
the east mouth of channel C, where the backward recursion stands, and
displaced it. Its DEF and picture were not kept.

Region in the gap (portrait-5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Portrait-5 ends the region at the extrinsic memory's top edge, so it
covers the gap alone: x 888.3 to 1,181.6 um, y 11.34 to 152.09 um (commit
``221f922``). The message cells stand at x 901 to 1,164 um and y 38 to
147 um, and its output registers 42 to 129 um above their pins. It places
at 52.89%, with the slot buffers' reads again the worst paths::

   Startpoint: u_slot_buffer_3.u_macro
   Endpoint: u_slot_buffer_3.rdata[62]$_DFFE_PP_
      6.76 ^ u_slot_buffer_3.u_macro/A_DOUT[62] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      6.36   data required time
     -0.40   slack (VIOLATED)

After routing, slot buffer 1's reads lead::

   Startpoint: u_slot_buffer_1.u_macro
   Endpoint: u_slot_buffer_1.rdata[12]$_DFFE_PP_
      9.07   data arrival time
      9.31   data required time
      0.24   slack (MET)

The route log gives::

   [INFO GRT-9010] 1209 gcell edges exceed the adjusted capacity by 2145 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9921] 0.0 % of the wire lies off the tracks of the design.
   worst slack max 0.238
   worst slack min 0.067

Timing and congestion by stage
------------------------------

The landscape base is the development build's base layout in
``build/flow``. Its placement, rebuilt on 2026-12-25, is byte for byte
the database that its clock tree was built from. Timing is the flow's own
at 144 MHz, setup at the slow corner with ideal clocks at placement, and
hold at the fast corner. Portrait-4's column has only the figures noted
from its run and its sign-off reports (wire and vias).

=========================================  ===============  ===============  ===============  =============  ===============
figure                                     landscape base   portrait-1       portrait-3       portrait-4     portrait-5
=========================================  ===============  ===============  ===============  =============  ===============
die (um)                                   2,418 x 1,612    1,612 x 2,418    1,616 x 2,424    1,616 x 2,424  1,616 x 2,424
core less keep-out (um2)                   3,494,917        3,497,431        3,517,839        3,517,839      3,517,839
placed cell area (um2)                     1,000,868        1,003,556        1,003,236        not recorded   1,002,732
utilization at placement                   53.18%           53.22%           52.91%           not recorded   52.89%
setup WNS / TNS at placement (ns)          -0.395 / -100.1  -0.394 / -99.8   -0.398 / -102.0  not recorded   -0.395 / -99.9
setup WNS after the clock tree (ns)        +0.252           +0.200           +0.164           +0.199         +0.257
reads short of the margin after the skew   none             slot buffer 1,   slot buffer 0,   not recorded   slot buffer 1,
                                                            0.016 ns         0.119 ns                        0.013 ns
edges over adjusted capacity after repair  821 (1,153       1,319 (1,625     1,178 (1,974     not recorded   1,209 (2,145
                                           tracks)          tracks)          tracks)                         tracks)
setup WNS after routing (ns)               +0.140           +0.276           +0.214           +0.199         +0.238
hold after routing (ns)                    +0.077           +0.068           +0.076           +0.048         +0.067
router violations                          0                0, 8 set aside   0                0              0
wire off the tracks                        0.0%             23.0%            0.0%             not recorded   0.0%
wire length (um)                           3,328,815        3,344,423        3,346,527        3,399,323      3,394,581
vias                                       436,426          432,389          436,905          438,384        438,381
=========================================  ===============  ===============  ===============  =============  ===============

The placed cell area is the legalizer's, and utilization counts cells and
memories over the core less the keep-out. The congestion reports
(``congestion.rpt`` of each run, written after the route stage's repair)
list each gcell where usage exceeds the adjusted capacity. A short script
summed them and binned them by 100 um. Its totals equal the route logs'
track counts.

==========================================  ==============  ==================  ==============  ============  ==============
congestion report                           landscape base  portrait-1          portrait-3      portrait-4    portrait-5
==========================================  ==============  ==================  ==============  ============  ==============
entries (vertical / horizontal)             628 (618 / 10)  1,136 (1,066 / 70)  860 (852 / 8)   949           886 (873 / 13)
tracks over the adjusted capacity           1,153           1,625               1,974           not recorded  2,145
most on one entry                           5               6                   7               not recorded  7
share west of the slot column (x < 100 um)  91%             60%                 97%             not recorded  92%
==========================================  ==============  ==================  ==============  ============  ==============

=====  ===========================  ===========================  ===========================  ===========================
rank   landscape base (tracks)      portrait-1 (tracks)          portrait-3 (tracks)          portrait-5 (tracks)
=====  ===========================  ===========================  ===========================  ===========================
1      x 0-100, y 900-1,000: 308    x 0-100, y 1,000-1,100: 203  x 0-100, y 700-800: 464      x 0-100, y 1,300-1,400: 513
2      x 0-100, y 300-400: 230      x 0-100, y 700-800: 196      x 0-100, y 1,300-1,400: 440  x 0-100, y 700-800: 395
3      x 0-100, y 700-800: 165      x 0-100, y 1,300-1,400: 196  x 0-100, y 1,000-1,100: 351  x 0-100, y 1,000-1,100: 330
4      x 0-100, y 1,000-1,100: 120  x 0-100, y 1,200-1,300: 115  x 0-100, y 1,200-1,300: 240  x 0-100, y 1,200-1,300: 329
=====  ===========================  ===========================  ===========================  ===========================

In every layout most of the pressure is vertical and sits in the strip
between the west core edge and the slot column, beside slot buffers 1 to
3 and the sample pins. Among its named nets the sample writers'
(``g_writer[*]``) and clock nets lead. The trial had a second hot column
at the die's east edge beside the LLR buffers (38 entries, 162 tracks, at
most 6 on one entry at y 666 to 702 um), which portrait-3 kept only beside
LLR buffer 1 (17 entries, 34 tracks) and portrait-5 does not have.

* In portrait-3 the eight horizontal entries lay at the west ends of
  channels A and B (x 93 to 104 um, up to 3 tracks), and one in channel C
  at (853, 277).
* In portrait-5 seven of the thirteen horizontal entries lie at the west
  ends of channels A and B and just above slot buffer 3 (x 94 to 108 um,
  up to 2 tracks), five in channel C under window 1's east end (x 842 to
  886 um, y 245 to 295 um, 1 track each), and one at the extrinsic
  memory's north-west corner (1,184, 155).
* Portrait-5 has a new hot row along the top of the message region: 69
  entries with 148 tracks at x 986 to 1,188 um and y 130 to 166 um, where
  the decoder's info bits (``u_turbo_control.u_crc_check.info_bits[*]``)
  and the message register's nets (``u_message_out.message[*]``) cross
  the region's edge. Its worst entry, 7 tracks at (1,184, 148), is also
  the layout's worst.

Portrait-5 has more excess than portrait-3, and 92% of it lies in the
west strip. Every edge still had free tracks, and the router ended with 0
violations.

Read skew at the clock tree
---------------------------

The clock tree stage first moves each memory's clock lead, and then skews
the reads that are short of +0.25 ns at the slow corner with the 144 MHz
constraints (``runs/grade_144.rst``, section Attempts). On portrait-5 the
lead moved every memory 0.106 to 0.201 ns earlier, and the four slot
buffers needed the skew, as on the landscape layout
(``build/portrait/4_cts.log``)::

   read skew: u_slot_buffer_0.u_macro/A, lead moved 1, 3 delay stages; before: lag 0.295, read -0.205, launch 1.944, input 0.824 ns; after: lag 0.965, read 0.405, launch 1.347, input 0.762 ns
   read skew: u_slot_buffer_1.u_macro/A, lead moved 0, 3 delay stages; before: lag 0.199, read -0.301, launch 2.020, input 0.566 ns; after: lag 0.793, read 0.237, launch 1.425, input 0.566 ns
   read skew: u_slot_buffer_1.u_macro/A still short by 0.013 ns
   read skew: u_slot_buffer_2.u_macro/A, lead moved 0, 3 delay stages; before: lag 0.338, read -0.132, launch 2.508, input 0.575 ns; after: lag 0.936, read 0.409, launch 1.910, input 0.575 ns
   read skew: u_slot_buffer_3.u_macro/A, lead moved 1, 1 delay stages; before: lag 0.353, read -0.107, launch 2.517, input 1.417 ns; after: lag 0.745, read 0.266, launch 2.312, input 1.248 ns
   read skew: 4 memory ports skewed

The LLR buffers and the windows needed none (read +0.974 to +1.238 ns).
Slot buffer 1 took three delay stages without more lead and stayed
0.013 ns short of the margin on the stage's estimates. On portrait-3 slot
buffer 0 stayed 0.119 ns short, and on the landscape base all four reads
met it.

The extrinsic memory is not in the list, because the stage takes as a
bank the flops whose D pin a data output drives directly, and at the skew
all nine of its read-data flops took their data through repair buffers
(the landscape base keeps four such flops). The stage's later repair
removed the buffer in front of ``u_turbo_control.u_extrinsic.rdata[8]``,
so on the final layout that one flop is a bank of its own.

After routing, the grade timing on the 144 MHz sign-off parasitics
(``make portrait-grade-timing``, slow corner,
``build/grade/portrait_func_144_slow.txt``) gives:

===================  =========  =========  ==========  ==========  ===========
memory               lag (ns)   read (ns)  read at     launch at   lead moved,
                     at the     at the     sign-off    sign-off    delay
                     tree       tree       (ns)        (ns)        stages
===================  =========  =========  ==========  ==========  ===========
``u_slot_buffer_0``  0.965      +0.405     +0.381      +1.134      1, 3
``u_slot_buffer_1``  0.793      +0.237     +0.212      +1.225      0, 3
``u_slot_buffer_2``  0.936      +0.409     +0.476      +1.999      0, 3
``u_slot_buffer_3``  0.745      +0.266     +0.293      +2.372      1, 1
===================  =========  =========  ==========  ==========  ===========

Slot buffer 1's read is the block's worst setup path at sign-off at both
grades (``u_slot_buffer_1.u_macro/A_DOUT[12]`` to ``rdata[12]``, +0.212 ns
at 144 MHz). On portrait-3 it was slot buffer 0's (+0.178 ns). The other
banks read with +0.976 to +1.272 ns at sign-off, the extrinsic memory's
single flop with +1.272 ns.

Scan-data hold into the delayed banks
-------------------------------------

The hold repair after the skew budgets buffers on the delayed banks'
scan-data nets (Design review, section Release 1.5 review, R25).
``make portrait-grade-timing`` on the 144 MHz sign-off parasitics, fast
corner (``build/grade/portrait_func_144_fast.txt`` and
``portrait_shift_144_fast.txt``), with portrait-3 and the landscape base
of release 1.3 (``runs/grade_144.rst``, section Memory reads after
closure) beside it:

=====================  =========  ==============  ==============  ==============  ==============
bank                   lag (ns)   scan-data hold  scan-data hold  portrait-3      landscape base
                                  func (ns)       shift (ns)      (ns)            (ns)
=====================  =========  ==============  ==============  ==============  ==============
``u_slot_buffer_0``    0.411      +0.144          +0.144          +0.111          +0.092
``u_slot_buffer_1``    0.347      +0.156          +0.156          +0.125          +0.112
``u_slot_buffer_2``    0.417      +0.142          +0.142          +0.183          +0.085
``u_slot_buffer_3``    0.325      +0.111          +0.111          +0.109          +0.069
``u_llr_buffer_0``     0.171      +0.152          +0.152          +0.171          +0.099
``u_llr_buffer_1``     0.171      +0.122          +0.122          +0.180          +0.099
``u_extrinsic``        0.147      +0.111          +0.111          no bank         +0.064
``u_state_metric_0``   0.091      +0.121          +0.121          +0.140          +0.132
``u_state_metric_1``   0.094      +0.120          +0.120          +0.077          +0.127
=====================  =========  ==============  ==============  ==============  ==============

Func and shift give the same figures, +0.111 to +0.156 ns over all banks,
and no endpoint is below 0 in either mode. The extrinsic memory's bank is
its one flop ``rdata[8]``.

Sign-off
--------

We ran ``signoff/asmrx_portrait.toml`` (run ``asmrx_portrait``, 120 MHz)
and ``signoff/asmrx_portrait_144.toml`` (run ``asmrx_portrait_144``) whole
on the final DEF and GDS of portrait-5, with ``--record``, side by side at
4 threads each (about 28 min). Both ended SIGNOFF PASS, with 29 groups
passed and ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record``
not applicable. Portrait-4's whole runs had passed the same way.

Portrait-3's whole runs had passed every group except ``design``, which
found ``build/eco2/tree/tests/eco2/cases/*.hex`` missing. The design
description of ECO2's patched tree still named ECO2's cases at their old
place, which commit ``6947785`` moved to ``tests/cases``, and it was being
renewed at the time. A rerun of ``--only lock,design`` on the renewed
description (``build/signoff/portrait_design_check``) passed lock and all
14 design items.

==========================  ====================  ====================  ====================  ======================
figure (120 / 144 MHz)      portrait-3            portrait-4            portrait-5            ECO2, landscape
                                                                                              (release 1.4)
==========================  ====================  ====================  ====================  ======================
setup, func, slow           +1.567 / +0.178 ns    +1.450 / +0.061 ns    +1.601 / +0.212 ns    +1.466 / +0.077 ns
setup, shift, slow          +3.322 / +1.933 ns    +3.428 / +2.039 ns    +3.042 / +1.653 ns    +2.638 / +1.249 ns
hold, func / shift, fast    +0.0716 / +0.0716 ns  +0.0209 / +0.0662 ns  +0.0555 / +0.0736 ns  +0.064 / +0.0876 ns
power                       24.84 / 29.78 mW      24.83 / 29.77 mW      24.47 / 29.34 mW      24.84 / 29.78 mW
IR drop, worse rail         0.059% / 0.071%       0.097% / 0.116%       0.044% / 0.053%       0.042% / 0.050%
mutants, all / control      29 of 30 / 18 of 20   29 of 30 / 18 of 20   29 of 30 / 18 of 20   29 of 30 / 18 of 20
==========================  ====================  ====================  ====================  ======================

The figures that do not depend on the grade, from both runs:

=======================================  ===================================  ===================================
figure                                   portrait-3                           portrait-5
=======================================  ===================================  ===================================
die                                      3,917,184 um2 (1,616 x 2,424 um)     the same
synthesized cells                        43,960                               43,960
placed cells                             57,613, 1,088,800 um2                57,027, 1,084,699 um2
wire                                     3,346,527 um, 436,905 vias           3,394,581 um, 438,381 vias
clock latency (slow), skew, port skew    2.230, 0.847, 0.101 ns               2.491, 0.811, 0.249 ns
routing, DRC (590 rules), LVS, antenna   0 violations, 0 markers, clean,      0 violations, 0 markers, clean,
                                         0 nets                               0 nets
equivalence to the flight netlist        9,485 of 9,485 registers             9,485 of 9,485 registers
=======================================  ===================================  ===================================

Hold is the same at both grades. On portrait-5 the functional figure is
a slot port's write data into slot buffer 3's data input
(``g_port[3].u_slot_port.access_wdata[37]`` to ``A_DIN[37]``), and the
shift figure a scan-data pin of the extrinsic memory's read flop
``rdata[5]``. Portrait-3's was a sample writer's ``write_data`` into its
neighbour's scan input in both modes. The mean clock arrival is 0.26 ns
later on portrait-5 (2.491 against 2.230 ns at the slow corner), and the
port register farthest from the mean, a sample writer's data register
(``g_writer[2].u_sample_writer.beat_data[23]``), is 0.249 ns late, under
the 0.5 ns limit. The ECO2 column comes from the release 1.4 run
(``runs/release_1_4.rst``).

Endpoint classes at 144 MHz
---------------------------

Run once on each layout's 144 MHz sign-off parasitics at the slow corner,
``scripts/grade_timing.tcl`` with ``GRADE_SLACK_MAX=0.6`` counts the
endpoints below +0.6 ns by class (``build/grade/portrait_classes_0p6.txt``
for portrait-5, ``build/grade/eco2_classes_0p6.txt`` for release 1.4's
ECO2 layout on its release sign-off parasitics). No make target runs it
this way.

=================================  ===================  ===================
class                              portrait-5           ECO2, landscape
                                   (count, worst)       (count, worst)
=================================  ===================  ===================
``u_demod.u_carrier_loop``         35, +0.241 ns        43, +0.077 ns
``u_turbo_control.u_siso``         82, +0.289 ns        317, +0.112 ns
``u_demod``, other logic           33, +0.339 ns        48, +0.160 ns
``u_search.g_lane[*]``             31, +0.319 ns        31, +0.339 ns
``u_search``, other logic          6, +0.282 ns         15, +0.238 ns
``u_message_out``                  31, +0.433 ns        34, +0.359 ns
slot buffer reads                  4 x 64, +0.212 to    4 x 64, +0.282 to
                                   +0.476 ns            +0.401 ns
other                              2, +0.452 ns         3, +0.416 ns
total                              476                  747
=================================  ===================  ===================

The carrier loop and the SISO recursions, the tightest logic of the
landscape layout, have 0.16 and 0.18 ns more on portrait-5, and the slot
buffer 1 read is now the worst class.

Neither the portrait layouts nor the landscape one hold the carrier loop
or the recursions in a region or fence. They stand where timing-driven
placement puts them, and only the message output has a region. On the
placed DEFs (``3_3_place.def``), 5 to 95 percentile of the named cells
of the carrier loop and of both recursions (on portrait-5 101 and 192
registers):

=====================================  =====================  =====================
cells                                  portrait-3 (um)        portrait-5 (um)
=====================================  =====================  =====================
``u_demod.u_carrier_loop.*``           x 1,171 to 1,428,      x 1,169 to 1,418,
                                       y 1,210 to 1,554       y 1,217 to 1,580
``u_turbo_control.u_siso.u_acs_*``     x 430 to 1,035,        x 595 to 1,106,
                                       y 193 to 775           y 189 to 714
=====================================  =====================  =====================

On portrait-5 the backward recursion lies in channel C (x 566 to 969 um,
y 169 to 386 um) and the forward one east of the slot column beside the
LLR buffers (x 894 to 1,125 um, y 514 to 727 um).

Release
-------

The kit's extra DRC rules passed on portrait-5's GDS with no marker in 4,734 s at 3 threads (extra DRC rules
record, section Release 1.5), and the release 1.5 run of ``221f922`` in a
clean clone gave SIGNOFF PASS for both of the derivative's configurations
with the release bars, on the same DEF (release 1.5 record).

Failed or not checked
---------------------

* The 8 markers that the router set aside on the trial outline
  (portrait-1, Metal Spacing on TopMetal1) were not fixed in the grid
  stage. The final outline does not produce them, and its DRC passed.
* The false ID read of ECO2's net search made portrait-2 on a flight
  netlist that differed from release 1.4's. The proof caught it, the
  search was fixed, and nothing of that layout was signed off.
* Portrait-3's whole sign-off runs failed ``design`` on the stale design
  description, and only ``lock`` and ``design`` were run again on it.
  Portrait-4's and portrait-5's whole runs passed every group.
* Portrait-4's DEF and picture were not kept. Its figures here are those
  noted from its run and its sign-off reports.
* The proof against the flight netlist, the gate-level runs and the
  Liberty check first ran on portrait-3's netlist and views. They were
  run again on portrait-5's (views rebuilt, Liberty check 3 corners of 10
  interfaces, proof EQUIVALENT, both wrong derivatives NOT-EQUIVALENT,
  scan and reset 361 passed, gain 174 passed, the ECO netlist failing the
  gain test), and the release run repeated them from a clean checkout,
  where all passed.
* Both DRC decks take the SRAMs as black boxes, and metal density is not
  checked, as for the other revisions.
* ``trapped.cells`` is now seen to fail. The spoiled copy of
  ``portrait-check-floorplan-bad`` also moves a buffer into the strip
  between window 1 and slot buffer 0, and the check fails with
  ``trapped.cells: 1 cells in the same strips``.
* No check of the floorplan looks at the message output's region or at
  its cells' distance from their pins (the pins key checks the pins' edge
  and span). On portrait-5 its cells stand in the gap, at x 901 to
  1,164 um and y 38 to 147 um, and its ports pass sign-off with output
  setup +1.082 ns at 144 MHz (slow). The grade timing gives them +0.131 ns
  of output hold at the fast corner.
* Of the extrinsic memory's nine read-data flops, only ``rdata[8]`` takes
  a data output directly, so the grade timing covers that flop alone.
  Sign-off's setup and hold cover the other eight, and the worst shift
  hold of the block (+0.0736 ns) is on the scan-data pin of ``rdata[5]``.
* The trial's log names its netlist file but not the file's hash, so which
  build of the flight netlist portrait-1 placed is not recorded. The trial
  decided the outline alone.
