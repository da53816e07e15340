Registers
---------

Configuration and status use an APB3 slave on ``pclk``. Registers are 32
bits wide at word-aligned byte addresses in a 12-bit space. The core never
reads them directly: it works with a copy of the configuration taken at each
slot strobe, and the status registers show the core's counters as they were
at the end of the last slot.

Bus behaviour
~~~~~~~~~~~~~

Every transfer takes exactly two cycles, a setup phase and an access phase,
because ``apb_pready`` is always 1. ``apb_prdata`` and ``apb_pslverr`` are
registered at the end of the setup phase and hold through the access phase.
A write takes effect at the end of the access phase, so a read whose setup
phase follows it returns the new value. Reads have no side effects.

==========================================  ===========  ===========  =========
transfer                                    PSLVERR      PRDATA       effect
==========================================  ===========  ===========  =========
read of a mapped register                   0            value        none
write of a read-write or RW1C register      0            value        written
write of a read-only register               1            value        none
read or write of an unmapped address        1            0            none
setup phase sampled while in APB reset      1            0            none
==========================================  ===========  ===========  =========

Every address not in the map below is unmapped, including 0x01C, everything
from 0x038 up, and every address whose two low bits are not zero. Bits that a
register does not define read 0 and ignore writes.

Register map
~~~~~~~~~~~~

=======  ==================  ======  ===========  ============================================
offset   name                access  reset        content
=======  ==================  ======  ===========  ============================================
0x000    ID                  RO      0x4153010C   [31:16] 0x4153, [15:8] version 0x01,
                                                  [7:0] SEARCH_LANES (12)
0x004    CONTROL             RW      0x00000000   [0] enable
0x008    THRESHOLD           RW      0x00000800   [15:0] detection threshold on the 16-bit
                                                  search metric
0x00C    ATTEMPT_LIMIT       RW      0x0000002C   [7:0] attempts a stream and slot (44)
0x010    LOOP                RW      0x00000063   [2:0] proportional gain select (3),
                                                  [6:4] integral gain select (6),
                                                  [12:8] reserved, reads 0
0x014    IRQ_STATUS          RW1C    0x00000000   [0] message sent, [1] slot overrun,
                                                  [2] attempt abandoned
0x018    IRQ_ENABLE          RW      0x00000000   [2:0] one enable a bit of IRQ_STATUS
0x020    STAT_MESSAGES       RO      0x00000000   messages sent since core reset
0x024    STAT_ATTEMPTS       RO      0x00000000   attempts (decodes) since core reset
0x028    STAT_ABANDONED      RO      0x00000000   attempts abandoned by a slot strobe
0x02C    STAT_OVERRUNS       RO      0x00000000   slot overruns, a stream delivering more than
                                                  128 words in a slot
0x030    STAT_BUSY           RO      0x00000000   engine busy cycles since core reset
0x034    STAT_SLOTS          RO      0x00000000   slot strobes since core reset
=======  ==================  ======  ===========  ============================================

The engine processes slots only while CONTROL bit 0 is 1. The statistics
counters are 32 bits and wrap. LOOP bits 12:8 are kept for a later count of
data symbols.

The ID value is that of the base and ECO revisions. The ECO2 revision reads
version 0x03 (ID 0x4153030C) and counts groups of four data symbols in LOOP
bits 12:8, as the Gain-drop ECO notes describe in their section on ECO2.

Configuration snapshot
~~~~~~~~~~~~~~~~~~~~~~

CONTROL, THRESHOLD, ATTEMPT_LIMIT and LOOP reach the core only as a
snapshot. At each slot strobe the core requests one, the APB side copies the
four registers at one ``pclk`` edge, and the core loads the copy 15 to 24
``clk`` cycles after the strobe cycle at 120 MHz, or 17 to 27 at 144 MHz
(ASMRX specification, section Snapshot transfer). A write therefore has no effect on the
core until the next strobe, and the four registers always arrive together as
they stood at one edge.

The core also requests a snapshot when it leaves a core reset, without a
strobe. A strobe during an outstanding snapshot gets a second snapshot right
after the first.

Status
~~~~~~

At each slot strobe the core takes its six counters as they stand in the
strobe cycle (so STAT_SLOTS does not yet count that strobe) and sends them
to the six status registers, which are loaded together at one ``pclk`` edge
4 to 7 ``pclk`` cycles after the strobe. They lag the core by up to one
slot. The cycle in which a strobe stops the engine counts toward the next
slot's STAT_BUSY. A read of one register returns one consistent 32-bit value, but a slot can end between
two reads, so software that needs a matching set should read STAT_SLOTS
before and after the others and retry if it changed.

Interrupt
~~~~~~~~~

A message sent, a slot overrun or an abandoned attempt sets its IRQ_STATUS
bit 4 to 7 ``pclk`` cycles after the event. Writing 1 to a bit clears
it, and writing 0 leaves it. Several events of one kind before a clear set
the bit once; the statistics registers give the counts. ``irq`` is
``|(IRQ_STATUS & IRQ_ENABLE)``, registered in ``pclk``: it follows a change
of either register at the same edge as the register itself.

Requests that meet
~~~~~~~~~~~~~~~~~~

=================================================  ==============================================
case                                               outcome
=================================================  ==============================================
event and a write of 1 to its IRQ_STATUS bit at    the bit stays set
one edge
write of a configuration register at the edge      the snapshot takes the value before the write,
that copies the snapshot                           the next strobe the new one
write of a configuration register in the cycle     either value, whole; the core never sees a mix
of a strobe                                        of the two
read of a status register at the edge that loads   the read returns the value before the load
the status registers
second strobe while a snapshot is outstanding      two snapshots, the second right after the
                                                   first
second strobe while a status transfer is           that slot's status update is skipped, the
outstanding                                        next strobe brings the counters up to date
events of one kind in consecutive cycles           merged, the IRQ_STATUS bit is set
=================================================  ==============================================
