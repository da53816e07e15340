Clocks and resets
-----------------

The block has two clocks that are asynchronous to each other. Everything
runs on ``clk`` except the APB register file and the interrupt, which run on
``pclk``. There are no generated or divided clocks, and no path between the
two domains other than the crossings listed below.

=========  ==================  ===============  ==================================
clock      func                shift            domain
=========  ==================  ===============  ==================================
``clk``    120 MHz (8.333 ns)  25 MHz (40 ns)   every unit, ``apb_regs_core``
``pclk``   50 MHz (20 ns)      25 MHz (40 ns)   ``apb_regs`` and ``irq``
=========  ==================  ===============  ==================================

Each domain's registers sit behind a ``clock_gate``. The synchronizers, the
two stages behind each of them and the core's reset-state flop are the
exception: they stay on the free clock, because they must follow the other
side in every cycle.

Behind the unit gates, synthesis puts a bank gate (``sg13g2_slgcp_1``,
SCE on ``scan_en``) in front of every register bank that shares an enable,
one gate an enable (188 gates for 5,679 flops in release 1.1). These stay
on their unit's ungated leaf: the synchronizer and reset-synchronizer
flops, the spare flops, the carrier loop's gain selects and the
configuration registers that the ECO widens or loads with its new field.
The tree builder puts a buffer tree behind every bank gate and balances
gated and ungated leaves.

Modes
~~~~~

In ``func`` both ``scan_en`` and ``test_mode`` are 0. In ``shift`` both
are 1: ``test_mode`` hands the reset pins straight to the flops (the
``reset_sync`` bypass) and holds every SRAM's ``MEN`` low, and ``scan_en``
opens every clock gate. Chains 0 to 6 are on ``clk`` and chain 7 on
``pclk``, so no chain crosses a domain. The crossings carry no function in
``shift``, but we keep the same bound on them in both modes so that one
list serves both SDC files.

Resets
~~~~~~

``rst_n`` and ``presetn`` are asserted asynchronously and released through
a ``reset_sync`` on their own clock (``u_reset_sync_core`` and
``u_reset_sync_apb`` in the top). The synchronized reset is released on the
second rising edge after the pin rises. Both clocks must run while either
reset is asserted, because the APB registers are cleared synchronously and
each side learns of the other's reset through a synchronizer.

* ``clk`` registers use the synchronized core reset as an asynchronous
  clear. Registers that carry only data (status holding register, the
  synchronizer stages) have no reset.
* ``pclk`` registers are cleared synchronously while the synchronized APB
  reset is low. The configuration holding register has no reset at all.
  This keeps every value that the core may capture still between ``pclk``
  edges, so an APB reset that starts while the core captures cannot hand it
  a half-cleared configuration.

A core reset alone leaves the APB registers as they are, and the core
reloads the configuration as soon as it leaves reset. An APB reset alone
returns the registers to their reset values, and the core takes them at the
next slot strobe. What the registers and ports show during and after each
reset is given in the interface document (ASMRX interface, section Resets).

Crossings
~~~~~~~~~

Configuration, status and events cross as toggles through ``sync_bit``.
Each domain's reset state crosses the same way as a level, so that each side
knows when the other is in reset. There are nine single-bit crossings and
two qualified data buses.

=============================  ================  =========================================
signal                         direction         use
=============================  ================  =========================================
``cfg_request``                clk to pclk       snapshot request, toggle
``cfg_acknowledge``            pclk to clk       snapshot copied into ``cfg_holding``
``cfg_holding[30:0]``          pclk to clk       data, captured by the core after the
                                                 acknowledge
``status_request``             clk to pclk       ``status_holding`` loaded, toggle
``status_acknowledge``         pclk to clk       status registers loaded
``status_holding[191:0]``      clk to pclk       data, loaded by the APB side after the
                                                 request
``event_toggle[2:0]``          clk to pclk       message sent, slot overrun, attempt
                                                 abandoned
``core_running``               clk to pclk       core reset state
synchronized ``presetn``       pclk to clk       APB reset state
=============================  ================  =========================================

Snapshot transfer
^^^^^^^^^^^^^^^^^

