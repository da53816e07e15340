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

   P_n = \lfloor ec_n \, 2^{5 - k - kp - 2 d_n} \rfloor, \qquad
   G_n = \lfloor ec_n \, 2^{5 - k - ki - 2 d_n} \rfloor, \qquad
   d_n = \begin{cases} 1 & N \ne 0 \text{ and } n \ge 32 + N \\ 0 & \text{otherwise} \end{cases}

so each gain select shifts two more places. The first ``N`` data symbols
use the normal gains, and the update of data symbol ``N`` is the first
with the dropped ones (``N = 1`` drops from symbol 33 on, ``N = 31`` from
symbol 63 on). Symbols 182 and 183 are decided like data symbols and keep
the drop. Everything else in the loop, including the clamp of the error,
the integrator's one-symbol delay and the fit and strength sums, is
unchanged.

Because ``|ec| <= 2^(8+k)``, both terms lie within 14 bits for every
``k``, ``kp`` and ``ki``. The RTL therefore shifts the selected 16-bit
terms two more places (``{{2{P[15]}}, P[15:2]}``), which is exact since
``floor(floor(x) / 4) = floor(x / 4)``. The largest shift, 16 places, occurs
at ``k = 7`` with a select of 7.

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
* The demodulator clears its drop flag (``gain_drop``) in the cycle before
  every tracking pass, so neither an abort nor a reset carries a drop into
  the next burst.

Effect on the carrier loop
--------------------------

The demodulator's schedule is unchanged and its latency stays 426 cycles.
Cycle 0 is the ``start`` cycle, with ``req_ready`` always high (a stall
moves every entry by the stalled cycles).

==================  ====================================================
cycle               event with count ``N`` from 1 to 31
==================  ====================================================
``53``              ``gain_drop`` cleared at the end of the AMPLITUDE
                    cycle
``118 + 2N``        symbol counter holds ``32 + N``, ``gain_drop`` set
                    at the end of the cycle
``119 + 2N``        update of symbol ``32 + N``: first dropped
                    ``P`` and ``G`` into ``phi``, the integrator and
                    the correction
``120 + 2N``        symbol ``33 + N`` enters the derotator with the
                    first changed phase
``122 + 2N``        first LLR write that can differ (data symbol
                    ``N + 1``), and symbol ``34 + N`` enters the
                    derotator with the first phase that holds a
                    dropped integrator step
``426``             ``done``
==================  ====================================================

``gain_drop`` is set in the issue cycle of symbol ``32 + N`` (or in a
stalled cycle before it) and is already high in that symbol's update
cycle. With ``N = 0`` the flag never rises.

RTL change
----------

====================  ======================================================  ===========================
module                change                                                  registers added
====================  ======================================================  ===========================
``apb_regs``          field ``drop_count``, written with LOOP, read in        ``drop_count[4:0]``,
                      LOOP[12:8]; ``cfg_holding`` widened to 36 bits;         ``cfg_holding[35:31]``
                      port ``cfg_drop_count``                                 (``pclk``)
``apb_regs_core``     ``cfg_snapshot`` widened to 36 bits, count reset 0      ``cfg_snapshot[35:31]``
                                                                              (``clk``)
``asmrx``             ``cfg_drop_count`` from ``apb_regs`` to ``demod``       none
``demod``             input ``drop_count``; flag ``gain_drop`` cleared at     ``gain_drop`` (``clk``)
                      AMPLITUDE, set while ``symbol == 32 + drop_count``
                      and the count is not 0
``carrier_loop``      input ``gain_drop``; selected terms shifted two more    none
                      places before the phase, integrator and correction
                      adders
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
LOOP count, write enable and read path     5       15
snapshot holding and core copy             10      10
drop flag and symbol compare               1       15
two-place shift of ``P`` and ``G``         0       28
total                                      16      about 70
=========================================  ======  ===========

That is about 86 cells, with room for the buffers that the repair adds.
The 16 flops take the spare scan flops placed beside ``apb_regs``, beside
its configuration copy in the core and beside the carrier loop, on these
clock leaves:

* ``pclk``, gate of ``apb_regs``: ``drop_count[4:0]`` and
  ``cfg_holding[35:31]`` (10 flops, scan chain 7).
