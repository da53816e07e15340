Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone. Each row
below is a fault that was shown with a concrete case, the fix that went
into the specification (ASMRX specification) and the test or run that
covers it. Test names are runs of the top-level testbench
(``tb/asmrx_tb.sv``, selected by ``+test=``) or unit tests under
``tests/unit``. The collision case R3 decodes both bursts in 14 of 20
noise and phase draws with the present demodulator (ASMRX specification,
section Demodulator), so its bench case uses a draw in which both decode.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the forward recursion on window w+1 overlapping the backward
       recursion on window w, each trellis step needs two LLR words from a
       single-port buffer and two reads plus a write on the two-port
       extrinsic memory. Taking turns stretches a half-iteration to about
       395 cycles and the worst attempt to about 8,900 of 9,000.
     - high
     - The forward recursion writes its branch inputs (systematic plus
       a-priori, and parity) to ``branch_store``, a 64-entry register array
       that the backward recursion reads in reverse. The backward recursion
       starts from boundary metrics saved in the previous iteration.
     - ``tests/unit/decoder_tb.sv`` (exact latency of 3,553 cycles, one
       trellis step a cycle, every extrinsic write against the model);
       ``workload`` (mean attempt 5,851 cycles of 9,600 at 12 lanes).
   * - R2
     - The second constituent at step k needs the systematic LLR of bit
       pi(k) and its own parity of step k, two words of a one-port memory a
       step, so a half-iteration takes about 770 cycles serially.
     - high
     - The demodulator writes the second parity of step j into word pi(j)
       through the byte mask (ASMRX specification, section LLR buffer word
       map), so every half-iteration reads one word a step.
     - ``tests/unit/demod_tb.sv`` (every LLR write, address, mask and
       cycle, against the model); ``tests/unit/decoder_tb.sv``.
   * - R3
     - Burst B with clean training at offset 0 under burst A at offset 64,
       4 dB stronger. B ranks first and fails, A passes and is cancelled,
       but B's offsets stay marked tried and B is never decoded.
     - high
     - A pass clears the stream's tried offsets before the search reruns.
       The attempt limit still bounds the work.
     - ``collision_r3``: both messages, in the model's order.
   * - R4
     - Searching all 512 offsets let the demodulator and canceller reach up
       to 59 words past the slot, and with no threshold every stream decoded
       8 noise candidates, so a CRC false pass could corrupt another slot.
     - medium
     - 184-symbol bursts with a 72-symbol guard, 145 offsets searched, a
       detection threshold register, and ``slot_port`` drops every engine
       address outside the slot.
     - ``edge_offset`` (burst at offset 144) and ``noise_only`` (no
       attempts above threshold); assertion in ``slot_port`` that no engine
       access leaves its slot.
   * - R5
     - After an odd number of event toggles an APB reset alone cleared the
       receiving synchronizer and raised a phantom event 40 ns after
       release, and a falling acknowledge made the core capture reset
       values mid-slot.
     - medium
     - Receiving stages and edge references follow the incoming toggle
       while their own domain is in reset. A requester accepts an
       acknowledge only while its request is outstanding.
     - ``reset_core`` and ``reset_apb`` (each reset alone after an odd and
       an even number of events, no interrupt and no configuration change
       before the next strobe); ``tests/unit/apb_regs_tb.sv``.
   * - R6
     - A strobe during a cancellation flipped the slot half while two or
       three read-modify-write words were in flight, so their writes landed
       in the slot just filled.
     - medium
     - Every engine request carries stream and half, and ``slot_port``
       drops a request whose half is no longer in process.
     - ``cancel_sweep``: a strobe in each cycle of one cancellation, the
       new slot's samples intact and its burst found.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A strong burst (100 LSB over 1 LSB rms noise) is cancelled with a
       few percent of amplitude or phase error. The residual is still far
       above noise, the cleared tried offsets let the search find it again,
       and its message is sent a second time.
     - medium
     - The engine keeps the offset and CRC of every pass of the stream and
       slot. A repeat (same CRC, offset within one sample) is cancelled
       again but not sent.
     - ``repeat``: a 200 LSB burst whose residual is found and decoded
       again gives exactly one message.
   * - S2
     - A snapshot request made while the APB side is in reset is lost,
       because the receiving stages follow the toggle, and the requester
       then waits for ever. The same happens at power-up when ``rst_n`` is
       released first, and for the status transfer during a core reset.
     - medium
     - Each domain's reset state is synchronized into the other. A
       requester withdraws its outstanding request while the other side is
       in reset and issues a new one when that reset ends.
     - ``reset_apb`` (a strobe during an APB reset brings the reset values
       when it ends); ``reset_transfer`` (a reset in each cycle of the
       snapshot and status transfers); ``tests/unit/apb_regs_tb.sv``
       (withdrawn and reissued requests at power-up and after each
       reset).
   * - S3
     - A slot half that was not refilled (stream stopped, or a core reset
       in mid-slot) still held an old burst, which was searched and sent
       again as if from the later slot.
     - medium
     - A count of words written is kept for every stream and half, cleared
       when filling starts and by reset. Engine reads at or beyond the count
       return zero, and an empty half is skipped.
     - ``idle_stream`` (a stream idle for a whole slot sends nothing
       again); ``reset_core`` (a core reset in mid-slot).
   * - S4
     - ``presetn`` falling while the core captures the holding register
       loads a mixture of old and reset values, some possibly metastable.
     - medium
     - The holding register has no reset. The configuration registers and
       the acknowledge logic are cleared synchronously from the
       synchronized ``presetn``, and copying is blocked while it is low.
     - ``tests/unit/apb_regs_tb.sv`` (APB reset in each cycle of the
       transfer, core never sees a torn configuration);
       ``reset_transfer``.
   * - S5
     - With a register on ``m_axis_tready``, the output registers cannot
       choose their next value in time, so a word is either duplicated or
       lost under back-pressure.
     - medium
     - ``m_axis_tready`` is exempt from the pin-register rule and drives the
       enables of the output registers directly (about 3.9 ns available
       after the 4.2 ns input delay).
     - ``backpressure`` (random ``m_axis_tready``, a stopped sink; no beat
       lost or repeated).

