Engine and unit handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~

``engine_control`` starts each unit with a one-cycle ``start`` pulse and
the unit's arguments held stable until the unit answers with a one-cycle
``done`` pulse. A one-cycle ``abort`` from ``engine_control`` returns every
unit to idle in the next cycle, with no ``done``; it is raised at a slot
strobe and when a speculative demodulation is discarded. A unit never
starts and finishes in the same cycle.

=================  ===========================================================
unit               arguments and results
=================  ===========================================================
search             in: stream, half, ``clear_tried``; out: candidate list
                   (up to 8 entries of offset, frequency and metric, highest
                   metric first, ties to the lower offset), ``cand_count``.
                   ``cand_pop`` removes the head and marks its offset tried.
demod              in: stream, half, LLR buffer, offset, frequency; out:
                   amplitude, phase and frequency estimates for the canceller
turbo_control      in: none, the top selects the LLR buffer of the
                   decode; out: ``done`` after the CRC, ``crc_pass``,
                   ``info_bits``
crc_check          out: ``crc_done``, ``crc_pass``, ``info_bits[143:0]``
canceller          in: stream, half, offset, amplitude, phase, frequency,
                   ``info_bits``; out: ``done``
message_out        in: ``msg_valid``, header fields and ``info_bits``;
                   out: ``msg_ready``
=================  ===========================================================

Slot-buffer requests
~~~~~~~~~~~~~~~~~~~~

At any time at most one of ``search``, ``demod`` and ``canceller`` uses the
slot buffers, and ``engine_control`` selects it. A request carries
``write``, ``stream[2:0]``, ``half``, ``word[7:0]`` and ``wdata[63:0]``,
and is accepted in a cycle where ``req_valid`` and ``req_ready`` are both
high. ``slot_port`` of buffer ``stream >> 1`` takes it. The read data of an
accepted read comes back exactly three cycles later with ``rsp_valid``, in
order. A request is dropped, and a read returns zero, when its half is no
longer the one in process, when ``word`` is 128 or more, or when ``word`` is
at or beyond the count of words written to that stream and half in its
slot. A dropped read still returns ``rsp_valid``.

``req_ready`` depends on slot-port registers only, never on ``req_valid``.
A unit that the engine has not selected sees it low, and ``rsp_valid``
reaches only the unit that issued the read. Reads in flight when a unit is
aborted get no response.

Handshake timing
~~~~~~~~~~~~~~~~

* ``start``, ``abort`` and ``cand_pop`` are registered pulses, and every
  argument is a register that holds from the ``start`` cycle to ``done``.
* The engine reacts to ``done`` in the ``done`` cycle, so the next
  ``start`` comes one cycle later at the earliest.
* ``cand_pop`` comes in the cycle after the search's ``done``, together
  with the first demodulation's ``start``, and again with each speculative
  demodulation's ``start``. ``cand_count``, ``cand_offset`` and
  ``cand_freq`` must be valid in the ``done`` cycle and hold until the next
  pop or start.
* The engine reads ``crc_pass`` and ``info_bits`` in the decoder's ``done``
  cycle, and the canceller and the message output use ``info_bits`` after
  it, so they hold until the next ``start``.
* The demodulator's estimates are read in its ``done`` cycle only. The
  engine keeps a copy for the candidate being decoded and one for the
  speculative candidate.
