Demodulator
~~~~~~~~~~~

The demodulator takes one candidate (stream, half, offset ``o`` and search
frequency ``f``), estimates the burst's phase and amplitude from the
training sequence, tracks the phase over all 184 symbols with a
decision-directed carrier loop and writes the 300 channel LLRs into the
LLR buffer chosen by the engine. At the end it hands the amplitude, phase
and frequency estimates to the canceller.

It reads the on-time samples ``r_n = r(o + 2n)``, ``n = 0`` to ``183``,
twice: a training pass over ``n < 32`` and a tracking pass over all 184
symbols. Both passes use one derotator, which sits inside the carrier
loop (``carrier_loop``).

Derotator
^^^^^^^^^

The derotator turns a sample by ``-phi`` for a 16-bit phase ``phi``. It
uses the top 9 bits ``p = phi[15:7]`` and a 64-entry octant table taken at
the centre of each step, so the angle applied is ``(p + 0.5) 2 pi / 512``.

.. math::

   C[a] = \mathrm{round}(255 \cos((a + 0.5) \pi / 256)), \qquad
   S[a] = \mathrm{round}(255 \sin((a + 0.5) \pi / 256)), \qquad a = 0 \ldots 63

``round`` is to nearest; no entry lies on a half. With ``a = p[5:0]``, the
pair ``(c, s)`` is ``(C[a], S[a])`` when ``p[6]`` is 0 and
``(S[63 - a], C[63 - a])`` when it is 1. The quadrant ``q = p[8:7]`` is
applied to the sample first, as an exact 9-bit turn by ``-q pi/2``:

=====  ====================
``q``  ``(I', Q')``
=====  ====================
0      ``(I, Q)``
1      ``(Q, -I)``
2      ``(-I, -Q)``
3      ``(-Q, I)``
=====  ====================

and then ``yI = I' c + Q' s``, ``yQ = Q' c - I' s``, exact, 18-bit signed.
A burst of amplitude ``A`` gives ``|yI|`` and ``|yQ|`` of about ``180 A``.

Training pass
^^^^^^^^^^^^^

Symbol ``n < 32`` is derotated by ``theta_n = n (f + 8192) mod 65536``,
which removes the search frequency and the pi/4 turn of each symbol. With
the training dibit ``(b0, b1)`` of symbol ``n`` and
``(a, b) = (1 - 2 b0, 1 - 2 b1)``, the two half correlations are

.. math::

   Z_1 = \sum_{n=0}^{15} y_n \, (a_n - j b_n), \qquad
   Z_2 = \sum_{n=16}^{31} y_n \, (a_n - j b_n)

each accumulated exactly in 24-bit signed real and imaginary parts. The
angle of ``Z_1`` is the burst's phase at ``n = 7.5`` and that of ``Z_2``
the phase at ``n = 23.5``, both relative to the search frequency. Each
magnitude is about ``16 \cdot 255 \sqrt{2} A``.

We do not trust the search frequency. For the stronger burst of the
collision case below its error is about 550 codes rms, which turns the phase by 48
degrees over half the training sequence and is far outside the carrier
loop's pull-in. The difference of the two half angles measures that error
directly from the known symbols, so the tracking pass starts with the
residual removed. It also gives the phase at symbol 0 rather than at the
middle of the training, which the loop needs as its start value.

A CORDIC in vectoring mode, one iteration a cycle, gives angle and
magnitude, first of ``Z_1`` and then of ``Z_2``:

* ``X = ZI >>> 6``, ``Y = ZQ >>> 6`` (18-bit signed, widened to 20 bits).
  If ``X < 0``, both are negated and the angle starts at 32768, otherwise
  at 0.
* For ``i = 0`` to ``13``: if ``Y >= 0``, ``X += Y >>> i``,
  ``Y -= X >>> i`` (both from the old values) and the angle grows by
  ``T[i]``; otherwise the signs are swapped and the angle shrinks by
  ``T[i]``. ``T`` = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10,
  5, 3, 1 (``round(atan(2^-i) 32768 / pi)``). The angle is modulo 65536.
* The final angle and ``X`` are ``alpha_1`` and ``mag_1`` for ``Z_1``,
  and ``alpha_2`` and ``mag_2`` for ``Z_2``.

The training results are then, with 16-bit wrap-around where noted:

===============  ===========================================================
result           definition
===============  ===========================================================
``delta``        ``alpha_2 - alpha_1``, as a 16-bit signed value
``f'``           ``f + ((delta + 8) >>> 4)``, modulo 65536, the loop frequency
``phase0``       ``alpha_1 - ((15 delta + 16) >>> 5)``, modulo 65536
``A``            ``min(255, (221 (mag_1 + mag_2) + 32768) >> 16)``
``k``            ``floor(log2 A)``, or 0 when ``A`` is 0
===============  ===========================================================

``delta / 16`` is the residual frequency a symbol and ``phase0`` the phase
at symbol 0, 7.5 symbols before the centre of ``Z_1``. The residual is
unambiguous for a search error of less than 2048 codes (11 degrees a
symbol). 221 / 65536 stands for
``64 / (32 \cdot 255 \sqrt{2} \cdot 1.64676)``.

Carrier loop
^^^^^^^^^^^^

The tracking pass starts with ``phi_0 = phase0`` and an integrator
``w_0 = 0`` (16-bit, modulo 65536), at the loop frequency ``f'``. For
``n = 0`` to ``183``:

1. ``y_n`` is ``r_n`` derotated by ``phi_n``.
2. The decision ``(b0, b1)`` is the training dibit for ``n < 32``, and
   otherwise ``b0 = 1`` when ``yI < 0`` and ``b1 = 1`` when ``yQ < 0``.
3. The phase error ``e = a yQ - b yI`` is, with ``u = yQ - yI`` and
   ``v = yQ + yI`` (19-bit signed), ``u``, ``v``, ``~v`` or ``~u`` for
   ``(a, b)`` = (+1, +1), (+1, -1), (-1, +1) or (-1, -1). It is built as
   one add of the operands ``yQ`` or ``~yQ`` and ``~yI`` or ``yI`` with a
   carry in of 1 when ``b = +1``. The ones' complement keeps an incrementer
   out of the loop and costs half an LSB of a value near ``255 A`` a
   radian.
4. ``ec = clamp(e, -2^(10+k), 2^(10+k) - 1)``. For a phase error of
   ``delta`` radians, ``e`` is about ``360 A sin(delta)``, so the clamp
   only acts on errors beyond about 1.4 to 2.8 times the amplitude.
5. The proportional and integral terms are
   ``P = floor(ec 2^(3 - k - kp))`` and
   ``G = floor(ec 2^(1 - k - ki) + 1/2)``, with ``kp`` and ``ki`` the gain
   selects (LOOP register, reset 3 and 6). ``G`` is rounded to nearest,
   halves up. It equals ``(H + 1) >>> 1`` with
   ``H = floor(ec 2^(2 - k - ki))``.
6. ``phi_(n+1) = phi_n + f' + 8192 + w_n + P`` and ``w_(n+1) = w_n + G``,
   both modulo 65536.

The integrator value of symbol ``n`` enters the phase of symbol ``n + 1``
and its update enters from symbol ``n + 2``, which keeps the add of
``f' + 8192 + w_n`` out of the loop's critical cycle. Because ``A / 2^k``
lies between 1 and 2, the loop gains a phase LSB of error at the reset
selects are 0.035 to 0.069 (proportional) and 0.0011 to 0.0022
(integral). That is a natural frequency of 0.033 to 0.047 radian a symbol
and a damping of 0.5 to 0.7. The loop is narrow on purpose. The training
leaves a residual frequency of about 100 codes rms under a burst 4 dB
weaker, and the loop pulls that in over the first 40 to 60 symbols, while
it averages the other burst's symbols, which move its error by about 0.4
radian rms a symbol. The old error clamp at ``2^(8+k)`` cut the error at
20 to 40 degrees, so under that interference the wrong decisions of a few
symbols outweighed the correct ones and the integrator ran away.

Both selects remain free. The same selects with shifts 2 and 4 smaller
(the earlier scaling) decode the collision case below in 2 of 40 draws.

The later reduction of both gains after a count of data symbols changes
only the shift amounts ``kp`` and ``ki`` in step 5.

The loop closes in two cycles. The first cycle takes ``phi`` through the
table and the two multiply-adds into the ``yI``, ``yQ`` registers; the
second forms ``u``, ``v``, the decision, ``ec``, ``P`` and the new
``phi``. ``phi_n + f + 8192 + w_n`` is added in the first cycle, so the
second ends with one 16-bit add.

