The 144 MHz grade
=================

Release 1.3 closes each revision's one layout at 144 MHz (6.944 ns) at the
slow corner as well as at 120 MHz. The grade has its own functional
constraints (``constraints/asmrx_func_144.sdc``), equal to the 120 MHz file
but for the period, which also bounds every crossing. Shift mode keeps its
file and takes the crossing bound from the configuration
(``GRADE_PERIOD_NS``). ``signoff/asmrx_144.toml`` and
``signoff/asmrx_eco_144.toml`` sign the same layouts off against the
grade's limits.

Every figure below comes from ``make grade-timing`` (``scripts/grade_timing.tcl``)
on a layout and the parasitics that a sign-off run extracted from it, one
corner a session, unless the line names a sign-off item.

Measurement on release 1.2
--------------------------

We rebuilt release 1.2 (``f854946``, the same DEFs as the release run) and
timed both revisions with the 144 MHz constraints
(``signoff run ... --only slack,electrical,sdc,constrained,clocks``, runs
``measure_144_base`` and ``measure_144_eco``). Setup failed on 302
endpoints of the base (worst -0.237 ns) and 315 of the ECO (-0.354 ns).
Hold, recovery, removal, the ports and the clocks passed.

==============================  ========  =========  ======================================================
class (endpoint unit)           base      ECO        worst path (base)
==============================  ========  =========  ======================================================
slot buffer reads (4 x 64)      -0.237    -0.237     ``u_slot_buffer_1.u_macro/A_DOUT[30]`` to ``rdata[30]``
``u_demod`` derotation          -0.211    -0.223     ``u_carrier_loop.y_q[0]`` to ``u_demod.z_i[21]``
``u_demod.u_carrier_loop``      -0.162    -0.355     ``read_pointer[0]`` to ``y_q[17]`` (ECO: ``symbol[3]`` to ``integrator[14]``)
``u_turbo_control.u_siso``      -0.151    -0.151     backward ACS ``metric[48]`` to ``metric[14]``
``u_search`` CORDIC             -0.146    -0.146     ``angle_step[3]`` to ``cordic_x[20]``
``u_search.g_lane``             -0.072    -0.072     ``tap_out[1]`` to ``result_imag[18]``
endpoints                       302       315
==============================  ========  =========  ======================================================

The slot buffers' read-data registers already trailed the macro clock by
0.25 to 0.36 ns (the 0.3 ns memory clock lead of release 1.0), and still
missed by 0.21 to 0.24 ns. The other memories kept +0.84 to +1.32 ns.

The launch paths from the read-data banks had more room than the plan
assumed: +1.37 to +2.55 ns from the slot buffers' banks, the worst into
``u_demod.entry``. The +0.261 ns into ``u_demod.entry`` starts at the slot
port's ``read_stage2``, not at a read-data register, so it does not move
with the banks' clock. ``u_search.fifo_data`` had +1.039 and
``u_canceller.read_data`` +1.238 ns. The memory inputs had +0.82 to
+1.20 ns at the slot buffers and +0.46 ns at the state-metric memories.
Scan-data hold into the read-data banks was +0.115 to +0.167 ns at the fast
corner in both modes, and the sample inputs had +0.178 ns. The core reset
reached its farthest pin with +0.659 ns of recovery.

The ECO's worst path does not pass through a spare cell. The patch reads
the symbol counter's bits from the loop group of spares, 280 um from the
counter, and the added wire slows ``u_demod.symbol[*]``, which start the
carrier loop's paths.

Attempts
--------

Each attempt was laid out from synthesis with ``make final eco-layout``
(about 3 minutes) and judged with the partial sign-off run above.

==============  ===============================================================  ==============  ==============  ======================================
attempt         change                                                           base setup      ECO setup       result
==============  ===============================================================  ==============  ==============  ======================================
grade-1         repair aimed at 144 MHz; read skew                               +0.129          -0.078          electrical failed: ``rst_n`` without a port buffer; ECO recovery into ``u_demod.second_write``
grade-2         nets between a port and its buffer kept from repair              +0.059          not run         passed
grade-3         core reset as a placed tree                                      +0.261          -0.062          ECO: ``symbol[1]`` to ``phi[11]``, 6 endpoints
grade-4         spares for the symbol compare by the symbol counter               +0.248          +0.204          passed; sample-input hold +0.122 ns
grade-5         hold repair with 0.1 ns more on the sample inputs                +0.112          +0.077          passed; sample-input hold +0.291 ns
==============  ===============================================================  ==============  ==============  ======================================

Hold stayed between +0.055 and +0.078 ns in every attempt, on memory
inputs and scan-data pins at the fast corner.

