ASMRX specification
===================

ASMRX is a burst receiver for the VDES ASM channels of a maritime satellite
payload. It takes eight sample streams from the channelizer, finds
pi/4-QPSK bursts in each 26.67 ms slot, demodulates and turbo-decodes them,
and cancels every burst that passes its CRC so that weaker bursts under it
can be found in the residual. Decoded messages leave on one AXI4-Stream
port, and configuration and status use APB3 on a clock of their own. The
chip carries two copies, one per antenna, so the block is a hard macro with
its own pins, power grid and views.

We close it as one flat block (``asmrx``) in IHP SG13G2 at 120 MHz, with
about 30,000 cells and nine SRAMs. The ports and registers are specified in
the interface document (ASMRX interface). This document fixes the signal
format, the processing, each unit's schedule, the clocks and resets, the
memories and the floorplan.

Signal format
-------------

Samples
~~~~~~~

Each stream carries two samples a symbol. A sample is a complex value with
8-bit two's-complement I and Q. A slot is 256 symbols, so 512 samples,
256 AXI4-Stream beats or 128 slot-buffer words a stream.

========================  ==========================================
item                      layout
========================  ==========================================
sample                    I in bits 7:0, Q in bits 15:8
AXI4-Stream beat          earlier sample in bits 15:0, later in 31:16
slot-buffer word          sample 4w+j of the slot in bits 16j+15:16j
========================  ==========================================

Burst
~~~~~

A burst is 184 symbols. Symbols 0 to 31 are the training sequence,
symbols 32 to 181 carry the 300 coded bits, and symbols 182 and 183 carry
the dibit 00. A burst that starts at sample offset ``o`` occupies samples
``o`` to ``o + 367`` of its slot, so a whole burst fits for ``o`` from 0 to
144 (145 offsets, a guard of 72 symbols for propagation delay).

Symbol ``n`` of a burst carries the dibit ``(b0, b1)`` as

.. math::

   s_n = e^{j n \pi/4} \, \frac{(1 - 2 b_0) + j (1 - 2 b_1)}{\sqrt{2}}

so even symbols lie on the diagonals and odd symbols on the axes, and a
receiver that derotates symbol ``n`` by ``n pi/4`` sees plain QPSK with
``b0`` in the sign of I and ``b1`` in the sign of Q.

The training dibits, symbol 0 first, are the 64 bits of ``0xE2A539C46D1BF087``
read from the most significant bit, two bits a symbol with ``b0`` first.

Coded bit ``c[2m]`` is ``b0`` and ``c[2m+1]`` is ``b1`` of symbol ``32 + m``.

Pulse and channel model
~~~~~~~~~~~~~~~~~~~~~~~

The transmitted waveform, as the receiver sees it, is sampled twice a
symbol. Sample ``i`` of a burst (``i = 0`` to ``367``) is

.. math::

   x_i = A \, e^{j(\varphi_0 + i f / 2)} \, p_i, \qquad
   p_{2n} = s_n, \qquad p_{2n+1} = (s_n + s_{n+1}) / 2

with ``s_184 = 0``. ``A`` is the amplitude in sample LSBs, ``phi_0`` the
phase at the first sample and ``f`` the phase step a symbol. A burst may
have any frequency step ``f``; the search estimates it over the whole
circle. The on-time samples are the even ones. Samples of several bursts and noise add and
saturate to 8 bits. The canceller builds the same ``x_i`` from its
estimates.

Number formats shared by the units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  ===============================================
quantity                  format
========================  ===============================================
phase                     16 bits unsigned, 2 pi / 65536 a LSB
frequency                 16 bits signed, phase step a symbol, same LSB
offset                    8 bits, sample offset of symbol 0, 0 to 144
amplitude                 8 bits unsigned, sample LSBs
channel LLR               8 bits signed, positive for bit 0
search metric             16 bits unsigned
========================  ===============================================

Turbo code
~~~~~~~~~~

The 144 information bits ``u[0..143]`` are the 128 message bits followed
by their CRC. The CRC is CRC-16/CCITT (polynomial 0x1021, initial value
0xFFFF, no final inversion, most significant bit first) over the 128
message bits. Message word 0 bit 31 is ``u[0]``.

