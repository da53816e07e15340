Data path and engine schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data path takes the eight sample streams into the slot buffers, gives
the engine's units ordered access to them, runs the attempts of each
stream, and sends the decoded messages. Its modules are ``sample_writer``
(one a stream), ``slot_control``, ``slot_port`` (one a slot buffer),
``engine_control`` and ``message_out``. The top ``asmrx`` holds the nine
SRAM wrappers, so the macro instance paths stay short for the floorplan,
and the multiplexers of the two LLR buffers.

Slot halves and buffer map
^^^^^^^^^^^^^^^^^^^^^^^^^^

Every stream has two slot halves. One half fills while the engine
processes the other, and every slot strobe swaps them for all streams at
once. ``slot_control`` keeps the fill half (0 after reset), so the process
half is its complement.

Slot buffer ``b`` holds streams ``2b`` and ``2b + 1``. The word address is

.. math::

   a = 256 \, s_0 + 128 \, h + w

with ``s_0`` bit 0 of the stream, ``h`` the half and ``w`` the word, 0 to
127. Word ``w`` of a slot holds beats ``2w`` (bits 31:0) and ``2w + 1``
(bits 63:32), so samples ``4w`` to ``4w + 3``.

``slot_control`` also keeps, for each stream and half, the count of words
written to that half in its slot (0 to 128). A strobe clears the counts of
the half that starts filling, and so does a core reset. The counts of the
process half bound every engine access (see below), so a stream that sent
nothing has an empty process half and the engine skips it.

Slot strobe
^^^^^^^^^^^

``slot_strobe`` is registered at the pin. With the pin high in cycle ``P``,
the registered strobe is high in cycle ``P + 1``, and at the end of that
cycle the halves swap, the strobe counter (``STAT_SLOTS`` and the slot
number of the headers) advances and the new fill half's counts clear. In
cycle ``P + 1`` the engine abandons its work, the configuration snapshot is
requested and the status counters are sampled. A strobe that comes while
the engine is still waiting for a snapshot leaves it waiting, and it takes
the first snapshot that arrives.

Sample writer
^^^^^^^^^^^^^

``s_axis_tdata`` and ``s_axis_tvalid`` are registered at the pins, and
``s_axis_tready`` is a register that is low in reset and high from the
first cycle after the core reset ends. The writer never stalls a stream,
so ``tready`` stays high. A registered beat is handled in the next cycle:

* A beat registered together with the registered strobe is beat 0 of the
  new slot. A beat held from the previous slot (an odd beat count) is then
  dropped.
* An even beat is held. An odd beat completes word ``w`` of the fill half,
  which waits in the writer's word register for its slot port.
* Beats past 256 in one slot are accepted and dropped. The first of them
  raises the overrun event (``IRQ_STATUS[1]``) and adds one to
  ``STAT_OVERRUNS``, once a stream and slot.

A word completes at most every other cycle, and its slot port takes it
within a cycle, so the word register is always free in time (an assertion
checks this).

Slot port
^^^^^^^^^

Each slot port takes the words of its two writers and the engine's
requests. All macro inputs come from one access register, so the priority
is decided one cycle ahead of the macro:

=================================  =========================================
requests in one cycle              outcome
=================================  =========================================
even stream word                   written, the odd stream's word waits one
                                   cycle, an engine request waits
odd stream word                    written, an engine request waits
engine request, no stream word     accepted (``req_ready`` high)
=================================  =========================================

``req_ready`` depends only on the writers' word registers. The engine
rebuilds it one cycle ahead from the writers' next state in a register of
its own, so the units take it from beside them rather than from the slot
ports across the floorplan, and an assertion checks that the two agree in
every cycle. That register runs on the free clock, because it must follow
the writers whether or not the engine has work. In the cycle
after acceptance the engine access is checked against the slot state of
that cycle, and dropped when

* its half is no longer the process half,
* its word is 128 or more, or
* its word is at or beyond the written count of its stream and half.

