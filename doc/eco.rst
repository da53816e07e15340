Gain-drop ECO
=============

The ECO revision lets the carrier loop settle with its normal gains and
then track with both gains a quarter as large. After the training sequence
and a programmable count of data symbols, the proportional and integral
terms of the loop each drop fourfold for the rest of the burst. A count of
0 keeps the base revision's loop, bit for bit and cycle for cycle.

The base revision stays as it is. The ECO is kept as patches in ``eco/``,
which make applies to a copy of the tree, and the layout ECO works on the
routed base database with floorplan, macros, pins, grid and clock tree
frozen.

Rule
----

We number the symbols of a burst ``n = 0`` to ``183`` as in the ASMRX
specification, section Carrier loop. Symbols 0 to 31 are the training
sequence, so data symbol ``m`` is symbol ``n = 32 + m``. With ``N`` the
count from the LOOP register, the loop's step 5 becomes

.. math::

   P_n = \lfloor ec_n \, 2^{3 - k - kp - 2 d_n} \rfloor, \qquad
   G_n = \lfloor ec_n \, 2^{1 - k - ki - 2 d_n} + 1/2 \rfloor, \qquad
   d_n = \begin{cases} 1 & N \ne 0 \text{ and } n \ge 32 + N \\ 0 & \text{otherwise} \end{cases}

so each gain select is two larger. The first ``N`` data symbols use the
normal gains, and the update of data symbol ``N`` is the first with the
dropped ones (``N = 1`` drops from symbol 33 on, ``N = 31`` from symbol 63
on). Symbols 182 and 183 are decided like data symbols and keep the drop.
Everything else in the loop, including the clamp of the error at
``2^(10+k)``, the rounding of ``G``, the integrator's one-symbol delay and
the fit and strength sums, is unchanged.

The base revision already takes both selects from two 4-bit registers of
the demodulator, ``proportional_select`` and ``integral_select``, loaded
at ``start``, and its shifters are exact for selects up to 15. The ECO
adds 2 to both registers once, at the symbol of the drop, so the largest
select is 9 and the largest shift 16 places (``k = 7``, select 7). The
carrier loop itself is not changed.

Register field
--------------

The field takes the place of the bits that the base revision reserves in
LOOP (ASMRX interface, section Registers). Every other field and register
keeps its address, access and reset value, and the ID register still reads
version 0x01.

=======  ========  ==========  ======  =====  ==============================================
offset   register  bits        access  reset  content
=======  ========  ==========  ======  =====  ==============================================
0x010    LOOP      [2:0]       RW      3      proportional gain select ``kp``
0x010    LOOP      [6:4]       RW      6      integral gain select ``ki``
0x010    LOOP      [12:8]      RW      0      gain-drop count ``N``, data symbols before
                                              the drop; 0 keeps both gains
=======  ========  ==========  ======  =====  ==============================================

Bits 3, 7 and 31:13 read 0 and ignore writes. The reset value of LOOP is
still 0x00000063.

Software can tell the revisions apart by writing a count and reading it
back: the base revision returns 0 in bits 12:8.

The count travels with the configuration snapshot like the gain selects,
so a write reaches the demodulator only at the next slot strobe, together
with the rest of the configuration as it stood at one ``pclk`` edge. A
count that changes in a slot's snapshot while a demodulation runs takes
effect at once, exactly as a change of ``kp`` or ``ki`` does. This cannot
happen in normal operation because the engine starts no demodulation
before the snapshot of its slot has arrived.

Reset behaviour
---------------

* An APB reset returns the count to 0. The core keeps its copy until the
  next strobe, as for the other fields.
* A core reset sets the core's copy to 0 and the core reloads the APB
  value when it leaves reset, as for the other fields.
* The demodulator reloads both selects and clears its drop flag
  (``gain_drop``) at every ``start``, so neither an abort nor a reset
  carries a drop into the next burst.

Effect on the carrier loop
--------------------------

The demodulator's schedule is unchanged and its latency stays 442 cycles.
Cycle 0 is the ``start`` cycle, with ``req_ready`` always high (a stall
moves every entry by the stalled cycles).

==================  ====================================================
cycle               event with count ``N`` from 1 to 31
==================  ====================================================
``0``               ``start``: both selects loaded from LOOP,
                    ``gain_drop`` cleared at the end of the cycle
``134 + 2N``        symbol counter first holds ``32 + N`` (issue of that
                    symbol): both selects grow by 2 and ``gain_drop`` is
                    set at the end of the cycle
``135 + 2N``        update of symbol ``32 + N``: first dropped ``P`` and
                    ``G`` into ``phi``, the integrator and the correction
``136 + 2N``        symbol ``33 + N`` enters the derotator with the first
                    changed phase
``138 + 2N``        first LLR write that can differ (data symbol
                    ``N + 1``), and symbol ``34 + N`` enters the
                    derotator with the first phase that holds a dropped
                    integrator step
``442``             ``done``
==================  ====================================================

The selects change in the first cycle in which the counter holds
``32 + N``, also when that cycle waits for a sample, and ``gain_drop``
keeps them from growing again. With ``N = 0`` neither changes.

RTL change
----------