Both constituents are 8-state recursive systematic encoders with feedback
``1 + D^2 + D^3`` and parity ``1 + D + D^3``, starting in state 0. The
first encodes ``u[k]``, the second ``u[pi(k)]``, with the quadratic
permutation polynomial interleaver

.. math::

   \pi(k) = (17 k + 108 k^2) \bmod 144

Each constituent is terminated by three tail steps whose input is its
feedback bit, so it ends in state 0. There are 147 trellis steps a
constituent.

Coded bits, in order:

==============  ======================================================
coded bits      content
==============  ======================================================
c[2k]           u[k], for k = 0 to 143
c[2k+1]         first parity p1[k] for even k, second parity p2[k]
                for odd k
c[288..293]     first constituent's tail: x1[t], p1[144+t], t = 0..2
c[294..299]     second constituent's tail: x2[t], p2[144+t], t = 0..2
==============  ======================================================

The punctured parities (p1 of odd steps, p2 of even steps) count as
LLR 0 in the decoder.

LLR buffer word map
~~~~~~~~~~~~~~~~~~~

Each half-iteration reads one LLR word a trellis step.

===========  ==========================================================
word         bytes
===========  ==========================================================
k < 144      0: systematic LLR of u[k]; 1: p1[k]; 2: p2[j] of the step
             j with pi(j) = k; 3: zero
144 to 146   0: x1[k-144]; 1: p1[k]; 2: p2[k]; 3: x2[k-144]
===========  ==========================================================

The second constituent's step ``j < 144`` reads word ``pi(j)``, taking its
systematic LLR from byte 0 and its parity from byte 2; its tail steps read
words 144 to 146, with the systematic LLR from byte 3. The demodulator
writes the words through the byte mask, and writes zeros for the
punctured parities, so no word keeps a value from an earlier burst.

Processing
----------

One receive engine serves the eight streams in turn. While the channelizer
fills one slot half per stream, the engine works on the other half of each
stream, stream 0 to 7, running attempts until the stream's candidate list
is empty or its attempt limit (register, default 44) is reached.

An attempt is one decode of one candidate. For one stream:

1. ``search`` correlates the training sequence at every offset not yet
   tried and lists up to 8 candidates above the detection threshold,
   highest metric first.
2. ``demod`` demodulates the first candidate into the free LLR buffer.
3. ``siso`` under ``turbo_control`` decodes it: 8 iterations of two
   half-iterations. ``crc_check`` then checks the hard decisions of the last
   half-iteration. While the decoder runs, ``demod`` demodulates the next
   candidate into the other LLR buffer.
4. On a CRC fail the next candidate is decoded at once from the other
   buffer.
5. On a pass the message goes to ``message_out`` (unless it repeats a
   message already sent from this stream and slot), the speculative
   demodulation is discarded, ``canceller`` subtracts the burst's replica
   from the slot buffer, the stream's tried offsets are cleared, and the
   search reruns on the residual.

The figure of merit is the mean attempt: busy cycles of the engine over
attempts, at most ``7200 + 28800 / SEARCH_LANES`` cycles.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``50799a6`` with 12 search lanes. The outline
was first frozen with it at 2,490 x 1,660 um, which gave 52.3% utilization
at placement. It is now frozen at 2,466 x 1,644 um (4,054,104 um2), derived
again from the frozen RTL's placed cells so that the utilization meets the
specification's 53% (section Outline below). The keep-out stays at the
north-east corner (ASMRX specification, section Physical design). From the
freeze on, an RTL change needs a reason from a report, a review or a
failing test, and the gain-drop change is made only as the ECO (ECO
specification) on a copy of the frozen tree.

Release 1.1 changed the frozen RTL in four files for power, each from the
release 1.0 power report: the sample writers' pin data register loads only
with a beat, and the read-data registers of the single-port memory wrappers
load only in the cycle after a read. Both registers were clocked on every
cycle while nothing read their new data. The locked bench passes
unchanged, the ECO's patches apply unchanged, and the outline was derived
again at 53%, now 2,418 x 1,612 um (3,897,816 um2).

.. include:: plan/engine.rst

.. include:: plan/search.rst

.. include:: plan/demod.rst

.. include:: plan/decoder.rst

.. include:: plan/canceller.rst

.. include:: plan/infrastructure.rst

.. include:: plan/clocking.rst

.. include:: plan/physical.rst

.. include:: plan/model.rst
