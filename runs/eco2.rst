ECO2 in metal alone
===================

ECO2 moves the gain drop to symbol ``32 + 4N`` and sets ID version 0x03
(Gain-drop ECO notes, section ECO2) by rewiring the ECO revision's routed
database of release 1.3. The layout steps are ``eco2/layout/`` (Layout
ECO notes, section ECO2). This record gives the spare count that the
patch was planned from, the two layouts that were signed off, and the
symbol and count paths before and after.

Spare count
-----------

``make eco2-spares`` on the ECO revision's database found 62 of the 140
spares unused. The groups that ECO2 touches had, after the first change:

=========  ===============================================
group      unused spares before ECO2
=========  ===============================================
symbol     one each of ``xnor2``, ``or2``, ``and2``, ``nor2``; two ``buf``
snapshot   one each of ``inv``, ``mux2``, ``nor2``, ``buf``; three flops
registers  one each of ``a21o``, ``and2``, ``mux2``, ``nor2``, ``nand2``,
           ``buf``; three flops; no inverter
=========  ===============================================

The net finder returned the ID read decode (``_24937_``) only in
complement, so the patch spends the registers group's last ``nand2`` on
the true read. The symbol group's single unused ``xnor2`` is not enough
for three new symbol terms, so the two ``xnor2`` gates that ``symbol[1:0]``
no longer need are moved to ``symbol[7]`` and ``symbol[5]``.

Attempts
--------

Both attempts rewire the same compare. They differ in where the ``+8`` of
the count's side is built.

============  ===========================================  ===========================
attempt       the ``+8`` on the count's side               144 MHz setup, func, slow
============  ===========================================  ===========================
1             bits 3, 4 and 5 from the snapshot group's    -0.109 ns (3 endpoints)
              ``inv``, ``mux2`` and ``nor2`` beside the
              count registers, plus the first change's
              ``nor2``
2 (final)     bit 3 from the snapshot group's ``inv``;     +0.077 ns
              bits 4 and 5 in the symbol group from the
              first change's ``and2`` and ``nor2`` and a
              spare ``nor2``
============  ===========================================  ===========================

Attempt 1 passed at 120 MHz (``signoff/asmrx_eco2.toml``, SIGNOFF PASS,
30 checks) and failed the 144 MHz slack check on three gain selects::

   FAIL  slack        38 of 39 items passed, 514 s
           fail setup/func/slow_1p08V_125C: -0.10872 ns (at least 0),
           spare_snapshot_flop_3/Q to u_demod.integral_select[2]$_DFFE_PP_/D;
           3 of 19855 endpoints miss, by 0.2659 ns in all

The path was not a symbol path. ``N[3]`` fed three gates in the snapshot
group, and the snapshot ``nor2`` then drove the 1.4 mm wire to the symbol
group (191 fF, 2.28 ns at a 2.45 ns slew)::

   spare_snapshot_flop_3/Q (sg13g2_sdfrbpq_1)  1.0230  3.3086
   spare_snapshot_nor2_0/Y (sg13g2_nor2_1)     2.2846  5.5933
   spare_symbol_nor2_0/Y (sg13g2_nor2_1)       0.5091  6.1023
   ...
   u_demod.integral_select[2]$_DFFE_PP_/D               8.3237  (required 8.2150)

In the first change every count bit crosses on a wire driven by its own
register. Attempt 2 keeps that: bits 4 and 5 of the target are made in
the symbol group, where the count bits arrive, and only bit 3's inverter
drives a crossing wire, because the symbol group has no inverter. The
spare ``mux2`` and ``nor2`` of the snapshot group stay unused.

A first placement of the symbol terms, by the least total distance, hung
82 um of wire on ``symbol[6]`` against the first change's 68 um (flow's
extraction). The patch now takes the spare ``or2`` beside ``symbol[7]``
as a pass gate and checks each bit's gate distance against the first
change's.

Symbol and count paths
----------------------

``make eco2-symbol-paths-signoff`` times each symbol bit's and count
bit's worst setup path at 144 MHz, slow corner, on the slow parasitics of
the ECO revision's and ECO2's 144 MHz sign-off runs. The release 1.4 run
gives exactly this table; it was first made from the development build
(the ECO revision's release 1.3 run and ECO2's slack check of attempt 2). Wire is the routed length of the bit's net, and gates counts
its loads that are spare cells of either change.

==========  =====  =====  =========  =========  =========  =========
bit         gates  gates  wire (um)  wire (um)  slack ECO  slack ECO2
            ECO    ECO2   ECO        ECO2       (ns)       (ns)
==========  =====  =====  =========  =========  =========  =========
symbol[0]   1      0      38.4       2.9        +0.369     +0.470
symbol[1]   1      0      51.8       39.6       +0.119     +0.148
symbol[2]   1      1      58.2       58.2       +0.137     +0.139
symbol[3]   1      1      20.1       20.1       +0.076     +0.077
symbol[4]   1      1      59.2       59.2       +0.134     +0.132
symbol[5]   1      1      83.9       76.2       +0.331     +0.318
symbol[6]   1      1      67.6       54.9       +0.366     +0.366
symbol[7]   1      1      68.1       35.8       +0.329     +0.383
N[0]        3      3      1,445      1,448      +2.103     +2.022
N[1]        3      3      1,457      1,478      +2.227     +1.887
N[2]        3      3      1,469      1,466      +2.150     +2.187
N[3]        3      5      1,476      1,451      +2.214     +0.732
N[4]        3      4      1,468      1,466      +2.348     +2.020
==========  =====  =====  =========  =========  =========  =========

Every symbol path ends at ``u_demod.u_carrier_loop.phi[15]``, and every
count path at ``u_demod.integral_select[2]``. No symbol bit carries more
wire than in the first change. ``symbol[3]`` keeps the block's worst path
at 144 MHz, as in the ECO revision. ``symbol[5]`` lost 7.7 um of wire but
13 ps of slack, because its new load is an ``xnor2`` input in place of an
``and2`` input. ``N[3]`` now passes the inverter that drives the crossing
wire and keeps +0.73 ns.

Timing before and after
-----------------------

==========================  ==================  ==================
figure                      ECO (release 1.3)   ECO2 (attempt 2)
==========================  ==================  ==================
setup, func, slow, 120 MHz  +1.466 ns           +1.466 ns
setup, shift, slow, 120     +2.639 ns           +2.638 ns
setup, func, slow, 144 MHz  +0.077 ns           +0.077 ns
setup, shift, slow, 144     +1.250 ns           +1.249 ns
hold, func, fast            +0.064 ns           +0.064 ns
hold, shift, fast           +0.0876 ns          +0.0876 ns
==========================  ==================  ==================

The ECO2 figures come from ``signoff run --only slack,electrical`` on the
final layout at both grades, and the release 1.4 run gave the same
figures in its whole sign-off of both grades (SIGNOFF PASS, 31 checks
each, ``runs/release_1_4.rst``). Sign-off counts 28 nets rerouted against
the ECO revision.

Checks that failed and were kept
--------------------------------

* The gate-level reset runs first failed on the ECO2 netlist on the ID
  check, which expected version 0x01. The check now takes the version as a
  plusarg, and ``gate-eco2`` passes 0x03.
* ``eco2-equivalence-bad`` first failed on its own check: for the wrong
  patches built on the middle netlist, the middle proof ends INCONCLUSIVE
  (exit 2), not NOT-EQUIVALENT, as it did for the first change. The target
  now requires the proof to fail and to name the gain selects or
  ``gain_drop`` among the points that differ.