====================  ======================================================  ===========================
module                change                                                  registers added or changed
====================  ======================================================  ===========================
``apb_regs``          field ``drop_count``, written with LOOP, read in        added ``drop_count[4:0]``,
                      LOOP[12:8]; ``cfg_holding`` widened to 36 bits;         ``cfg_holding[35:31]``
                      port ``cfg_drop_count``                                 (``pclk``); changed
                                                                              ``apb_prdata[12:8]``
``apb_regs_core``     ``cfg_snapshot`` widened to 36 bits, count reset 0      added ``cfg_snapshot[35:31]``
                                                                              (``clk``)
``asmrx``             ``cfg_drop_count`` from ``apb_regs`` to ``demod``       none
``demod``             input ``drop_count``; ``drop_now`` while the counter    added ``gain_drop``;
                      holds ``32 + drop_count``, the count is not 0 and       changed
                      ``gain_drop`` is low; both selects plus 2 and           ``proportional_select[3:0]``,
                      ``gain_drop`` set on ``drop_now``                       ``integral_select[3:0]``
                                                                              (``clk``)
``carrier_loop``      none                                                    none
====================  ======================================================  ===========================

No register of the base revision is renamed or restructured. The widened
vectors keep every base bit at its index, so only the new bits 35:31 appear
as new registers. Each new register sits behind the clock gate of its unit
(``apb_regs`` on ``pclk``, the core side of ``apb_regs`` and ``demod`` on
``clk``) and needs no change of any gate's enable. The crossing of
``cfg_holding`` to the core is the existing qualified transfer, so the new
bits need no new constraint.

Disturbance budget
------------------

The ECO may add at most 150 cells and move or resize at most 400
instances, and its flops go on existing clock leaves and scan chains. We
count the new logic by group, at the sizes the base synthesis uses:

=========================================  ======  ===========
group                                      flops   gates (est.)
=========================================  ======  ===========
LOOP count with its write enable           5       10
LOOP[12:8] read terms and address match    0       11
snapshot holding and core copy             10      10
symbol compare and drop flag               1       16
select increments and their multiplexers   0       14
total                                      16      about 61
=========================================  ======  ===========

That is about 77 cells, with room for the buffers that the repair adds.
The 16 flops take the spare scan flops placed beside ``apb_regs``, beside
its configuration copy in the core and beside the demodulator, on these
clock leaves:

* ``pclk``, gate of ``apb_regs``: ``drop_count[4:0]`` and
  ``cfg_holding[35:31]`` (10 flops, scan chain 7).
* ``clk``, gate of the core side of ``apb_regs``: ``cfg_snapshot[35:31]``
  (5 flops, a ``clk`` chain).
* ``clk``, gate of ``demod``: ``gain_drop`` (1 flop, a ``clk`` chain).

The changed registers have small fan-in cones in the synthesized base
netlist, so the layout ECO can rebuild their next state in place. The
figures below count the combinational cells up to other registers and
ports (``tests/eco/cone_sizes.py``):

=============================================  =========  ==========
registers                                      registers  cone cells
=============================================  =========  ==========
``u_demod.proportional_select``                4          16
``u_demod.integral_select``                    4          17
both selects together                          8          26
``u_apb_regs.apb_prdata[12:8]``                5          116
``u_apb_regs.cfg_holding[30]`` (pattern)       1          14
``u_core_side.cfg_snapshot[30]`` (pattern)     1          9
=============================================  =========  ==========

The loop registers ``phi``, ``integrator`` and ``correction`` (997, 676
and 715 cells) are not touched. The selects' next state is a multiplexer
between the LOOP selects at ``start`` and the held value, so the ECO only
puts a 3-bit increment and a multiplexer in front of bits 3:1 of each (bit
0 does not change when 2 is added). The read-data registers of LOOP[12:8]
keep their cones, and each gets one new term at its data input, the AND
of the setup phase, ``presetn``, the LOOP address match and its bit of
``drop_count``. The term is active only in the setup phase of a LOOP read,
when that input carries ``read_data`` and the bit is 0 in the base
revision, so an OR there is exact.

The layout ECO connects to these registers and nets of the base netlist,
found by name:

=======================================  ==========================================
register or net                          use
=======================================  ==========================================
``u_demod.symbol[7:0]`` (Q)              symbol compare
``u_demod.proportional_select[3:1]``,    Q into the increments, new multiplexer
``u_demod.integral_select[3:1]``         in front of D
``demod_start`` (Q)                      keeps ``start`` ahead of the drop
``u_apb_regs.write_select[3]`` (Q)       LOOP write strobe, with ``apb_psel``,
                                         ``apb_penable`` and ``presetn``
``apb_paddr[11:0]``, ``apb_psel``,       LOOP read match and setup phase
``apb_penable``, ``apb_pwdata[12:8]``
``u_apb_regs.apb_prdata[12:8]`` (D)      read terms
enable of ``u_apb_regs.cfg_holding``     load of ``cfg_holding[35:31]``
enable of ``u_core_side.cfg_snapshot``   load of ``cfg_snapshot[35:31]``
gated clocks of ``apb_regs``, its core   clock leaves of the new flops
side and ``demod``
=======================================  ==========================================