The gain selects are copied at ``start`` into two 4-bit registers,
``proportional_select`` and ``integral_select``, and the loop reads them
only from there. The copy keeps the configuration path out of the loop's
second cycle, and a change of the LOOP snapshot during a demodulation has
no effect on it. The shifters take selects up to 15 (shifts up to 22
places) and are exact for all of them, although the LOOP register gives
only 0 to 7. A later change of the gains within a burst then only needs
new next-state logic for the two registers (see Gain-drop ECO).

LLRs
^^^^

Data symbol ``m = n - 32`` (``n = 32`` to ``181``) gives the LLRs of coded
bits ``c[2m]`` and ``c[2m+1]``:

.. math::

   L = \mathrm{sat}_8(y \ggg (k + 3))

from ``yI`` and ``yQ`` respectively (arithmetic shift, saturation to -128
and 127). A burst of amplitude ``A`` gives LLRs of magnitude about 22 to 45.

They are written into the LLR buffer word map with byte masks, at most two
writes a symbol. The interleaver keeps the parity of its index, so the
second parity of an even step is always punctured, and an odd word gets its
byte 2 from the odd step ``j`` with ``pi(j)`` equal to that word.

================  =========================================  ===================
symbol            first write (word, bytes written)          second write
================  =========================================  ===================
``m < 144`` even  ``m``: 0 ``L(c[2m])``, 1 ``L(c[2m+1])``,   none
                  2 zero, 3 zero
``m < 144`` odd   ``m``: 0 ``L(c[2m])``, 1 zero, 3 zero      ``pi(m)``: 2
                                                             ``L(c[2m+1])``
``m = 144 + t``   ``144 + t``: 0 ``L(c[2m])``, 1             none
(``t < 3``)       ``L(c[2m+1])``
``m = 147 + t``   ``144 + t``: 3 ``L(c[2m])``, 2             none
                  ``L(c[2m+1])``
================  =========================================  ===================

So every byte of words 0 to 146 that the decoder reads is written once
per burst. ``pi`` of the odd steps follows ``pi(1) = 125`` and
``pi(m + 2) = pi(m) + 34 mod 144``.

Estimates for the canceller
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The loop's accumulated correction ``c_n`` (24-bit signed, exact, no wrap
within a burst) follows ``c_0 = 0``, ``c_(n+1) = c_n + w_n + P_n``, so that
``phi_n = phase0 + n (f + 8192) + c_n`` modulo 65536. Two sums over the
last 128 symbols give a straight-line fit of the phase, and the derotated
magnitudes over the same symbols give the amplitude:

.. math::

   S_1 = \sum_{n=56}^{119} c_n, \qquad S_2 = \sum_{n=120}^{183} c_n, \qquad
   R = \sum_{n=56}^{183} (|yI_n| + |yQ_n|)

=================  ==================================================================
output             definition (phase and frequency modulo 65536)
=================  ==================================================================
``est_amplitude``  ``min(255, (91 R + 2^21) >> 22)``
``est_freq``       ``f' + F`` with ``F = (S_2 - S_1 + 2048) >>> 12``
``est_phase``      ``phase0 + ((S_1 + S_2 + 64) >>> 7) - ((239 F + 1) >>> 1)``
=================  ==================================================================

``(S_1 + S_2) / 128`` is the correction at ``n = 119.5`` and ``F`` the
residual frequency a symbol, so ``est_phase`` is the phase of sample 0 of
the burst in the pulse and channel model. Skipping the first 56 symbols
keeps the pull-in out of the fit. ``91 / 2^22`` stands for
``1 / (128 \cdot 255 \sqrt{2})``. The training amplitude ``A`` is used
only for ``k``, because a residual frequency of a few degrees a symbol
lowers ``|Z|`` by several percent, while ``R`` is taken after the loop
has removed it.

With the model, 20 bursts of amplitude 20 to 60 at noise of rms 3 and a
search frequency error of rms 0.03 radian a symbol leave a replica error
of -24 to -45 dB of the burst power (median -34 dB), and the phase and
frequency errors are 2.3 degrees and 0.019 degree a symbol rms.

``G`` is rounded because a truncated ``G`` loses half an LSB a symbol on
average with noise. At the low integral gain the loop then holds a
standing phase error of about ``2^(k + ki - 2) / (360 A)`` radian, about
-2.5 degrees, to make up for it. With ``G`` truncated the same 20 bursts
give 3.0 degrees rms and a median replica error of -29 dB.

