Canceller
~~~~~~~~~

After a CRC pass the canceller rebuilds the burst from the decoded
information bits and the demodulator's estimates, and subtracts it from
the slot with a read-modify-write of every slot word that the burst
covers. The search then runs again on the residual.

Re-encoding
^^^^^^^^^^^

``turbo_encoder`` runs both constituents of the turbo code in step, one
data symbol a cycle, and gives the dibit ``(b0, b1) = (c[2m], c[2m+1])``
of data symbol ``m = 0`` to ``149``:

==================  ===========================================
``m``               dibit
==================  ===========================================
``< 144``, even     ``u[m]``, ``p1[m]``
``< 144``, odd      ``u[m]``, ``p2[m]``
``144 + t``         ``x1[t]``, ``p1[144 + t]`` (first tail)
``147 + t``         ``x2[t]``, ``p2[144 + t]`` (second tail)
==================  ===========================================

The first constituent takes ``u[m]`` and the second ``u[pi(m)]``, with
``pi(m)`` from an ``interleaver`` instance. ``u[k]`` is ``info_bits[143 - k]``.
During the first tail the second constituent holds its state. The dibits
of the whole burst are then the training dibits for ``n < 32``, the
encoder's for ``n = 32`` to ``181``, and ``00`` for 182 and 183.

Remodulation
^^^^^^^^^^^^

Every symbol of the burst is a unit phasor ``s_n = e^{j alpha_n}`` with
``alpha_n = n pi/4 + (2 q_n + 1) pi/4`` and the quadrant index
``q_n = 2 b1 + (b0 xor b1)``. An off-time sample is the mean of two such
phasors, ``(s_n + s_(n+1)) / 2 = cos(D/2) e^{j(alpha_n + D/2)}``, where
``D = alpha_(n+1) - alpha_n`` depends only on
``dq = (q_(n+1) - q_n) mod 4``. So every sample of the pulse and channel
model is an amplitude from a set of four times one table phasor.

With the phase accumulator ``Theta_i = (2 phi0 + i f) mod 2^17`` (half-LSB
resolution), the sample ``i`` of the burst (``n = i >> 1``) is built from
the phase ``P_i`` and amplitude ``M_i``:

=========================  ==================================================  =========
sample                     ``P_i`` (modulo 65536)                              ``M_i``
=========================  ==================================================  =========
``i = 2n``                 ``(Theta_i >> 1) + 8192 n + 8192 (2 q_n + 1)``      ``A``
``i = 2n + 1 < 367``       the same plus ``H[dq]``                             ``A1`` if ``dq`` is 0 or 3,
                                                                               ``A2`` otherwise
``i = 367``                as ``i = 2n``                                       ``A3``
``i < 0`` or ``i > 367``   any                                                 0
=========================  ==================================================  =========

``H`` = 4096, 12288, -12288, -4096 for ``dq`` = 0 to 3, and

.. math::

   A_1 = (473 A + 256) \gg 9, \qquad A_2 = (196 A + 256) \gg 9, \qquad
   A_3 = (A + 1) \gg 1

for ``cos(pi/8)``, ``cos(3 pi/8)`` and the last half-pulse. The phasor of
``P`` uses the demodulator's 64-entry octant table. With ``p = P[15:7]``
and ``(c, s)`` taken from the table as in the derotator, the quadrant
``p[8:7]`` gives the signed pair

=====  ================
``q``  ``(Cp, Sp)``
=====  ================
0      ``(c, s)``
1      ``(-s, c)``
2      ``(-c, -s)``
3      ``(s, -c)``
=====  ================

and the replica is ``xI = (M Cp + 128) >>> 8``, ``xQ = (M Sp + 128) >>> 8``
(9-bit signed). The new sample is ``sat_8(r - x)`` on I and on Q.

Read-modify-write
^^^^^^^^^^^^^^^^^

The burst covers words ``o >> 2`` to ``(o + 367) >> 2``, ``N = 92`` words
when ``o mod 4`` is 0 and 93 otherwise. Word ``k`` of these is read
(``R_k``) and written back whole (``W_k``), samples outside the burst
unchanged. Requests follow one fixed order:

