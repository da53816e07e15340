Turbo decoder
~~~~~~~~~~~~~

The decoder runs 8 iterations of max-log-MAP over the 147 trellis steps of
each constituent, two half-iterations an iteration: the first constituent in
natural order, then the second in interleaved order. ``turbo_control``
sequences the half-iterations and generates every address. ``siso`` holds
the datapath: the forward recursion (``acs_forward``), the backward
recursion (``acs_backward``), ``branch_store``, the two state-metric windows
``u_state_metric_0`` and ``u_state_metric_1`` and the boundary metrics.
The extrinsic memory ``u_extrinsic`` sits in ``turbo_control``, and so do
``interleaver`` and ``crc_check``.

Both recursions advance one trellis step a cycle. The block is cut into
windows of 64 steps (steps 0 to 63, 64 to 127 and 128 to 146). The forward
recursion runs through all 147 steps without a break, and the backward
recursion on window ``w`` runs while the forward recursion is on window
``w + 1``. Each backward window starts from the metrics that the backward
recursion of the same constituent reached at that window boundary in the
previous iteration.

Fixed point
^^^^^^^^^^^

All values are two's complement unless marked unsigned.

==========================  =========  ===========================================
quantity                    width      definition
==========================  =========  ===========================================
systematic ``x``, parity    8          LLR bytes as read, positive for bit 0
``y``
a-priori ``a``              9          extrinsic word bits 8:0; 0 in the first
                                       half-iteration and at tail steps
branch systematic ``lu``    10         ``x + a``, range -383 to 382, no saturation
branch parity ``lp``        8          ``y``
branch sum                  11         ``lu + lp``
state metric (recursion)    12         modulo 4096, see below
state metric (stored)       8          unsigned distance below the best state,
                                       saturated to 255
extrinsic ``e``             12         see below, range -1916 to 1916
stored extrinsic            9          ``(3 e + 2) >> 2`` (arithmetic shift),
                                       saturated to -255 and 255
a-posteriori value          13         ``lu + e``
==========================  =========  ===========================================

The extrinsic word holds the stored extrinsic value in bits 8:0 and zero in
bits 15:9, which are ignored on reading.

Trellis and branch metrics
^^^^^^^^^^^^^^^^^^^^^^^^^^

A state is ``s = 4 a1 + 2 a2 + a3`` as in the code model. Input ``u`` from
state ``s`` gives ``a0 = u ^ a2 ^ a3``, parity ``p = a0 ^ a1 ^ a3`` and next
state ``4 a0 + 2 a1 + a2``. The branch metric of a transition is

.. math::

   \gamma(u, p) = (1 - u) \, l_u + (1 - p) \, l_p

so the four values of a step are ``lu + lp``, ``lu``, ``lp`` and 0. We use
this one-sided form instead of the symmetric one because it needs no halving
and every branch metric is a plain register or the precomputed sum.

Recursions and normalization
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The forward metric ``A_k(s)`` is the metric entering step ``k`` and the
backward metric ``B_{k+1}(s')`` the one leaving it.

.. math::

   A_{k+1}(s') = \max_{s \to s'} \left( A_k(s) + \gamma_k \right), \qquad
   B_k(s) = \max_{s \to s'} \left( B_{k+1}(s') + \gamma_k \right)

The recursions keep 12-bit metrics and never normalize them. Additions wrap
modulo 4096, and ``x >= y`` is decided by bit 11 of ``x - y`` being 0. This
is exact while every two compared values differ by less than 2048. With
``|lu| + |lp| <= 511`` a step, every state is reachable from every other in
3 steps, and every starting spread is at most 255, the spread of the metrics
stays below ``3 x 511 = 1533``, and two candidates of one ACS differ by at
most ``1533 + 511 = 2044``.

Starting values:

===================================  ======================================
metric                               value
===================================  ======================================
``A_0``                              0 for state 0, -255 for the others
``B_147`` (window 2)                 0 for state 0, -255 for the others
``B_64``, ``B_128`` in iteration 0   0 for every state
``B_64``, ``B_128`` afterwards       ``-d`` of the saved boundary metrics
===================================  ======================================

