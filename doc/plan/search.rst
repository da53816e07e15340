Search
~~~~~~

The search finds the training sequence of every burst in one stream and
slot half. It correlates the training differentially at each of the 145
sample offsets ``o = 0`` to ``144`` that is not marked tried, and keeps up
to 8 candidates sorted by metric, each with its offset, metric and a
frequency estimate.

Correlation
^^^^^^^^^^^

With ``r(i)`` the slot's sample ``i`` and ``t_n`` the training symbol
``n``, the differential correlation at offset ``o`` is

.. math::

   D(o) = \sum_{n=1}^{31} P(o + 2n) \, w_n, \qquad
   P(i) = r(i) \, r^*(i - 2), \qquad
   w_n = \sqrt{2} \, (t_n t_{n-1}^*)^*

Every ``t_n t*_{n-1}`` is an odd multiple of pi/4, so ``w_n = a_n + j b_n``
with ``a_n`` and ``b_n`` each +1 or -1, and the rotation needs only
additions. The differential product ``P`` does not depend on the offset, so
it is formed once per sample and shared by all lanes. A frequency error
``f`` a symbol turns every ``P`` by ``f``, so the angle of ``D`` is the
frequency estimate.

Fixed point, for 8-bit signed ``I`` and ``Q`` of each sample:

=========================  ===========================================  ======================
quantity                   definition                                   format
=========================  ===========================================  ======================
products                   ``I(i) I(i-2)``, ``Q(i) Q(i-2)``,            16-bit signed each
                           ``Q(i) I(i-2)``, ``I(i) Q(i-2)``
``P`` real, imaginary      ``I I' + Q Q'``, ``Q I' - I Q'``             17-bit signed
``x``, ``y``               ``(P + 4) >> 3``, arithmetic shift           14-bit signed
sum, difference            ``s = x + y``, ``d = x - y``                 15-bit signed
lane term                  see below                                    15-bit signed
``D`` real, imaginary      sum of the 31 lane terms, no saturation      19-bit signed
magnitude                  ``max + (min >> 2) + (min >> 3)`` of         19-bit unsigned
                           ``|Re D|`` and ``|Im D|``
metric                     magnitude, saturated to 65535                16-bit unsigned
=========================  ===========================================  ======================

``P w_n`` is ``(d, s)`` when ``a_n = b_n`` and ``(s, -d)`` otherwise, and
is negated when ``a_n = -1``:

==========  ==========  ==============  ================
``a_n``     ``b_n``     real term       imaginary term
==========  ==========  ==============  ================
+1          +1          ``d``           ``s``
+1          -1          ``s``           ``-d``
-1          +1          ``-s``          ``d``
-1          -1          ``-d``          ``-s``
==========  ==========  ==============  ================

The weights ``(a_n, b_n)`` for ``n = 1`` to ``31`` follow from the training
word:

.. code-block:: text

   n   1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16
   a   +  +  -  +  +  -  +  -  -  +  -  +  -  +  -  +
   b   +  +  -  -  -  +  -  -  +  +  +  +  +  +  -  +

   n  17 18 19 20 21 22 23 24 25 26 27 28 29 30 31
   a   -  -  -  -  +  -  -  +  +  -  +  -  +  +  +
   b   +  -  -  -  +  +  -  -  -  +  -  -  +  +  +

The bounds hold for any sample values, so no stage saturates before the
metric. A burst of amplitude ``A`` (sample LSBs) without noise gives a
metric of about ``5.5 A^2``, so the reset threshold of 0x0800 is met from
an amplitude of about 19. Noise alone, of rms 4 on I and on Q, gives a
largest metric in a slot of about 80.

The training itself has clean differential sidelobes: its aperiodic
differential autocorrelation peaks at 31 against at most 8.1 elsewhere.
Against the burst's own data the sidelobes are those of any 31-symbol
sequence. Over 1,000 model slots of one burst of amplitude 40 with noise
of rms 4, the largest metric more than one sample from the burst's offset
averages 0.36 of the peak and reached 0.62. The metric is not normalized
by the signal power, so a strong burst's sidelobes can pass a threshold
set for weak bursts, and those offsets cost attempts.