The core keeps a flag ``cfg_wanted``, set by every strobe and left set by
the core reset. While the flag is set, no request is outstanding and the
APB side is not in reset, the core toggles ``cfg_request`` and marks the
request outstanding. The APB side copies the four configuration registers
into ``cfg_holding`` at the edge where it detects the toggle, and toggles
``cfg_acknowledge`` one edge later, only if it is still out of reset. The
core loads its configuration outputs from ``cfg_holding`` at the edge where
it detects the acknowledge, and raises ``cfg_valid`` for that one cycle.
``cfg_holding`` is copied only on a request, and the core sends the next
request only after it has captured, so the holding register is stable for
the whole capture.

Only one request is ever outstanding. A strobe that arrives while one is
outstanding sets ``cfg_wanted`` again and gets its own snapshot after the
first one. Toggling at every strobe would be unsafe, because two toggles
within one ``pclk`` period cancel.

The snapshot comes 15 to 24 ``clk`` cycles after the strobe cycle at
120 MHz and 17 to 27 at 144 MHz. The latest is two cycles to issue, up to
6 ``pclk`` periods on the APB side with the synchronizer, up to 5 ``clk``
cycles back, and the crossing bound (one ``clk`` period) each way: 23.4
cycles at 120 MHz and 26.3 at 144 MHz. The earliest is two cycles to issue,
4 ``pclk`` periods (the toggle acted on 3 periods after its first stage
takes it, and the acknowledge one edge later) and 3 ``clk`` cycles back:
14.6 cycles at 120 MHz and 16.5 at 144 MHz. The reload after a core reset
comes within the same latest figures, 24 and 27 cycles, counted from the end
of the reset.

Status transfer
^^^^^^^^^^^^^^^

At each strobe with no status transfer outstanding, the core loads the six
counters into ``status_holding`` and sends a request in the same way. The
APB side loads the status registers at the edge where it detects the toggle
and acknowledges at that edge. A strobe that meets an outstanding status
transfer does not reload the holding register, so that slot's update is
skipped. It cannot happen at the real slot length.

Events
^^^^^^

Each kind of event has a pending flag and a toggle in the core. A pending
event toggles its line at most once every 4 ``clk`` cycles (33 ns), which
is longer than a ``pclk`` period plus the crossing bound's skew, so no two
toggles of one line can cancel. Pulses that come closer together are merged
into one toggle. That is enough for the interrupt status, which is a flag,
and the counters in the core count every event.

Resets and the toggles
^^^^^^^^^^^^^^^^^^^^^^

A reset of one side must not make the other side see an edge. Three rules
ensure it:

* The receiving stages and the edge reference of every toggle have no reset
  and follow the incoming line in every state, so the end of a reset raises
  no edge.
* A receiver ignores toggle edges while its own domain or the sending
  domain is in reset. The toggle path has one stage more than the
  reset-state path (the delay register behind each ``sync_bit``), so an edge
  caused by the sender's reset always arrives in the same cycle as the
  reset state or later, never earlier.
* A requester accepts an acknowledge only while its own request is
  outstanding. It withdraws the request when it sees the other side in
  reset, and issues a new one after that reset ends.

The sources of the toggles are cleared by their own reset. Because the
receivers ignore the edge, the toggle counts of the two sides may differ
after a reset without effect.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

We count from the source register's change. A change is taken by the first
stage of a synchronizer at the latest ``d + 2T`` later, with ``d`` the
crossing bound and ``T`` the receiving period (one period to the next edge,
one more if that edge goes metastable). A level is seen one period after
that, and a toggle is acted on three periods after it. So a level is seen
by ``d + 3T`` and a toggle acted on by ``d + 5T``, with ``T_p`` = 20 ns and
``d`` = ``T_c``, one ``clk`` period of the grade: 8.333 ns at 120 MHz and
6.944 ns at 144 MHz. The figures below are at 120 MHz, with those at
144 MHz in brackets.

Core reset, from its synchronized assertion at ``A`` to its release at
``R``:

* A request sent just before ``A`` may still be served. The APB side acts
  on it by ``A + d + 5 T_p`` and acknowledges one period later. The
  acknowledge is acted on in the core by ``A + 2d + 6 T_p + 5 T_c``, which
  is 178 ns (168.6 ns). It must arrive before the reloading request is
  outstanding, one cycle after ``R``, or the core would take the old copy
  for the new request.
* The APB side must still see the core reset when the toggles cleared at
  ``A`` are acted on, by ``A + d + 5 T_p`` against ``R + T_p``, which needs
  88 ns (86.9 ns) and is covered by the first condition.

APB reset, from ``A`` to ``R``:

* The core can send a request until it sees the APB reset, which happens
  by ``A + d + 3 T_c``, so the last toggle leaves by ``A + d + 4 T_c``. The
  APB side acts on it by ``A + 2d + 4 T_c + 5 T_p``, 150 ns (141.7 ns), and
  must then still be in reset, so that the withdrawn request is dropped and
  cannot meet the new one.
* The acknowledges cleared by the reset are acted on in the core by
  ``A + T_p + d + 5 T_c``, 70 ns (61.7 ns), and must arrive while the core
  still sees the reset. This is covered by the first condition.

The synchronized reset lasts at least one period longer than the pin's. We
round up and keep about 30 ns of margin at 120 MHz. At 144 MHz the same 24
``clk`` periods are 166.7 ns at the pin and more than 173.6 ns
synchronized, 5 ns over the 168.6 ns needed:

===========  ==========  ==========  ===============================  ===============================
reset        needed,     needed,     pin minimum                      synchronized
             120 MHz     144 MHz
===========  ==========  ==========  ===============================  ===============================
``rst_n``    178 ns      168.6 ns    24 ``clk`` (200 ns at 120 MHz,   more than 208 ns at 120 MHz,
                                     166.7 ns at 144 MHz)             more than 173.6 ns at 144 MHz
``presetn``  150 ns      141.7 ns    8 ``pclk`` (160 ns)              more than 180 ns
===========  ==========  ==========  ===============================  ===============================

Both resets together need each one's own minimum and no more: while both
are in reset nothing crosses, and after they end, in either order, the core
loads the configuration once both are out of reset. At power-up both pins
must be held low for their minimum with both clocks running.

The unit test runs every reset at exactly these lengths. Shortened by
plusargs, it first fails at 4 ``clk`` periods of ``rst_n`` (a phantom
interrupt after a core reset). It still passed with ``presetn`` at 2
``pclk`` periods, so the APB bound rests on the analysis above.

Crossing constraints
~~~~~~~~~~~~~~~~~~~~

Every path below is bounded by ``set_max_delay -ignore_clock_latency
8.333`` with ``set_false_path -hold`` in both modes, from the start
register's clock pin to the end register's data pin. Clock groups or full
false paths between ``clk`` and ``pclk`` must not be used, because they
would remove the bound. Names are the RTL hierarchy below the top. Each ``sync_bit`` instance has two
flops, ``meta`` (the end point) and ``sync``. Note that the end points must
never be the last flop of a scan chain.

======================================================  ===============================================================
start register                                          end register
======================================================  ===============================================================
``u_apb_regs/u_core_side/cfg_request``                  ``u_apb_regs/u_sync_cfg_request/meta``
``u_apb_regs/u_core_side/status_request``               ``u_apb_regs/u_sync_status_request/meta``
``u_apb_regs/u_core_side/event_toggle[0]``              ``u_apb_regs/u_sync_event_message/meta``
``u_apb_regs/u_core_side/event_toggle[1]``              ``u_apb_regs/u_sync_event_overrun/meta``
``u_apb_regs/u_core_side/event_toggle[2]``              ``u_apb_regs/u_sync_event_abandoned/meta``
``u_apb_regs/u_core_side/core_running``                 ``u_apb_regs/u_sync_core_reset/meta``
``u_apb_regs/u_core_side/status_holding[*]``            ``u_apb_regs/statistics[*]``
``u_apb_regs/cfg_acknowledge``                          ``u_apb_regs/u_core_side/u_sync_cfg_acknowledge/meta``
``u_apb_regs/status_acknowledge``                       ``u_apb_regs/u_core_side/u_sync_status_acknowledge/meta``
``u_reset_sync_apb/sync``                               ``u_apb_regs/u_core_side/u_sync_apb_reset/meta``
``u_apb_regs/cfg_holding[*]``                           ``u_apb_regs/u_core_side/cfg_snapshot[*]``
======================================================  ===============================================================

For the crossing check, the first nine are synchronizers and the two
buses are qualified: ``cfg_snapshot`` loads only at an edge detected behind
``u_sync_cfg_acknowledge``, and ``statistics`` only at one detected behind
``u_sync_status_request``. The two data buses need no synchronizer. ``status_holding`` is still from
the request toggle until the acknowledge returns, and ``cfg_holding`` from
the copy until the next request, each for far longer than the bound. The
reset pins of the two ``reset_sync`` instances are asynchronous inputs and
are not crossings. The clock-gate enables of each domain are computed from
that domain's registers only.