A metric is stored in 8 bits as ``d(s) = min(255, M - m(s))``, where ``M``
is the largest of the eight metrics, so the best state stores 0. The window
memory word holds state ``s`` in bits ``8 s + 7`` to ``8 s``. The backward
recursion saves ``B_64`` and ``B_128`` in the same format, one pair for each
constituent (256 flops).

Extrinsic value and decisions
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

For step ``k`` and each transition ``s -> s'`` with input ``u`` and parity
``p``, the decoder forms, modulo 4096,

.. math::

   m(s, s') = B_{k+1}(s') - d_k(s) + (1 - p) \, l_p

where ``d_k`` is the stored forward metric. The extrinsic value is
``e = max_{u=0} m - max_{u=1} m``, taken as a 12-bit signed value. The
systematic term is left out of ``m`` because it is common to every
transition with ``u = 0``, so ``e`` is the a-posteriori value less
``lu``. The compared values differ by at most ``1533 + 255 + 128 = 1916``.

Every half-iteration writes the stored extrinsic value of its steps below
144 to the word of the step's natural bit index: ``k`` for the first
constituent and ``pi(k)`` for the second. The next half-iteration reads its
a-priori value from the same word. The scale of 3/4 compensates the
overestimate of max-log-MAP.

In the last half-iteration, bit ``pi(k)`` is decided 1 when ``lu + e < 0``
and 0 otherwise (0 on a tie), and written into ``crc_check``.

Information bits and CRC
^^^^^^^^^^^^^^^^^^^^^^^^

``info_bits`` holds ``u[k]`` in bit ``143 - k``, so bits 143 to 16 are the
message words 0 to 3 as they leave on the message port, and bits 15 to 0
are the received CRC with its most significant bit in bit 15. Once the last
half-iteration has written its decisions, ``crc_check`` runs the CRC over
bits 143 to 16, eight bits a cycle with the most significant bit first, and
compares the result with bits 15 to 0. ``crc_pass`` holds until the next
``start`` and ``info_bits`` until the last half-iteration of the next
decode.

Schedule
^^^^^^^^

Cycle ``t`` counts from 0 at the first LLR read of a half-iteration. The
forward recursion reads step ``k`` at ``t = k``. The backward recursion
reads the branch inputs of its ``i``-th step at ``t = r``:

=========  =================  ====================  ================
window     steps              ``r``                 extrinsic write
=========  =================  ====================  ================
0          63 down to 0       67 to 130             74 to 137
1          127 down to 64     131 to 194            138 to 201
2          146 down to 128    195 to 213            205 to 220
=========  =================  ====================  ================

Every stage of a step, with ``t = k`` for the forward stages and ``t = r``
for the backward stages:

==============  ==========================================================
cycle           work
==============  ==========================================================
``k``           LLR word and a-priori value read
``k + 2``       read data in, branch inputs formed
``k + 3``       forward ACS of step ``k``, ``branch_store`` written, first two
                levels of the maximum of ``A_k``
``k + 4``       last level of the maximum, ``d_k`` written to window ``k[6]``
                at address ``k[5:0]``
``r``           ``branch_store`` read
``r + 1``       branch sum formed, ``d_k`` read from the window memory
``r + 2``       backward ACS of step ``k``, ``lp`` added to every ``B_{k+1}``
``r + 3``       16 transition metrics, first level of maxima
``r + 4``       second and third level of maxima
``r + 5``       ``e``
``r + 6``       scaling and saturation, decision
``r + 7``       extrinsic word and decision written
==============  ==========================================================

A half-iteration takes ``P = 221`` cycles: its last extrinsic write is at
``t = 220``, and the next half-iteration reads at ``t = 0`` one cycle later.
With ``start`` in cycle 0, half-iteration ``h`` (0 to 15) begins at cycle
``1 + 221 h``, the CRC starts at cycle 3537 and takes 16 cycles, and
``done`` is high in cycle

.. math::

   L = 1 + 16 P + 16 = 3553