Frequency
^^^^^^^^^

The frequency estimate is the angle of ``D`` by a CORDIC in vectoring
mode, in the shared phase unit of 2 pi / 65536. With ``X`` and ``Y`` the
real and imaginary part of ``D`` (21-bit signed registers):

#. Prerotation. ``X >= 0`` gives ``(x, y, z) = (X, Y, 0)``. ``X < 0`` and
   ``Y >= 0`` give ``(Y, -X, 16384)``. ``X < 0`` and ``Y < 0`` give
   ``(-Y, X, 49152)``.
#. Fourteen iterations, ``k = 0`` to ``13``. If ``y >= 0``:
   ``x += y >> k``, ``y -= x >> k``, ``z += A_k``. Otherwise
   ``x -= y >> k``, ``y += x >> k``, ``z -= A_k``. Both shifts use the
   values before the iteration and are arithmetic.
#. The frequency is ``z`` modulo 65536, read as signed.

``A_k = round(atan(2^-k) 32768 / pi)``: 8192, 4836, 2555, 1297, 651, 326,
163, 81, 41, 20, 10, 5, 3, 1.

Candidate list
^^^^^^^^^^^^^^

The list holds up to 8 entries of offset, metric and frequency. While the
search runs, an entry holds ``X`` and ``Y`` in place of the frequency.

* At ``start`` the list is emptied, and all tried marks are cleared first
  when ``clear_tried`` is 1.
* Offsets are inserted in increasing order. An offset is inserted when it
  is not tried and its metric is at least ``threshold``. It goes ahead of
  every entry with a lower metric, and behind entries with an equal or
  higher one, so ties keep the lower offset first. When the list is full,
  the last entry is dropped, or the new one if its metric is not higher
  than the last.
* When all offsets are in, the CORDIC replaces ``X`` and ``Y`` of each entry
  by its frequency, head first, and ``done`` is asserted.
* ``cand_pop`` removes the head, marks its offset tried and moves the
  others up. It is obeyed only between ``done`` and the next ``start``
  and only when the list is not empty.
* ``abort`` empties the list and keeps the tried marks.

``engine_control`` sets ``clear_tried`` on the first search of a stream in
a slot and on the search after a CRC pass. A search after 8 failed
candidates runs with ``clear_tried`` at 0, so it returns the next 8 best
offsets.

Schedule
^^^^^^^^

The lanes work in ``N_p = ceil(145 / L)`` passes, ``L`` being
``SEARCH_LANES``. Pass ``p`` covers offsets ``pL`` to ``pL + L - 1`` with
lane ``l`` on offset ``pL + l``, and streams the samples ``pL`` to
``pL + L + 61`` through the shared front end, one sample a cycle. Lane
``l`` adds the term of sample ``pL + j`` at pass beat ``j = l + 2n``, so
its weight arrives through a shift register along the lanes, and the lanes
finish one after the other in lane order. A lane's result is read out in
the cycle after its last term and goes through the metric stages to the
list, so the readout of one pass overlaps the next pass. Offsets above 144
in the last pass are computed and dropped.

The sample stream is read from the slot buffer as the words
``floor(pL / 4)`` to ``floor((pL + L + 61) / 4)`` of each pass in turn. At
most 4 words are requested and not yet used, and the front end holds them
in a FIFO. With ``req_ready`` always high the stream never pauses. The
cycles from the ``start`` cycle to the ``done`` cycle are

.. math::

   T = 15 + N_p (L + 62) + 15 C

with ``C`` the number of entries at the end of the search (0 to 8). That
is 915 cycles at 16 lanes and a full list, 1,097 at 12 and 737 at 24. A
stall of ``req_ready`` delays the sample stream only when the FIFO runs
empty, and ``T`` then grows by the cycles that the stream pauses. The
model takes the ``req_ready`` sequence and gives the exact count, and
always high is its default.

The pipeline below counts from the cycle ``e`` in which a sample is in the
sample register. The first sample is there in cycle 6 when ``req_ready``
is high.