``R0, R1, R2, W0, R3, W1, R4, W2, ... , R(N-1), W(N-3), W(N-2), W(N-1)``

A read waits only for the request register, a write also for its read data
and its replica. So at most three read words wait at any time, and the
three-entry read buffer never refuses a response. Every request carries
the stream and half of the start, so ``slot_port`` drops the late writes of
an abandoned cancellation. Request outputs are registered, and the read
data is registered on arrival before the subtraction, because this path
runs from the decoder area to the slot buffers.

Schedule
^^^^^^^^

Cycle 0 is the ``start`` cycle. With ``req_ready`` always high, ``R_k`` is
issued in cycle ``k + 1`` for ``k < 3`` and ``2k + 1`` after, ``W_k`` in
cycle ``2k + 6``, and ``done`` is high in cycle ``2N + 5``, one cycle
after the last write is accepted:

.. math::

   L_{cancel} = 2 N + 5 = 189 \text{ or } 191 \text{ cycles}

The replica of word ``k`` is complete at the end of cycle ``2k + 4``, just
in time for its subtraction in cycle ``2k + 5``. A cycle of ``req_ready``
low holds the request order; the replica generator then waits while its
output word is not yet used, so the written words are the same as without
stalls and the latency grows by at most the stalled cycles. Responses of
reads accepted before an ``abort`` are dropped.

Size and timing
^^^^^^^^^^^^^^^

Synthesis of ``canceller`` alone, under the same conditions as the
demodulator, gives 5,646 cells with 614 registers, and meets the clock by
0.09 ns on the synthesis estimate of the layout. The latest path is the
load of the phase accumulators from the ``phase``, ``freq`` and ``offset``
arguments in the ``start`` cycle (two adds). These are estimates before
layout. The request outputs, the read data buffer and the replica word
are all registers, so the read-modify-write path has a register at each
end of the wires to the slot buffers.

Ports
^^^^^

``canceller`` has its registers behind one clock gate, enabled from
``start`` to ``done``.

=======================  =====  =================================================
port                     dir    use
=======================  =====  =================================================
``clk``, ``rst_n``,      in     core clock, reset, clock-gate scan enable
``scan_en``
``start``, ``abort``     in     handshake with ``engine_control``
``done``                 out    one cycle after the last write
``stream[2:0]``,         in     slot to modify
``half``
``offset[7:0]``          in     ``o``
``amplitude[7:0]``       in     ``A`` from the demodulator
``phase[15:0]``          in     ``phi0`` from the demodulator
``freq[15:0]``           in     ``f`` from the demodulator
``info_bits[143:0]``     in     decoded bits, ``u[k]`` in bit ``143 - k``
``req_valid``,           out    slot-buffer request (reads and writes)
``req_write``,
``req_stream[2:0]``,
``req_half``,
``req_word[7:0]``,
``req_wdata[63:0]``
``req_ready``            in
``rsp_valid``,           in     read data, three cycles after acceptance
``rsp_data[63:0]``
=======================  =====  =================================================

``turbo_encoder`` (``clk``, ``rst_n``, ``start``, ``advance``,
``info_bits[143:0]``, ``dibit[1:0]``) restarts at ``m = 0`` on ``start``
and steps to ``m + 1`` on ``advance``; ``dibit`` is ``(b0, b1)`` of data
symbol ``m``, as a combinational function of its registers.

``remodulator`` (``clk``, ``rst_n``, ``load``, ``advance``,
``phase[15:0]``, ``freq[15:0]``, ``amplitude[7:0]``, ``offset[7:0]``,
``dibit_take``, ``dibit[1:0]``, ``replica_take``, ``replica_valid``,
``replica[71:0]``) builds the replica of two samples a cycle, word by word
from word ``o >> 2``, in three register stages (phases, table phasors,
scaled samples). It takes the training dibits itself and pulls the
encoder's dibit of each data symbol with ``dibit_take``. ``replica`` holds
one word, sample ``j`` as ``xI`` in bits ``18j + 8`` to ``18j`` and ``xQ``
above it, while ``replica_valid`` is high; the stages wait while a full
word is not taken (``replica_take``). Both use the ``octant_table`` of the
demodulator.