The two enables have no name in the netlist. They are the select inputs of
the multiplexers in front of ``cfg_holding[30]`` and ``cfg_snapshot[30]``.

Synthesis of the whole top with the project's script gives 16 registers
more and no base register lost, but its cell total moves by more than the
patch itself, because the whole design is mapped again. The run on the
present base revision gave:

=============================  ==========  ==========  ==========
figure                         base        ECO         change
=============================  ==========  ==========  ==========
cells                          55,142      55,306      +164
registers                      9,469       9,485       +16
area (um2)                     1,750,419   1,750,859   +440
slack estimate                 0.21 ns     0.17 ns     -0.04 ns
=============================  ==========  ==========  ==========

The area grows by about as much as 60 to 80 small cells, in line with the
estimate. The fan-in cones of the changed and added registers of the
demodulator grow from 26 to 73 cells in that synthesis. The budget is
therefore measured on the layout ECO, not on these figures.

Timing
------

The ECO adds nothing to the carrier loop's paths, because the selects
already come from registers in the base revision. The new logic ends at
the two select registers and ``gain_drop`` (symbol compare, increment
and multiplexer, about 8 levels) and at the new LOOP registers. Synthesis
of ``demod`` alone at the slow corner gives 9,886 cells and 0.07 ns of
spare on the layout estimate for the base and 9,949 cells and 0.09 ns for
the ECO revision, and the worst slacks into ``phi`` (-0.74 ns) and the
integrator (-0.66 and -0.68 ns) before repair are those of the base.
These are estimates before layout.

Verification
------------

We check the ECO revision at three levels, each against the patched
model. ``model/demod.py`` implements the rule as written above (the
selects grow by two), not as the RTL builds it.

==========================  =========================================================
test                        what it checks
==========================  =========================================================
demodulator unit test       30 cases: the 18 base cases with count 0 and 12 cases
                            with counts 1, 2, 7, 12, 13, 16, 30 and 31, including
                            ``k = 7`` with both selects 7 (shift 16 after the
                            drop) and full-scale random samples. Every LLR write
                            with its cycle, the estimates and the latency, each
                            case with and without random request stalls, some
                            after an abort.
base case comparison        the patched generator's count-0 cases equal the base
                            revision's committed cases line for line
register unit test          LOOP[12:8] resets to 0, reads back, reaches the core
                            only with a strobe's snapshot; random LOOP writes in
                            every snapshot, reset and crossing test
top-level test              one slot with a collision, a burst at offset 144 and
                            two more bursts, for counts 0, 1, 13 and 31: the count
                            at the demodulator, ``gain_drop`` and both selects at
                            every update, 152 - N dropped updates in every
                            finished demodulation, and messages, attempts and busy
                            cycles equal to the patched model
top-level bench             the register run expects the count in LOOP
==========================  =========================================================

Results (unit and top-level tests in both simulators):

==========================  ===============================================
test                        result
==========================  ===============================================
demodulator unit test       30 cases, 60,279 checks passed, 0 failed
base case comparison        18 cases compared, 0 differ
register unit test          5 seeds x 3 runs, about 197,000 checks each,
                            0 errors, and one run in Verilator
top-level test              counts 0, 1, 13 and 31 pass: 8, 8, 8 and 9
                            demodulations, 5 messages each, 49, 49, 49 and
                            51 checks
top-level bench             all 16 items pass on the ECO tree
==========================  ===============================================

The count changes the amplitude estimates in the message headers (three
of the 25 beats differ for counts 1 and 13) and, for count 31, the busy
cycles, so a count that does not reach the loop fails the top-level test
on its messages as well as on its monitor.

Each test was seen to fail on a wrong patch, kept in ``tests/eco``:

==================================  ================  ==============================
wrong patch                         test              result
==================================  ================  ==============================
count 0 drops at symbol 32          demodulator       6,624 of 60,279 checks fail
drop by two instead of four         demodulator       3,000 of 60,279 checks fail
drop one symbol late                demodulator       1,156 of 60,279 checks fail
count left out of the snapshot      register          torn configuration reported
count not wired to the demodulator  top-level         count and drop checks fail
==================================  ================  ==============================

Not run yet: equivalence of the ECO netlist to the patched RTL, the layout
ECO and its sign-off, gate-level simulation of the ECO netlist, mutants
and coverage of the patched RTL.

Build
-----

==================  ============================================================
target              work
==================  ============================================================
``eco-tree``        copies the checkout to ``build/eco/tree``, applies the RTL,
                    model, test and bench patches exactly, and regenerates the
                    demodulator cases
``eco-unit``        base case comparison, demodulator and register unit tests
                    in the tree
``eco-top``         top-level test for counts 0, 1, 13 and 31 in both
                    simulators
``eco-unit-bad``    applies each wrong patch on top and requires its test to
                    fail on a check
``eco-synth``       synthesizes an unpatched copy and the tree, compares cells
                    and registers, and runs ``eco-cones``
``eco-cones``       requires the fan-in cones of the demodulator's select
                    registers in the base netlist to stay within 40 cells
==================  ============================================================
