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
top-level bench             the register run expects the count in LOOP and
                            the whole ID word, 0x4153010C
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

The layout ECO, the equivalence of its netlist to the patched RTL, its
gate-level runs and its sign-off with mutants and coverage are in the
Layout ECO notes and the release records under ``runs/``.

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

ECO2: grouped count
-------------------

The ECO2 revision goes on top of the ECO revision and changes only what the
LOOP count counts. ``N`` now gives groups of four data symbols, so the same
5-bit field can hold the normal gains for up to 124 data symbols. The change
is made in metal only, on the ECO revision's layout. Its RTL, model and
tests are kept as patches in ``eco2/``, which make applies after those of
``eco/``.

Rule
~~~~

With ``N`` from LOOP bits 12:8, the drop term of the rule above becomes

.. math::

   d_n = \begin{cases} 1 & N \ne 0 \text{ and } n \ge 32 + 4N \\ 0 & \text{otherwise} \end{cases}

and everything else in the loop stays as in the ECO revision. The first
``4N`` data symbols use the normal gains (``N = 1`` drops from symbol 36
on, ``N = 31`` from symbol 156 on), and ``N = 0`` keeps the base loop
exactly. The drop is still taken once a burst, in the first cycle in which
the symbol counter holds ``32 + 4N``.

The patched ``model/demod.py`` gives the drop symbol of a count and the
cycle in which the counter first holds it, and the tests take both from
there.

Register field and ID
~~~~~~~~~~~~~~~~~~~~~

LOOP keeps its layout, access and reset value (0x00000063). The count's
meaning and the ID version change:

=======  ========  ==========  ======  =====  ==============================================
offset   register  bits        access  reset  content
=======  ========  ==========  ======  =====  ==============================================
0x010    LOOP      [12:8]      RW      0      gain-drop count ``N``, groups of four data
                                              symbols before the drop; 0 keeps both gains
0x000    ID        [15:8]      RO      0x03   version: bit 8 marks the gain-drop count,
                                              bit 9 its count in groups of four
=======  ========  ==========  ======  =====  ==============================================

With the top's 12 search lanes, ID reads 0x4153030C in the ECO2 revision.
The base and ECO revisions keep version 0x01 (0x4153010C).

Software tells the three revisions apart by the ID version first and by
LOOP only where the version leaves a doubt:

==========  ==========  ===============================  ====================
revision    ID          LOOP[12:8] after a write of N    first dropped symbol
==========  ==========  ===============================  ====================
base        0x4153010C  0                                none
ECO         0x4153010C  ``N``                            ``32 + N``
ECO2        0x4153030C  ``N``                            ``32 + 4N``
==========  ==========  ===============================  ====================

Version 0x03 is ECO2. With version 0x01, a non-zero count written to LOOP
reads back as written in the ECO revision and as 0 in the base.

Reset behaviour
~~~~~~~~~~~~~~~

Reset is as in the ECO revision:

* An APB reset returns the count to 0, and the core keeps its copy until
  the next strobe.
* A core reset sets the core's copy to 0, and the core reloads the APB
  value when it leaves reset.
* The demodulator reloads both selects and clears ``gain_drop`` at every
  ``start``.

The ID word is a constant of the read multiplexer and has no reset.

Effect on the carrier loop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The schedule is unchanged and the latency stays 442 cycles. Only the drop's
entries move, from ``134 + 2N`` on to ``134 + 8N`` on (cycle 0 is the
``start`` cycle, with ``req_ready`` always high):

==================  ====================================================
cycle               event with count ``N`` from 1 to 31
==================  ====================================================
``0``               ``start``: both selects loaded from LOOP,
                    ``gain_drop`` cleared at the end of the cycle
``134 + 8N``        symbol counter first holds ``32 + 4N``: both selects
                    grow by 2 and ``gain_drop`` is set at the end of the
                    cycle
``135 + 8N``        update of symbol ``32 + 4N``: first dropped ``P`` and
                    ``G`` into ``phi``, the integrator and the correction
``136 + 8N``        symbol ``33 + 4N`` enters the derotator with the first
                    changed phase
``138 + 8N``        first LLR write that can differ (data symbol
                    ``4N + 1``), and symbol ``34 + 4N`` enters the
                    derotator with the first phase that holds a dropped
                    integrator step
``442``             ``done``
==================  ====================================================

The latest drop (``N = 31``) comes at cycle 382.

RTL change
~~~~~~~~~~

==============  ==========================================================  ==============
module          change                                                      registers
==============  ==========================================================  ==============
``demod``       ``drop_now`` compares ``symbol[7:2]`` with ``drop_group``,  none added or
                which is ``8 + drop_count``                                 changed
``apb_regs``    ID version 0x03                                             none
==============  ==========================================================  ==============

The 8 is added on the count's side, never on the symbol's, so the compare
takes ``symbol[7:2]`` from the counter as it is:

* ``drop_group[2:0]`` is ``N[2:0]``
* ``drop_group[3]`` is ``~N[3]``
* ``drop_group[4]`` is ``N[4] ^ N[3]``
* ``drop_group[5]`` is ``N[4] & N[3]``

``symbol[1:0]`` stays out of the compare. The compare holds for the whole
group, and ``gain_drop`` keeps its three later symbols from dropping again,
so a term on those bits would be redundant and could not be tested. The
ECO revision's ``gain_drop``, select increments and LOOP field are kept as
they are.