Decode rates
^^^^^^^^^^^^

The collision case of the specification has burst B (30 LSB, frequency
-24 codes) at offset 0, whose training is clear, under burst A (48 LSB,
16 codes) at offset 64, 4 dB stronger, with noise of 2 LSB rms. We
demodulate A with this model at the frequency that the search model gives
for offset 64, or at A's true frequency, and decode it with the decoder's
model, over 40 draws of both phases and messages. Clean single bursts are
drawn with a random offset, a frequency within 0.3 radian a symbol and a
search error of 0.03 radian a symbol rms. The floating-point reference
receiver of the model tests, whose frequency search spans the whole
burst, is given for comparison. Every column uses the same draws.

=====================================  ===========  =========  =========
case (decoded, of 40)                  G truncated  G rounded  reference
=====================================  ===========  =========  =========
4 dB, search frequency                 29           30         17
4 dB, A's true frequency               32           31         19
6 dB (A = 60), search frequency        39           39         40
6 dB, A's true frequency               39           39         40
A alone, search frequency              40           40         40
A = 8, noise 3 LSB rms                 35           35         39
A = 6, noise 3 LSB rms                 23           25         31
A = 20, noise 8 LSB rms                34           35         39
=====================================  ===========  =========  =========

Over 200 draws of the 4 dB case, rounding decodes 142 and 143 against 135
and 140 with truncation, so the one draw lost at A's true frequency above
is noise. The earlier loop, with one correlation over the whole training,
the clamp at ``2^(8+k)`` and the smaller gain shifts, decoded the 4 dB
case in about 2 of 40 draws and the three clean cases in 21, 9 and 13.
At a search error of 0.2 radian a symbol rms (2,090 codes) the split
training aliases now and then, and 28 of 40 such bursts decode against 30
with the earlier loop.

In the whole chain (search, demodulation, decoder, canceller and engine,
12 search lanes) the collision case gives both messages, A first, for 14
of 20 scenario seeds (13 with ``G`` truncated), against none with the
earlier loop. B fails after A in 4 of the 20, because the residual
frequency error of A's estimates (about 100 codes rms) leaves some of A
in the residual, and neither decodes in 2. At 6 dB the chain gave both messages for 19 of 20 seeds
with ``G`` truncated, against 6 with the earlier loop.

Schedule
^^^^^^^^

Cycle 0 is the ``start`` cycle. With ``req_ready`` always high:

=================  ===================================================
cycles             work
=================  ===================================================
1 to 4             first four word reads issued
5 to 36            training pass, one symbol a cycle
21                 last ``Z_1`` accumulation
37                 last ``Z_2`` accumulation
38                 CORDIC load of ``Z_1``
39 to 52           CORDIC iterations 0 to 13 of ``Z_1``
53                 CORDIC load of ``Z_2``, ``alpha_1`` and ``mag_1`` kept
54 to 67           CORDIC iterations 0 to 13 of ``Z_2``
68                 ``delta``, ``mag_1 + mag_2``
69                 ``k``, ``phi_0 = phase0``, loop frequency ``f'``
``70 + 2n``        symbol ``n`` through the table and multipliers
``71 + 2n``        symbol ``n`` decision and loop update, LLRs formed
``72 + 2n``        LLR write of symbol ``n``, fit and strength sums
``73 + 2n``        second LLR write of symbol ``n`` (odd ``m < 144``)
439 to 441         estimates
442                ``done``
=================  ===================================================

The latency from ``start`` to ``done`` is exactly 442 cycles, for every
offset and frequency.

Memory accesses
^^^^^^^^^^^^^^^

The demodulator only reads the slot buffers. Word ``w`` holds samples
``4w`` to ``4w + 3``, so the on-time samples of a burst are two a word, and
the first word of a pass holds only one when ``o mod 4`` is 2 or 3.
The training pass reads words ``o >> 2`` to ``(o + 62) >> 2`` (16 or 17)
and the tracking pass ``o >> 2`` to ``(o + 366) >> 2`` (92 or 93), in
order, as one stream of 108 to 110 reads. The two on-time samples of each
response are kept in a four-entry buffer; a read is issued only while
fewer than four words are buffered or in flight, so no response is ever
refused. The request outputs are registered.

