Samples, slots and messages
---------------------------

Samples enter on eight AXI4-Stream inputs in ``clk``, one a stream, and
are collected into slots between slot strobes. After each strobe the block
processes the slot that the strobe ended and sends what it decodes on the
message output.

Sample input
~~~~~~~~~~~~

Stream ``i`` uses ``s_axis_tdata[32i+31:32i]``, ``s_axis_tvalid[i]`` and
``s_axis_tready[i]``. A beat holds two samples, the earlier in bits 15:0,
and each sample has I in its low byte and Q in its high byte. A slot is
256 beats a stream.

* ``s_axis_tready`` is low while the core is in reset and rises at the
  third rising edge of ``clk`` after ``rst_n`` is released. From then on
  it stays high, so a beat is taken in every cycle that ``tvalid`` is
  high.
* The beats of a slot are counted from the strobe. Beats ``2w`` and
  ``2w + 1`` form word ``w`` of the slot. An odd last beat is dropped.
* Beats past the 256th of one slot are taken and dropped. The first of
  them counts one overrun for that stream and slot (``STAT_OVERRUNS``) and
  sets ``IRQ_STATUS[1]``.
* A stream may send fewer beats. Its slot is then processed on the words
  it sent, with every later word read as zero, and a stream that sent no
  complete word is skipped.

The beats of each stream may come in any pattern of ``tvalid``, and the
eight streams are independent.

Slot strobe
~~~~~~~~~~~

``slot_strobe`` is high for one ``clk`` cycle a slot. A beat taken in the
same cycle as ``slot_strobe`` is the first beat of the new slot, and a beat
taken in the cycle before is the last of the old one. The strobe that ends
a slot gives the slot its number, the count of strobes since the core reset
including this one, modulo 256.

After the strobe the block requests a copy of the configuration registers.
Processing of the slot that ended starts when the copy arrives (section
Configuration snapshot gives when), and only when ``CONTROL.enable`` is 1
in it. It
goes through streams 0 to 7 in turn and makes at most ``ATTEMPT_LIMIT``
attempts a stream.

A strobe ends the processing of the previous slot at once, whatever it was
doing. A decode in progress, or a passed message that has not yet entered
the output, is counted in ``STAT_ABANDONED`` and sets ``IRQ_STATUS[2]``.
Its message is not sent. Messages already in the output are sent. A
cancellation that the strobe cuts short leaves the new slot's samples as
they arrive.

Message output
~~~~~~~~~~~~~~

A message is five beats on ``m_axis_tdata``, with ``m_axis_tlast`` on the
fifth.

=====  ========  =========================================================
beat   bits      content
=====  ========  =========================================================
0      31:24     slot number
0      23:19     0
0      18:16     stream
0      15:8      sample offset of symbol 0 of the burst
0      7:0       ``est_amplitude`` of the burst, in sample LSBs (ASMRX
                 specification, section Estimates for the canceller)
1      31:0      message bits u[0] (bit 31) to u[31] (bit 0)
2      31:0      u[32] to u[63]
3      31:0      u[64] to u[95]
4      31:0      u[96] to u[127]
=====  ========  =========================================================

The CRC is not sent. Messages leave in the order in which their bursts
pass the CRC: stream by stream, and within a stream in the order of
decoding. A burst that decodes a second time from the residual of its own
cancellation (same CRC, offset within one sample of one of the last four
messages of that stream and slot) is not sent again.

* ``m_axis_tvalid`` is low while the core is in reset.
* While ``m_axis_tvalid`` is high and ``m_axis_tready`` low, the beat
  holds. A beat is never dropped or repeated.
* The output holds one message until its last beat is on the port. A
  message that passes before then waits in the engine, and the wait counts
  as busy time. Passes are at least a cancellation and a search apart, so
  a sink that takes a beat every cycle never makes the engine wait.
* A message counts as sent (``STAT_MESSAGES``, ``IRQ_STATUS[0]``) in the
  cycle its fifth beat is taken.

Requests that meet
~~~~~~~~~~~~~~~~~~

The outcome of every case where two requests meet on one resource:

=========================================  ================================
case                                       outcome
=========================================  ================================
streams ``2b`` and ``2b + 1`` complete a   both are written, the odd stream
word in the same cycle                     one cycle later, no beat is lost
a stream word and an engine access on      the stream word is written first,
one slot buffer                            the engine waits; its results
                                           are unchanged and its busy time
                                           grows by the wait
a beat and ``slot_strobe`` in one cycle    the beat opens the new slot
a strobe and a passed message in one       the message is not sent, the
cycle                                      attempt is abandoned
a strobe during a cancellation             no write reaches the new slot
``m_axis_tready`` low with the output      the engine waits before its next
full                                       message; a strobe during the wait
                                           abandons that attempt
=========================================  ================================

A core reset alone clears the slot counts, the output and the counters:
every slot half reads as empty, a message being sent is cut off with
``m_axis_tvalid`` low, and ``s_axis_tready`` stays low until the reset has
ended.