``branch_store`` entry ``k[5:0]`` holds step ``k`` in windows 0 and 2 and
entry ``63 - k[5:0]`` in window 1. The backward recursion on window ``w``
reads each entry in exactly the cycle in which the forward recursion on
window ``w + 1`` overwrites it, so the read sees the old value. Window
memory 0 is read by the backward recursion on window 0 up to ``t = 131`` and
written by the forward recursion on window 2 from ``t = 132``.

The boundary metrics ``B_64`` and ``B_128`` leave the backward register at
``t = 197`` and 216 and are loaded into the forward register, which is idle
after ``t = 149``. The normalizer then treats them like forward metrics at
``t = 198`` and 217, and the boundary registers take them at the end of
``t = 199`` and 218.

LLR buffer reads
^^^^^^^^^^^^^^^^

The read port has no handshake. The top routes ``llr_read`` and
``llr_address`` to the LLR buffer that ``engine_control`` selected for the
decode and returns that buffer's read data, which must arrive exactly two
cycles after the read. Every half-iteration reads words 0 to 146 once,
in natural order for the first constituent and at ``pi(k)`` (words 144 to
146 for the tail) for the second. The buffer is read in every half-iteration,
so it must not be written until ``done`` or ``abort``.

Extrinsic memory ports
^^^^^^^^^^^^^^^^^^^^^^

Port A reads only for the forward recursion and port B writes only for the
backward recursion. Within a half-iteration the forward recursion reads
steps of window ``w + 1`` or later while the backward recursion writes steps
of window ``w``. The two steps differ, and the natural order and ``pi`` are
both one-to-one, so the two ports never address one word in one cycle. The
next half-iteration reads only after the last write of the current one. An
assertion in ``turbo_control`` checks this in simulation.

Abort and reset
^^^^^^^^^^^^^^^

``abort`` clears the schedule, every valid bit of the pipeline and the CRC
sequence in the next cycle, and no ``done`` follows. Stale memory contents
are harmless: the first half-iteration reads no a-priori values, the first
iteration uses no saved boundary metrics, and every window word, branch
entry and decision is written before it is read. A core reset has the same effect at
once and also clears ``crc_pass``. The datapath registers, the memories and
``info_bits`` are not reset.

Verification
^^^^^^^^^^^^

The decoder model computes the same fixed point step by step, and the
vector generator checks every case once more with unbounded metrics, which
must give the same decisions and extrinsic values. The unit test runs 30
cases from the model: clean, moderate, weak and saturated bursts, random
bytes, constant words, four aborted decodes and one reset in mid-decode,
each followed by a full decode. It compares ``crc_pass``, ``info_bits`` and
the cycle of ``done`` in every case, and the value and cycle of all 2,304
extrinsic writes in 11 of them. After an abort or reset it checks that the
decoder is idle from the next cycle. It passes in both simulators.

Against a floating-point max-log-MAP decoder without the 3/4 scale, on the
same 8-bit inputs (BPSK with noise, LLR scales of 20 and 45, 80 frames a
point), the fixed-point decoder made no more frame errors at any point:

==========  =============  ===========  ==============
Eb/N0 (dB)  LLR scale      fixed point  floating point
==========  =============  ===========  ==============
1.0         20 / 45        57 / 65      61 / 70
1.5         20 / 45        35 / 37      45 / 45
2.0         20 / 45        18 / 11      20 / 14
2.5         20 / 45        7 / 5        8 / 9
==========  =============  ===========  ==============

Synthesis of ``turbo_control`` alone at the slow corner gives 11,381 cells
(2,762 flops and 69 clock gates) besides the three memories. The clock is
met by the synthesis estimate of the layout, which puts about 2.6 ns of
slack within reach of a build for speed. The latest paths are the backward
ACS with its window-start multiplexer, the normalizer and the levels of the
extrinsic maxima. A timing report on the unplaced netlist, without the
buffers that synthesis leaves to layout, shows the normalizer's last stage
into the clock-gated boundary registers 0.5 ns short and the backward ACS
0.05 ns short. All of these figures come from synthesis alone, before
placement.