A cycle of ``req_ready`` low delays the reads. While the buffer has a
sample for the next symbol the passes go on; when it runs empty the
current pass waits with all its state held, and the results are the same
as without stalls. The latency then grows by at most the number of stalled
cycles. A response is taken only when a read accepted three cycles before
belongs to the current run, so responses still in flight at an ``abort``
are dropped.

Size and timing
^^^^^^^^^^^^^^^

Synthesis of ``demod`` alone at the slow corner (8.333 ns, 250 ps
uncertainty, 2 ns port delays, kept registers) gives 9,886 cells with 833
registers, and meets the clock by 0.07 ns on the synthesis estimate of the
layout. The split training adds about 780 cells and 91 registers (the
first-half correlation, the first angle and magnitude, ``delta`` and the
CORDIC's second run). The rounded integral term adds 42 cells, and the
select registers with the shifters for selects up to 15 add 29 cells and
8 registers. Timed with ideal clocks and fan-out wires alone, before
repair, the worst paths are the amplitude exponent after the CORDIC
(-0.93 ns), the CORDIC (-0.85 ns), the first cycle of the carrier loop
(table and multipliers into ``yI`` and ``yQ``, -0.81 ns) and its second
cycle (decision, error, gain shift and add into ``phi``, -0.74 ns, and
into the integrator, -0.66 ns). These are estimates
before layout. About a third of the area is registers, most of them in the
four-entry sample buffer, the correlation, the CORDIC and the fit sums.

Ports
^^^^^

``demod`` has its registers behind one clock gate, enabled from ``start``
to ``done``.

=======================  =====  =================================================
port                     dir    use
=======================  =====  =================================================
``clk``, ``rst_n``,      in     core clock, reset, clock-gate scan enable
``scan_en``
``start``, ``abort``     in     handshake with ``engine_control``
``done``                 out    one cycle, estimates valid from then on
``stream[2:0]``,         in     slot to read
``half``
``llr_select``           in     LLR buffer to write (0 or 1)
``offset[7:0]``          in     sample offset ``o`` of symbol 0
``freq[15:0]``           in     search frequency ``f``
``kp_select[2:0]``,      in     loop gain selects from the LOOP register snapshot,
``ki_select[2:0]``              taken at ``start``
``req_valid``,           out    slot-buffer request, ``req_write`` always 0,
``req_write``,                   ``req_wdata`` always 0
``req_stream[2:0]``,
``req_half``,
``req_word[7:0]``,
``req_wdata[63:0]``
``req_ready``            in
``rsp_valid``,           in     read data, three cycles after acceptance
``rsp_data[63:0]``
``llr_write``,           out    one LLR word write a cycle, bit mask ``llr_wmask``
``llr_buffer``,
``llr_address[7:0]``,
``llr_wdata[31:0]``,
``llr_wmask[31:0]``
``est_amplitude[7:0]``   out    amplitude estimate
``est_phase[15:0]``      out    phase of sample 0
``est_freq[15:0]``       out    frequency a symbol
=======================  =====  =================================================

``carrier_loop`` holds the derotator and the loop registers, and
``octant_table`` holds ``C`` and ``S``:

=========================  =====  ==============================================
port                       dir    use
=========================  =====  ==============================================
``clk``, ``rst_n``         in     gated clock of ``demod``, reset
``load``                   in     ``phi = initial_phase``, ``w = 0``
``initial_phase[15:0]``    in
``freq[15:0]``             in     search frequency ``f``
``track``                  in     1 in the tracking pass, 0 in the training pass
``issue``                  in     sample enters the first cycle; in the training
                                  pass also ``phi += f + 8192``
``sample[15:0]``           in     ``I`` in bits 7:0, ``Q`` in bits 15:8
``update``                 in     second cycle of a tracking symbol
``known``,                  in     use the training dibit ``[1:0] = (b0, b1)``
``known_dibit[1:0]``
``exponent[2:0]``          in     ``k``
``proportional_select``    in     ``kp`` and ``ki``, 0 to 15, from the select
and ``integral_select``           registers of ``demod`` (4 bits each)
``y_i[17:0]``,             out    derotated sample (registered)
``y_q[17:0]``
``correction[16:0]``       out    ``w_n + P_n`` of the last update (registered)
=========================  =====  ==============================================