======================================  ===============
register                                cycle
======================================  ===============
sample and its lane-0 tap               ``e``
four products                           ``e + 1``
``x``, ``y``                            ``e + 2``
``s``, ``d`` and tap to the lanes       ``e + 3``
lane accumulator and ``finished``       ``e + 4``
readout                                 ``e + 5``
absolute values, tried lookup           ``e + 6``
larger and smaller part                 ``e + 7``
metric                                  ``e + 8``
list entry                              ``e + 9``
======================================  ===============

After the last offset of the last pass reaches the list, the CORDIC takes
15 cycles an entry (one load with the prerotation, 14 iterations), and
``done`` follows one cycle after the last entry.

Memory accesses
^^^^^^^^^^^^^^^

The search only reads (``req_write`` is 0, ``req_wdata`` is 0).
``req_stream`` and ``req_half`` are the ``stream`` and ``half`` inputs.
Every accepted request gets its response exactly 3 cycles later. Responses
that arrive after an ``abort`` for requests accepted before it are ignored,
so a search can start again in the cycle after an abort. Each pass reads
``floor((pL + L + 61) / 4) - floor(pL / 4) + 1`` words, 20 or 21 at 16
lanes, 200 words in all.

Size and timing
^^^^^^^^^^^^^^^

Synthesis of the unit alone at the slow corner (8.333 ns, 250 ps
uncertainty, 5% late derate, no port delays) gives the figures below. They
are estimates before layout.

=======  =======  =========  ==============
lanes    cells    registers  slack (ns)
=======  =======  =========  ==============
12       14,009   2,020      0.00
16       15,788   2,189      0.01
24       19,625   2,547      0.03
=======  =======  =========  ==============

A lane costs about 470 cells. The remaining 8,400 cells are the word FIFO,
the product front end, the metric stages, the candidate list, the tried
marks and the CORDIC, and do not depend on the lane count. The longest
paths run from one lane's tap register into the next lane's accumulator
and through one CORDIC iteration.

Ports
^^^^^

``search`` (parameter ``SEARCH_LANES``, 12 to 24, default 16):

================  ====  =======  ===============================================
port              dir   width    function
================  ====  =======  ===============================================
clk               in    1        core clock
rst_n             in    1        core reset, active low
scan_en           in    1        to the clock gate
start             in    1        one cycle, starts a search
abort             in    1        one cycle, back to idle with the list empty
stream            in    3        stream, held until ``done``
half              in    1        slot half, held until ``done``
clear_tried       in    1        with ``start``, clears the tried marks
threshold         in    16       detection threshold, held until ``done``
cand_pop          in    1        removes the head and marks it tried
done              out   1        one cycle, list complete
cand_count        out   4        entries in the list, 0 to 8
cand_offset       out   8        head entry offset
cand_freq         out   16       head entry frequency, signed
cand_metric       out   16       head entry metric
req_valid         out   1        slot-buffer read request
req_ready         in    1
req_write         out   1        always 0
req_stream        out   3
req_half          out   1
req_word          out   8        word 0 to 57
req_wdata         out   64       always 0
rsp_valid         in    1
rsp_data          in    64
================  ====  =======  ===============================================

``search_lane`` (one a lane, on the search's gated clock):

================  ====  =======  ===============================================
port              dir   width    function
================  ====  =======  ===============================================
clk               in    1        gated clock
rst_n             in    1        core reset, active low
flush             in    1        clears the weight and flags on start and abort
beat_valid        in    1        a new sample's ``s`` and ``d`` are present
sum               in    15       ``s``
difference        in    15       ``d``
tap_in            in    5        weight of this lane for the beat
tap_out           out   5        weight passed to the next lane
finished          out   1        the result is ready this cycle
result_real       out   19       ``Re D``
result_imag       out   19       ``Im D``
================  ====  =======  ===============================================

A tap is ``{last, first, swap, negate, active}``. ``active`` is set when
the beat carries a term of this lane, ``negate`` for ``a_n = -1``,
``swap`` for ``a_n != b_n``, ``first`` for ``n = 1`` and ``last`` for
``n = 31``.