Release 1.1 review
------------------

The plan for register clock gating (release 1.1) was reviewed before the
layout work. Runs named below are recorded in ``runs/power.rst`` and
``runs/release_1_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R7
     - The carrier loop's gain selects load at ``start`` and share that
       enable with other bits, so an inferred gate would take ``start`` as
       its enable. The ECO steps them mid-burst while ``start`` is 0: no
       clock edge, the gains never drop, and the ECO's gate-level gain test
       and equivalence fail. Spare flops clocked from a neighbour's leaf
       would land behind bank gates.
     - high
     - The gain selects, and the configuration registers that the ECO widens
       or loads with its new field, get no bank gate. Spare flops take their
       unit's ungated clock (a bank gate's leaf is traced back to the gate's
       input). The ECO's scripts ran on a 1.1 trial layout before the base
       was closed.
     - ECO applied to the 1.1 base (``eco-layout``: cells added, moved and
       resized within 150 and 400); ``eco-equivalence``; ``gate-eco-gain``
       at counts 13 and 0 and ``gate-eco-gain-bad``; sign-off of
       ``signoff/asmrx_eco.toml`` (frozen, equiv, clocks).
   * - R8
     - 6.8 mW must come out of clock and sequential power, and no enable
       duty supports it. Each gate costs power open and closed.
     - high
     - The saving of bank gating was estimated from release 1.0's activity
       before the layout (2.9 mW, gating alone short of the target). The
       next levers came from the 1.0 power report: one gate an enable under
       a power weight, and enables for 704 free-running flops whose data was
       unused (pin data and memory read data), proved by the locked bench.
     - ``runs/power_estimate.rst`` (estimate); ``runs/power.rst``
       (attempts, before and after breakdown of both revisions, estimate
       against measurement); sign-off goal ``power_mw`` in both
       configurations.
   * - R9
     - ``sg13g2_slgcp_1`` is the kit's only gate with SCE. A bank of nine
       or more breaks the fanout limit of 8, and eight flops load the gate
       to about 0.15 to 0.18 ns of rise, over the 150 ps clock-pin slew
       limit. The tree builder may leave a small leaf without a tree.
     - medium
     - Every inferred gate drives its bank through a buffer tree from the
       tree builder, so no gate drives more than the fanout limit, and every
       gate takes ``scan_en`` on SCE in the scan stage.
     - Sign-off's electrical and clocks checks on both revisions (fanout,
       slew, clock-pin slew at typical); gate count, bank sizes and gate
       fanouts in ``runs/power.rst``; ``gate-scan`` (shift through the
       eight chains with every gate open by SCE).
   * - R10
     - Removing the hold cells shrinks the placed area, so at 53% the die
       and keep-out shrink and pin coordinates, strap count and the mean
       clock arrival change, while "pin order kept" promises none of that.
     - medium
     - The outline was derived again at 53% (2,418 x 1,612 um). Both
       revisions share the new abstract, and the integration notes list
       every chip-facing change against release 1.0.
     - ``check-floorplan`` (utilization, keep-out, pins); ``check-views``
       (pin order and LEF pins of both revisions equal); the change table
       in ``doc/integration.rst``.
   * - R11
     - The workload keeps the engine busy about 94% of its cycles. At light
       load the tree above the unit gates, ungated flops, memories and APB
       dominate, and the saving is far smaller.
     - medium
     - 27.2 mW is the full-load target. A light-load figure is reported
       before and after, with no target.
     - Power of both revisions on the workload and on the ``idle_stream``
       run, before and after, in ``runs/power.rst``. Since the bench's
       ``idle_stream`` run gained the overrun-counter flood, the light-load
       figure of release 1.3 is the base bench's ``registers`` run at
       120 and 144 MHz, with release 1.2 on the same run (``runs/power.rst``,
       section Release 1.3).
   * - R12
     - A skew between the slot buffers' clocks and their read-data banks
       breaks scan-data hold, because the chains enter the delayed banks
       from flops outside them.
     - high
     - The hold repair after the skew budgets buffers on the delayed
       banks' scan-data nets, in both modes at the fast corner.
     - Scan-data hold into every read-data bank, +0.064 to +0.132 ns at
       the fast corner in both modes, in ``runs/grade_144.rst`` (grade-5
       base, section Memory reads after closure);
       sign-off hold in both modes at all three corners at both grades,
       in the release 1.3 run (``runs/release_1_3.rst``: +0.064 ns func,
       +0.0885 ns shift); ``gate-scan`` in the same run (the shift
       through all eight chains).
   * - R13
     - The skew must be added to the lag that the read-data registers
       already have.
     - medium
     - ``flow/read_skew.tcl`` measures each read and adds lead and delay
       stages until the read keeps +0.25 ns at placement.
     - Lag and read slack of every bank before and after, in
       ``runs/grade_144.rst`` (slot reads -0.237 to +0.282 ns at least).
   * - R14
     - The read-data banks' launch paths may take the failure over.
     - medium
     - The launch paths were timed at 144 MHz first (+1.37 ns at least
       from the slot buffers' banks). The stage stops adding delay when a
       bank's launch slack would fall below +0.4 ns.
     - Launch slack of every bank and of ``u_demod.entry``,
       ``u_search.fifo_data`` and ``u_canceller.read_data`` in
       ``runs/grade_144.rst`` (+1.003 ns at least).
   * - R15
     - The ECO revision's worst path misses 144 MHz on the frozen tree.
     - high
     - The ECO was tried on each trial base. Its compare gates now come
       from a spare group by the symbol counter, and it passes at
       144 MHz with 0 cells added, moved or resized.
     - ECO trial in ``runs/grade_144.rst`` (-0.354 to +0.077 ns); the
       ECO's whole sign-off at 144 MHz with the release bars in the
       release 1.3 run (SIGNOFF PASS, setup +0.077 ns, 78 spares, 0
       added, moved or resized), with ``eco-equivalence`` and
       ``eco-equivalence-bad`` passing (``runs/release_1_3.rst``).
   * - R16
     - The attempt limit's reset value gives no extra attempts at
       144 MHz.
     - low
     - The integration notes give 53 a stream for this grade.
     - Engine model figure in ``runs/attempts_144.rst`` (limit 53 takes
       at most 58% of a 144 MHz slot).

Release 1.4 review
------------------

The plan for ECO2, a metal-only change of the flight revision (release
1.4), was reviewed before the patch was written. Runs named below are
recorded in ``runs/eco2.rst`` and ``runs/release_1_4.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R17
     - Timing aimed at the wrong path. The compare from ``u_demod.symbol``
       has several ns of room at 144 MHz, but the symbol bits also start
       the carrier loop's binding paths, which the first change slowed by
       the wire it hung on them (about 0.7 ps per um).
     - high
     - Each symbol bit carries at most one ECO2 gate, in the symbol group,
       with no more wire than the first change; ``symbol[1:0]`` carry
       none; the ``+8`` is built on the count's side; no spare buffer
       takes a base load.
     - The symbol-to-loop table in ``runs/eco2.rst`` (wire and worst path
       of each bit, before and after); the patch script's distance check;
       ECO2 sign-off setup at 144 MHz in the release 1.4 run.
   * - R18
     - With the counter stepping by one and the drop flag masking later
       cycles, a term on ``symbol[1:0]`` is redundant, and a wrong patch
       without it passes every test.
     - medium
     - The RTL and the patch compare ``symbol[7:2]`` alone. The wrong
       patches are ones the bench sees: the compare at 32 + N, at 9 + N,
       and bit 5 of the ``+8`` as ``N[4]``.
     - ``eco2-unit-bad`` (the three as RTL patches fail the unit and
       top-level tests); ``eco2-equivalence-bad`` (the three fail the
       chain); sign-off's mutants on both ECO2 configurations.
   * - R19
     - Version 0x02 would need bit 8 cleared and a multiplexer, and the
       registers group has no inverter left, so a net found only in
       complement would make the script add a cell.
     - medium
     - ECO2 reads version 0x03 (one OR term on bit 9). The spares and the
       found nets' polarity are counted before the patch, and the script
       fails rather than add a cell.
     - The bench's whole ID word on all three revisions and the gate-level
       ID check on the ECO2 netlist; the spare table in
       ``doc/eco_layout.rst``; ``eco2-layout-bad``; ECO2's frozen
       ``base_layers`` (0 changes).
   * - R20
     - Counts 1, 13 and 31 never draw ``N[4:3] = 10``, so a ``+8`` with
       bit 5 taken as ``N[4]`` passes them while counts 16 to 23 never
       drop.
     - low
     - The tests take counts 0, 1, 13, 16, 24 and 31.
     - ``eco2-top`` at those counts; ``gate-eco2-gain`` at 13, 31 and 0 on
       the routed ECO2 netlist; ``eco2-unit-bad`` with bit 5 as ``N[4]``
       at count 16.

Release 1.5 review
------------------

These are the findings on the plan for the portrait derivative of the
flight revision (release 1.5). Runs named below are recorded in
``runs/portrait.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21
     - A keep-out of a quarter of the width by a third of the height is
       404 x 808 um on the portrait die, narrower than the monitor's
       604.5 um, and the monitor cannot turn with the block.
     - high
     - The keep-out keeps the released footprint of 604.5 x 537.335 um in
       the north-east corner of the 1,616 x 2,424 um die, at
       x >= 1,011.5 um and y >= 1,886.665 um.
     - ``portrait-check-floorplan``, key ``keepout.footprint``, and its
       failure in ``portrait-check-floorplan-bad`` on a 403 x 806 um
       blockage; sign-off's routing and DRC on the portrait layout (runs
       ``asmrx_portrait`` and ``asmrx_portrait_144``, portrait-5).
   * - R22
     - The derivative's layout, proof, gate-level runs and two sign-off
       grades, added to continuous integration, would take it past its
       time budget in a fresh clone.
     - medium
     - Continuous integration takes the derivative's steps only as far as
       their times fit: its placement with the floorplan check and the
       spoiled copy, and its early sign-off at 120 MHz. The proof, the
       gate-level runs and the whole sign-off at both grades run in
       ``make signoff``.
     - The time of continuous integration in a fresh clone. CI at
       ``cf66c34`` in a fresh clone: 15 of 15 steps in 15 min 17 s. The
       README gives the final run.
   * - R23
     - The landscape floorplan and pin scripts place the keep-out, the
       memories and the pins for the landscape die alone. Changing them
       for the derivative would put the released landscape layouts at
       risk.
     - medium
     - The derivative has its own floorplan and pin scripts
       (``portrait/floorplan.tcl``, ``portrait/pins.tcl``), and the procs
       that both layouts use stand in ``flow/floorplan_common.tcl``.
     - The release 1.5 run's comparison of the base, ECO and ECO2 views
       with release 1.4's (``compare-views-1-4`` against
       ``tests/views/release_1_4.manifest``, and
       ``compare-views-1-4-bad``).
   * - R24
     - Stacking window 1 under slot buffer 0 leaves a 22.6 um strip
       between the two memories, whose cells could leave it only at the
       memories' ends.
     - low
     - A strip under 60 um between two stacked memories gets a placement
       blockage and no rows, as under a memory near the south core edge.
     - ``portrait-check-floorplan``, keys ``trapped.rows`` and
       ``trapped.cells`` (4 strips, 0 rows, 0 cells on portrait-5), and
       the spoiled copy's failure of ``trapped.rows`` on a row put back
       between window 1 and slot buffer 0 and of ``trapped.cells`` on a
       buffer moved into that strip.
   * - R25
     - The derivative's clock tree skews the slot buffers' read-data banks
       again, and the scan chains enter the delayed banks from flops
       outside them, so scan-data hold can break in both modes.
     - low
     - The hold repair after the skew budgets buffers on the delayed
       banks' scan-data nets.
     - Sign-off hold in both modes at both grades (``asmrx_portrait`` and
       ``asmrx_portrait_144``, +0.0555 ns in func and +0.0736 ns in
       shift at the fast corner); the scan-data hold table in
       ``runs/portrait.rst`` (+0.111 to +0.156 ns over all banks in func
       and shift); the scan shift of ``gate-portrait``.