Ports
^^^^^

``turbo_control``:

====================  =====  ================================================
port                  dir    description
====================  =====  ================================================
``clk``               in     core clock
``rst_n``             in     core reset, active low
``scan_en``           in     to the clock gate
``test_mode``         in     to the memory wrappers
``start``             in     one-cycle start of a decode
``abort``             in     one-cycle abort
``done``              out    one-cycle pulse when ``crc_pass`` is valid
``crc_pass``          out    CRC of the decisions matches
``info_bits[143:0]``  out    decisions, ``u[k]`` in bit ``143 - k``
``llr_read``          out    LLR buffer read
``llr_address[7:0]``  out    LLR word address
``llr_rdata[31:0]``   in     LLR word, two cycles after ``llr_read``
====================  =====  ================================================

``siso``:

=======================  =====  ============================================
port                     dir    description
=======================  =====  ============================================
``clk``, ``rst_n``       in     gated clock and core reset
``scan_en``              in     to the clock gates of the register arrays
``test_mode``            in     to the window memories
``abort``                in     clears the valid bits
``constituent``          in     0 natural order, 1 interleaved order
``apriori_enable``       in     not the first half-iteration
``first_iteration``      in     start windows 0 and 1 from equal metrics
``decision_enable``      in     last half-iteration
``forward_valid``        in     forward read of ``forward_step`` this cycle
``forward_step[7:0]``    in     step ``k``
``llr_rdata[31:0]``      in     LLR word, two cycles after the read
``apriori_rdata[15:0]``  in     extrinsic word, two cycles after the read
``backward_valid``       in     backward step at ``t = r``
``backward_first``       in     first step of a window
``backward_step[7:0]``   in     step ``k``
``backward_index[7:0]``  in     natural bit index of step ``k``
``extrinsic_write``      out    port B write
``extrinsic_address``    out    8 bits, natural bit index
``extrinsic_wdata``      out    16 bits
``decision_write``       out    decision of the last half-iteration
``decision_index[7:0]``  out    natural bit index
``decision_bit``         out    decided bit
=======================  =====  ============================================

``acs_forward`` (``clk``, ``load``, ``capture``, ``capture_metric[95:0]``,
``enable``, ``branch_systematic[9:0]``,
``branch_parity[7:0]``, ``branch_sum[10:0]``, ``metric[95:0]``) and
``acs_backward`` (the same branch inputs, ``enable``, ``window_first``,
``initial_metric[95:0]``, ``source_metric[95:0]``, ``metric[95:0]``) hold
state ``s`` in bits ``12 s + 11`` to ``12 s``. ``load`` sets ``A_0`` and ``capture`` loads ``capture_metric``.
``acs_backward`` uses ``initial_metric`` instead of its register on the
first step of a window and shows the metric it used on ``source_metric``.

``branch_store`` (``clk``, ``scan_en``, ``write``, ``write_address[5:0]``,
``write_data[17:0]``, ``read``, ``read_address[5:0]``, ``read_data[17:0]``)
holds ``lu`` in bits 17:8 and ``lp`` in bits 7:0. Read data is registered
and valid in the cycle after ``read``. Each entry, and each of the four
boundary registers in ``siso``, is loaded through a clock gate of its own
instead of a hold multiplexer on every bit.

``interleaver`` (``clk``, ``rst_n``, ``start``, ``advance``, ``index[7:0]``,
``permuted[7:0]``) sets ``index`` and ``permuted`` to 0 on ``start`` and
steps them to ``k + 1`` and ``pi(k + 1)`` on ``advance``, using
``pi(k + 1) = pi(k) + g(k)`` with ``g`` alternating between 125 and 53.

``crc_check`` (``clk``, ``rst_n``, ``abort``, ``bit_write``,
``bit_index[7:0]``, ``bit_value``, ``start``, ``done``, ``pass``,
``info_bits[143:0]``) stores decisions by natural index. ``start`` in
cycle ``c`` takes the first byte in the same cycle, and ``done`` is high in
cycle ``c + 16``.
