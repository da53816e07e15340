Resets
------

The block has two resets, ``rst_n`` for the core and ``presetn`` for the
APB registers. Each is asserted asynchronously and released on the second
rising edge of its own clock after the pin rises. In this document a reset
ends at that edge. Both clocks must run while either reset is asserted.

Each reset must be held low at the pin for at least its minimum length,
which covers every handshake between the clocks that it has to clear. The
derivation is in the specification (ASMRX specification, section Clocks and
resets).

===========  ===========================================================
reset        minimum low time at the pin
===========  ===========================================================
``rst_n``    24 ``clk`` periods (200 ns at 120 MHz, 167 ns at 144 MHz)
``presetn``  8 ``pclk`` periods (160 ns)
===========  ===========================================================

The two may be asserted and released in any order and at any time relative
to each other. At power-up both must be held low for their minimum.

What each reset does
~~~~~~~~~~~~~~~~~~~~

=======================  ==============================  ==============================  ===========================
state                    core reset alone                APB reset alone                 both
=======================  ==============================  ==============================  ===========================
configuration registers  kept                            reset values                    reset values
IRQ_ENABLE               kept                            0                               0
IRQ_STATUS and ``irq``   kept                            0                               0
status registers         kept, counts from 0 after the   0 until the next slot end       0 until the next slot end
                         next slot end
core configuration       reset values (disabled) in      unchanged until the next        reset values, then loaded
                         reset, then reloaded from the   strobe, which brings the        as for a core reset
                         registers without a strobe      reset values
message output, engine   reset                           unaffected                      reset
=======================  ==============================  ==============================  ===========================

After a core reset the configuration is reloaded within 24 ``clk`` cycles
at 120 MHz, or 27 at 144 MHz, after the reset ends, or after the APB reset
ends if that is later (the snapshot's timing, ASMRX specification, section
Snapshot transfer). Until
then the core holds the reset values, so the engine stays disabled.

No reset ever sets an IRQ_STATUS bit or changes the core's configuration
on the other side, whatever number of events and transfers went before it.

APB transfers and the APB reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave accepts no transfer while its registers are in reset. Because
``apb_pready`` is always 1, a refused transfer still completes in two
cycles, with an error. Outside a transfer, ``apb_prdata`` and
``apb_pslverr`` are 0 from the first ``pclk`` edge of the reset until the
next setup phase.

==================================================  ==================================================
transfer                                            outcome
==================================================  ==================================================
setup phase sampled while in reset                  PSLVERR 1, PRDATA 0, no effect
setup phase in the first cycle after the reset      served normally
ends
reset asserted during the access phase              PSLVERR and PRDATA as sampled at the setup phase,
                                                    a write is lost
any transfer during a core reset alone              served normally
==================================================  ==================================================

The core side and the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the core is in reset the slot strobe and events are ignored and no
message leaves. From the first ``clk`` cycle after the reset ends everything
is taken: an event in that cycle sets its IRQ_STATUS bit, and a strobe in
that cycle captures the counters and requests a snapshot.

Resets that meet a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset can start in any cycle of a snapshot or status transfer. The core
never takes a configuration that the registers did not hold as a whole at
one ``pclk`` edge, and no transfer is left hanging.

==============================================  =================================================
case                                            outcome
==============================================  =================================================
APB reset during a snapshot                     the core takes either the registers as they were
                                                before the reset, or, once the reset ends, their
                                                reset values
core reset during a snapshot                    the snapshot is dropped, the core reloads after
                                                the reset
APB reset during a status transfer              the status registers are cleared, and the values
                                                of that slot end are either loaded once the reset
                                                ends or wait for the next slot end
core reset during a status transfer             the values are loaded or dropped, the next slot
                                                end brings the counts since the reset
events in flight when the APB reset starts      lost
events in the last 150 ns before a core reset   may be lost
==============================================  =================================================

In scan shift (``test_mode`` 1) the reset pins drive the registers directly,
without the release on the second edge.