A dropped write changes nothing. Every accepted read, dropped or not,
returns ``rsp_valid`` exactly three cycles after acceptance (access
register, macro, the wrapper's read-data register), with data 0 when it
was dropped. An assertion checks that no engine access reaches the macro
outside the written words of the process half.

Engine schedule
^^^^^^^^^^^^^^^

``engine_control`` is idle until a strobe, then waits for the configuration
snapshot. It processes the slot only when ``CONTROL.enable`` is 1 in that
snapshot, stream 0 to 7, and is idle again after stream 7. It is busy in
every cycle between the snapshot and the idle state, and ``STAT_BUSY``
counts those cycles. For one stream, with ``L_s``, ``L_d``, ``L_t`` and
``L_c`` the cycles from ``start`` to ``done`` of the search, the
demodulator, the decoder and the canceller:

#. Stream cycle. A stream whose process half is empty, or an attempt limit
   of 0, takes this one cycle and no more. Otherwise the search starts in
   the next cycle with ``clear_tried`` set, and the repeat table and the
   attempt count are cleared.
#. Search. Its ``done`` comes ``L_s`` cycles after its ``start``. An empty
   list ends the stream in the ``done`` cycle. Otherwise the head is
   popped and demodulated into the free LLR buffer, starting in the next
   cycle.
#. Attempt. Each decode starts in the cycle after both the previous
   decode and the demodulation of its candidate are done, and counts as
   an attempt (``STAT_ATTEMPTS``). In the same cycle, when the attempts
   are still below the limit and the list is not empty, the next head is
   popped and demodulated into the other LLR buffer while the decoder
   runs.
#. CRC fail. The next decode starts as above. With no demodulated
   candidate left, a search that returned a full list of 8 and an attempt
   count below the limit start a new search in the next cycle, with the
   tried offsets kept. Otherwise the stream ends in the decoder's ``done``
   cycle, because a shorter list already held every untried offset above
   the threshold.
#. CRC pass. The message cycle follows the decoder's ``done``: the message
   goes to ``message_out`` unless it repeats one of the last four messages
   sent from this stream and slot (same CRC, offsets at most one sample
   apart), and a running speculative demodulation is aborted. The cycle
   lasts while ``message_out`` is full. When the attempts have reached the
   limit the stream ends in the message cycle. Otherwise the canceller
   starts in the next cycle, and the search starts with ``clear_tried``
   set in the cycle after its ``done``.

The next stream's cycle follows the last cycle of a stream. With every
``req_ready`` high and ``message_out`` never full, a stream with one
burst that passes on the first candidate takes

.. math::

   T = 1 + (L_s + 1) + (L_d + 1) + (L_t + 1) + 1 + (L_c + 1) + (L_s' + 1)

cycles, ``L_s'`` being the second search with an empty list. The engine
model (``model/engine.py``) computes the busy cycles of any slot from the
unit models' latencies and outcomes, and the engine bench checks the RTL
against it cycle for cycle.

A demodulation writes the LLR buffer that the last decode did not read,
and a decode reads the buffer of its candidate, so the demodulator and the
decoder never use one buffer in the same cycle (an assertion in the top
checks this). The engine keeps the offset and estimates of the candidate
being decoded, which the header and the canceller take straight from
registers, and those of the speculative candidate beside them.

Slot-buffer traffic
^^^^^^^^^^^^^^^^^^^

Only the unit that the engine's state selects reaches the slot ports: the
search in the search step, the demodulator while a demodulation or a
decode runs, and the canceller in the cancellation. A unit that is not
selected sees ``req_ready`` low. The engine carries the owner of every
accepted read for three cycles and gives ``rsp_valid`` to that unit alone.
A strobe drops all reads in flight, and a discarded speculative
demodulation drops its own.

Slot strobe during processing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the cycle of the registered strobe the engine leaves its state,
raises ``abort`` to all four units for one cycle and deselects the slot
ports, so no request is accepted after that cycle. A request accepted in
that cycle is checked after the halves have swapped and is dropped.

===========================  ================================================
strobe during                outcome
===========================  ================================================
snapshot wait                the engine waits on, for the next snapshot
search, first demodulation   the stream's work ends, no attempt is counted
decode                       the attempt is abandoned (``STAT_ABANDONED``
                             and ``IRQ_STATUS[2]``)
message cycle                the attempt is abandoned and its message is
                             not sent
cancellation                 the cancellation ends and its pending writes
                             are dropped, the message was already sent
idle                         nothing to abandon
===========================  ================================================

Messages already in ``message_out`` are sent whatever the strobe does. An
attempt abandoned by a strobe is counted after that strobe, so it shows in
the status sampled at the strobe after.

Message output
^^^^^^^^^^^^^^

``message_out`` holds one message, from its handshake until the last of
its five beats has moved to the output registers, and ``msg_ready`` is low
while it is held. One is enough, because two passes are at least a
cancellation and a search apart (about 1,000 cycles), while a message
leaves in five cycles when the sink is ready. The output registers load
the next beat whenever ``m_axis_tvalid`` is low or ``m_axis_tready`` is
high. ``m_axis_tready`` drives that enable
directly, with no register, so a beat is never lost or repeated under
back-pressure. A message counts as sent (``STAT_MESSAGES``, and the
message event ``IRQ_STATUS[0]``) when its last beat is taken.

Counters
^^^^^^^^

The counters live in ``clk`` and restart from 0 after a core reset. The
APB registers sample them at each strobe.

==================  ==================================================
counter             counts
==================  ==================================================
``STAT_MESSAGES``   messages whose last beat was taken
``STAT_ATTEMPTS``   decode starts
``STAT_ABANDONED``  decodes or message cycles cut by a strobe
``STAT_OVERRUNS``   streams and slots with more than 256 beats
``STAT_BUSY``       busy cycles of the engine
``STAT_SLOTS``      registered strobes (in ``slot_control``)
==================  ==================================================

Clock gating
^^^^^^^^^^^^

Each module's registers are behind its own ``clock_gate``.

==================  =====================================================
module              gate enabled while
==================  =====================================================
``sample_writer``   a beat is registered, a word waits, a strobe or an
                    overrun event is present
``slot_control``    the registered strobe is high or a word is written
``slot_port``       a writer word or an engine request is present, or an
                    access or read is in its pipeline
``engine_control``  not idle, or a strobe, event or read is in flight
``message_out``     a message is offered or held, a beat is on the port,
                    or the sent event is present
==================  =====================================================

The pin registers of the samples, the strobe and ``s_axis_tready`` run on
the free clock, since their only enable would be the pin itself.

Size and timing
^^^^^^^^^^^^^^^

Synthesis of each module alone at the slow corner (1.08 V, 125 C) with a
clock of 8.333 ns and ideal wires gives the figures below. They are
estimates before placement.

==================  =========  ======  =========  =============================
module              instances  cells   registers  worst slack (ns)
==================  =========  ======  =========  =============================
``sample_writer``   8          446     150        5.37
``slot_control``    1          786     162        1.50 (strobe counter)
``slot_port``       4          558     81         5.06
``engine_control``  1          2,177   445        3.33 (repeat comparison)
``message_out``     1          769     194        6.04
==================  =========  ======  =========  =============================

That is about 9,500 cells for the data path. In synthesis of the whole top
with wires estimated from the area, the worst path that ends in these
modules has 1.19 ns to spare: ``m_axis_tready``, with its 4.2 ns input
budget, to the enables of the output registers. The longest path that
starts in them ends in the canceller, from the engine's argument registers
into the remodulator's phase arithmetic.

Verification
^^^^^^^^^^^^

The engine bench (``tests/unit/engine_tb.sv``) runs the whole top with
stand-in search, demodulator, decoder and canceller of fixed latency,
whose outcomes depend only on the stream and the candidate offset. Slot
words carry their stream, beat and slot tag, and LLR words their
candidate, so the stand-ins check every word they read. Its runs are:

* three attempt limits (44, 5 and 1), each over an empty, a full and a
  partial slot with one stream silent: attempts, busy cycles and every
  message beat must equal the engine model's;
* a sweep of the strobe over every cycle of one cancellation that rewrites
  words 0 to 3: the next slot must read back as written, and no attempt may
  count as abandoned;
* three random runs with strobes at any time, overruns, short slots and a
  stalling message sink: no stand-in check may fail, every message must be
  whole and name a passing candidate, and ``STAT_MESSAGES`` must equal the
  messages seen.

The top-level smoke test (``tests/unit/top_smoke_tb.sv``) builds the top
with the real units. One run checks resets, the identity register, a slot
with an overrun and the status counters. The others feed the first slot of
each scenario in ``tests/cases`` and compare the messages, the attempts and
the busy cycles with the figures that the model (with ``model/engine.py``)
gives for that slot.