* ``clk``, gate of the core side of ``apb_regs``: ``cfg_snapshot[35:31]``
  (5 flops, a ``clk`` chain).
* ``clk``, gate of ``demod``: ``gain_drop`` (1 flop, a ``clk`` chain).

Synthesis of the whole top with the project's script gives 16 registers
more and no base register lost, but its cell total moves by more than the
patch itself, because the whole design is mapped again. Three runs, each
on the base revision of its day, gave:

=============================  ==========  ==========  ==========
run                            base        ECO         change
=============================  ==========  ==========  ==========
first, cells                   56,176      56,221      +45
second, cells                  56,121      56,344      +223
third, cells                   54,443      54,461      +18
third, registers               9,370       9,386       +16
third, slack estimate          0.27 ns     0.24 ns     -0.03 ns
=============================  ==========  ==========  ==========

The budget is therefore measured on the layout ECO, not on these figures.

The changed registers ``phi``, ``integrator`` and ``correction`` of the
carrier loop have fan-in cones of 771, 664 and 635 cells in the base
netlist (1,253 together), and the five read-data registers of LOOP[12:8]
have 122. The layout ECO must not copy these cones whole, which would
take about nine times the budget. The new multiplexers belong between the
clamp selects (``proportional`` and ``integral``) and the three adders,
and the read path needs only the new term of each of the five bits. The
synthesized netlist keeps no name for the clamp-select outputs, so the
layout ECO has to find those 32 nets by their function.

Timing
------

The shift adds one 2:1 multiplexer to the second cycle of the carrier
loop, between the clamp select and the 16-bit adders. Its select comes
from the ``gain_drop`` register. Static timing of the two syntheses at
the slow corner, without wires, gives the worst slack into ``phi`` as
2.26 ns in the base revision and 2.24 ns in the ECO revision (integrator
2.35 and 2.26 ns). These are estimates before layout. The symbol compare
that sets ``gain_drop`` ends at a register and is not on the loop's path.

Verification
------------

We check the ECO revision at three levels, each against the patched
model. ``model/demod.py`` implements the rule as written above (the shift
grows by two), not as the RTL builds it.

==========================  =========================================================
test                        what it checks
==========================  =========================================================
demodulator unit test       30 cases: the 18 base cases with count 0 and 12 cases
                            with counts 1, 2, 7, 12, 13, 16, 30 and 31, including
                            ``k = 7`` with both selects 7 and full-scale random
                            samples. Every LLR write with its cycle, the estimates
                            and the latency, each case with and without random
                            request stalls, some after an abort.
base case comparison        the patched generator's count-0 cases equal the base
                            revision's committed cases line for line
register unit test          LOOP[12:8] resets to 0, reads back, reaches the core
                            only with a strobe's snapshot; random LOOP writes in
                            every snapshot, reset and crossing test
top-level test              one slot with a collision, a burst at offset 144 and
                            two more bursts, for counts 0, 1, 13 and 31: the count
                            at the demodulator, ``gain_drop`` at every update,
                            152 - N dropped updates in every finished
                            demodulation, and messages, attempts and busy cycles
                            equal to the patched model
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
top-level test              counts 0, 1, 13 and 31 pass: 49, 49, 9 and 10
                            demodulations, 3, 3, 5 and 5 messages
top-level bench             11 of 12 runs pass on the ECO tree in
                            Verilator; ``reset_core`` fails in the same
                            way on the base tree
==========================  ===============================================

The count changes the outcome of the top-level scenario (3 messages in 47
attempts with count 0, 5 messages in 5 attempts with count 13), so a count
that does not reach the loop fails the top-level test on its messages as
well as on its monitor.

Each test was seen to fail on a wrong patch, kept in ``tests/eco``:

==================================  ================  ==============================
wrong patch                         test              result
==================================  ================  ==============================
drop by two instead of four         demodulator       3,380 of 60,279 checks fail
drop one symbol late                demodulator       2,056 of 60,279 checks fail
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
``eco-synth``       synthesizes an unpatched copy and the tree, and compares
                    cells and registers
==================  ============================================================