Verification
~~~~~~~~~~~~

The ECO2 tree's tests are those of the ECO revision, moved to the new rule
and the new ID, with these additions:

==========================  =========================================================
test                        what it checks
==========================  =========================================================
demodulator unit test       30 cases: the 18 base cases with count 0 and 12 with
                            counts 1, 8, 12, 13, 16, 22, 30 and 31. Besides every
                            LLR write, the estimates and the latency, each run
                            checks that the selects change once, by 2, at the
                            model's drop symbol, and without stalls at its cycle
                            ``134 + 8N``.
base case comparison        the count-0 cases equal the base revision's
register unit test          ID reads version 0x03; the LOOP count runs through
                            the snapshot at 31, 1, 16, 0, 13 and 21
kept bench cases            the bench's cases, kept in ``tests/cases`` as
                            ``eco2_gain_drop_22`` and ``eco2_gain_drop_1``,
                            equal the ones the patched model writes
top-level test              the slot of the ECO revision's test at counts 0, 1,
                            13, 16, 24 and 31, so every value of ``N[4:3]`` is
                            drawn: selects at every update, the first dropped
                            symbol and ``184 - (32 + 4N)`` dropped updates in
                            every finished demodulation, messages and figures,
                            and the whole ID word, all against the patched
                            model's figures
top-level bench             the register run expects ID 0x4153030C and runs the
                            gain-drop slot with the top's 12 lanes at count 22
                            (drop from symbol 120), whose messages differ from
                            those of a drop at symbol 54 or 124 and from those
                            with no drop, and at count 1 (drop from symbol 36),
                            whose messages show the integral gain after the
                            drop
==========================  =========================================================

The top-level test reads the drop symbol and the ID word from the case
files, so at gate level, where only register outputs keep their names, it
checks the drop from the symbol counter and the selects and the ID from
the port, against figures written for the netlist's lane count.

Results, from ``eco2-unit``, ``eco2-top`` and sign-off's lock, design and
bench checks on each revision's tree:

==========================  ===============================================
test                        result
==========================  ===============================================
demodulator unit test       30 cases, 60,423 checks passed, 0 failed, in
                            both simulators
base case comparison        18 cases compared, 0 differ
register unit test          5 seeds x 3 runs, about 197,000 checks each,
                            0 errors, and one run in Verilator
kept bench cases            equal
top-level test              counts 0, 1, 13, 16, 24 and 31 pass in both
                            simulators: 8 demodulations, 5 messages and 58
                            checks each
top-level bench             16 of 16 items pass on the ECO2 tree, and on
                            the base and ECO revisions with their ID words
==========================  ===============================================

Each check was seen to fail on a wrong input. The wrong RTL patches are in
``tests/eco2``:

=========================================  ===================  =========================================
wrong input                                test                 result
=========================================  ===================  =========================================
drop at ``32 + N`` (the ECO's rule)        demodulator          2,732 of 60,423 checks fail, 24 on the
                                                                drop symbol and 12 on its cycle
drop at group ``9 + N``                    demodulator          1,292 of 60,423 checks fail, 24 on the
                                                                drop symbol and 12 on its cycle
bit 5 of the group from ``N[4]`` alone     top-level, count 16  no drop: selects at every update, first
                                                                dropped symbol and dropped updates fail
ID version 0x02                            register             ID read 0x41530210 reported
ID version 0x01                            top-level, count 16  ID word 0x41530110 reported
kept bench case of count 21                kept bench case      differs from the model's
integral select stepped to an odd value    top-level bench      message 1 of the count-1 case differs
(bit 0 of ``integral_select + 2`` at 1)                         in its header
=========================================  ===================  =========================================

We also ran the top-level bench on trees with the wrong patches. The
three wrong drop rules fail it on a message header, and version 0x01 fails
its two ID checks in the register run and the ID check of the APB reset
run. The wrong bit 5 also fails the demodulator unit test on its count-16
and count-22 cases (210 checks).

The odd integral step is a mutant that survived sign-off's bench on the
first ECO2 bench, whose only gain-drop case (count 22) drops too late for
the integral gain to reach a message. The count-1 case was added for it,
and ``eco2-unit-bad`` runs sign-off's bench on a tree with that mutant as a
patch, which must fail a run.

The routed ECO2 netlist, its equivalence to the patched RTL, its
gate-level runs and its sign-off with the bench's coverage and mutants are
in the Layout ECO notes (section ECO2), ``runs/eco2.rst`` and
``runs/release_1_4.rst``.

Build
~~~~~

=====================  ============================================================
target                 work
=====================  ============================================================
``eco2-tree``          copies the checkout to ``build/eco2/tree``, applies the ECO
                       and ECO2 patches exactly, and writes the demodulator cases
                       and the bench's gain-drop case from the patched model
``eco2-unit``          base case comparison, kept bench cases, demodulator and
                       register unit tests in the tree
``eco2-top``           top-level test for counts 0, 1, 13, 16, 24 and 31 in both
                       simulators
``eco2-unit-bad``      applies each wrong patch of ``tests/eco2`` on top and
                       requires its test to fail on a check
``eco2-bench-case``    renews the kept bench cases from the patched model
=====================  ============================================================