Read skew (grade-1). The clock tree stage now measures every memory port's
read at the slow corner with the grade's constraints
(``flow/read_skew.tcl``). Where a read is short of +0.25 ns, the memory's
clock leads further by what its inputs give above +0.4 ns (at most
0.3 ns more), and ``sg13g2_dlygate4sd1_1`` stages (about 0.2 ns each at the
slow corner) go between the read-data bank's clock gate and its subtree
until the read meets the margin. The banks and their gates are found from
the macros' data outputs. Only the four slot buffers needed it. The hold
repair that follows budgets the buffers on the delayed banks' scan-data
nets.

Repair at 144 MHz then rebuffered ``rst_n`` and hung the core reset
synchronizer's first flop on the pin (sign-off's ``port_buffers``). The
nets between each port and its one buffer are now kept from repair
(grade-2).

Core reset (grade-3). Repair had left the core reset as a chain of repair
buffers, 16 deep, to 1,054 reset pins. ``flow/reset_tree.tcl`` removes the
260 buffers after placement repair and builds a placed tree: reset pins
grouped by location into groups of at most 8 and at most 100 um, buffers at
the groups' centres, grouped again up to one root behind the test bypass
multiplexer (215, 47, 10, 2 and 1 buffers). The tree's buffers keep their
size, because repair took the upper ones down to ``buf_1`` in a first try.
Recovery went from +0.66 to +2.44 ns at 144 MHz. The ECO, whose new flops
load the reset, keeps +0.87 ns.

ECO trial (grade-1 to grade-4). The ECO was applied to each trial base
before the base was closed (R15). On grade-1 it missed recovery, because
its flops' reset loads slowed the repair chain, and on grade-3 it missed
setup by 0.062 ns on the symbol counter's loads. A spare group of its own
by the symbol counter (``symbol`` in ``flow/spares.tcl``: 6 ``xnor2``,
8 ``and2``, 5 ``or2``, 2 ``nor2`` and 2 ``buf``, all drive 1) now takes the
compare gates, and the ECO passed at 144 MHz with 0 cells added, moved or
resized (78 spares used, 148 nets rewired). All 400 moves and resizes stay
in reserve.

Sample-input hold (grade-5). With the skew and the new tree, the sample
inputs' hold fell to +0.122 ns, under release 1.2's +0.178. Hold repair now
sees the sample inputs 0.1 ns earlier than their budget, and they keep
+0.291 ns.

Memory reads after closure
--------------------------

grade-5 base, slow corner at 144 MHz (lag is the bank's earliest clock less
the macro clock), and scan-data hold at the fast corner:

================================  =========  =========  ========  ========  ==========  =============
memory                            lag 1.2    lag 1.3    read 1.2  read 1.3  launch 1.3  scan hold 1.3
================================  =========  =========  ========  ========  ==========  =============
``u_slot_buffer_0``               0.267      0.941      -0.216    +0.401    +1.739      +0.092
``u_slot_buffer_1``               0.246      0.845      -0.237    +0.285    +1.590      +0.112
``u_slot_buffer_2``               0.363      0.766      -0.205    +0.282    +2.441      +0.085
``u_slot_buffer_3``               0.285      0.781      -0.207    +0.293    +2.446      +0.069
``u_llr_buffer_0``                0.497      0.438      +1.321    +1.179    +1.531      +0.099
``u_llr_buffer_1``                0.355      0.437      +1.168    +1.243    +1.402      +0.099
``u_extrinsic``                   0.324      0.356      +1.213    +1.244    +3.258      +0.064
``u_state_metric_0``              0.111      0.217      +0.843    +1.012    +0.846      +0.132
``u_state_metric_1``              0.269      0.240      +1.031    +1.019    +0.799      +0.127
================================  =========  =========  ========  ========  ==========  =============

The named loads kept +1.003 (``u_demod.entry``), +1.426
(``u_search.fifo_data``) and +1.485 ns (``u_canceller.read_data``), and no
endpoint is below 0 at either grade.

Utilization at placement is 53.18% (``check-floorplan``, 52.5% to under
53.5%), so release 1.2's die, pins, keep-out and grid stay.

Not done in this record
-----------------------

The whole sign-off runs on the final layout were first made on the
development build. Both 120 MHz configurations passed. At 144 MHz the base
run failed only the power, IR and goal checks, because its workload still
ran at 8.333 ns, and those passed in a run of their own at 6.944 ns
(29.77 mW, 0.050%); a second whole run passed. The release run, later,
passed all four configurations with the release bars on the same DEFs
(``runs/release_1_3.rst``). The first whole
runs of the base at both grades failed in nine checks on one cause: the
reset tree gave a buffer and its output net the same name, which the
netlist reader refused, and the nets showed as unextracted. The names now
differ. The kit's extra DRC rules passed on the grade-5 GDS of both
revisions with no marker (``drc 3 of 3``, 6,310 s base and 5,842 s ECO at 3
threads), but the GDS after the renaming differs from it in layout content,
so they ran again on the final GDS (``runs/extra_drc.rst``, section
Release 1.3).
