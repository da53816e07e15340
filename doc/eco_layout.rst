Layout ECO
==========

The gain-drop change (Gain-drop ECO, section RTL change) is made on the
routed base database by rewiring spare cells that the base revision
already carries. Floorplan, macros, pins, power grid and clock tree stay
as they are, no base cell moves or changes size, and the new registers are
spare scan flops that sit on the clock leaves and in the scan chains of the
base. The patch is a hand-made netlist of 79 spare cells joined to a few
nets of the base, which are found in the base netlist by their function.

Spare cells
-----------

The spares are created by the scan stitch stage right after the first
global placement, so that the stitch puts the spare flops into the chains
and the clock tree builder puts them on leaves like any other sink. Each
group is placed at the centre of the registers that the change touches,
found by name, and its flops are clocked from the net that clocks most of
those registers (the output of the unit's clock gate before the tree is
built).

=========  ==========================================  ========  =====  =====
group      placed beside                               clock     flops  gates
=========  ==========================================  ========  =====  =====
loop       gain selects and carrier loop registers     ``clk``   4      44
           of ``u_demod``
snapshot   ``u_apb_regs.u_core_side.cfg_snapshot``     ``clk``   8      10
registers  ``u_apb_regs.kp_select``, ``ki_select``     ``pclk``  8      26
holding    ``u_apb_regs.cfg_holding``                  ``pclk``  8      9
=========  ==========================================  ========  =====  =====

The gates are ``and2``, ``xor2``, ``xnor2``, ``or2``, ``nor2``, ``mux2``,
``nand2``, ``inv``, ``buf``, ``a21oi``, ``o21ai`` and ``a21o``, all of
drive 1, in the mix that the patch below needs plus a few of each kind.
Every input is tied low, and a flop's reset high, through tie cells that
serve at most eight pins each (the library's fanout limit). That gives 150
cells in all, 33 of them ties. The ten buffers are there for nets that the
patch would take past the fanout limit, whose number depends on the base's
own buffering.

The spare gates carry ``dont_touch`` so that repair leaves them alone. The
spare flops must not carry it, because the tree builder refuses a sink with
``dont_touch`` (ODB-0370).

After the tree is built, the spare flops of each group lie on leaves of
their unit's clock gate. The registers that the patch extends are spread
over several leaves of the same gate, and the spare flops share some of
them.

Patch
-----

==============================  ==============  =====  =====================================
registers                       spares          gates  next state
==============================  ==============  =====  =====================================
``drop_count[4:0]``             registers       10     ``pwdata[12:8]`` on a LOOP write,
                                                       0 while the APB side is in reset
``apb_prdata[12:8]`` (base)     registers       9      an and-or term for an aligned LOOP
                                                       read in the setup phase
``cfg_holding[35:31]``          holding         5      ``drop_count`` at the copy edge
``cfg_snapshot[35:31]``         snapshot        5      ``cfg_holding[35:31]`` at the
                                                       accepted acknowledge, core reset 0
``gain_drop``                   loop            18     set in the first cycle in which
                                                       ``symbol`` is 32 + count and the count
                                                       is not 0, cleared at ``start``
``proportional_select[3:1]``,   loop            13     plus 2 in the cycle that sets
``integral_select[3:1]`` (base)                        ``gain_drop``, unless ``start``
                                                       loads them
==============================  ==============  =====  =====================================

The step of the gain selects adds the carries of an add of 2 to bits 3:1
of each select with three ``xor2`` and two ``and2``, in front of the D
pins that the base drives. Because the selects are registers of the
demodulator, the carrier loop's two-cycle path is not touched.

A spare flop keeps its cell name, so that the frozen placement and clock
tree still find it, and its output net takes the register's name. Inputs
from ports are taken behind the base's port buffers. The patch spreads its
loads over the base's copies of each found net. A net that it would still
take past eight loads gets a spare buffer, which takes the patch's loads
and then the base loads with the most setup slack (three nets on the base
that the figures below come from).

Where a group runs out of a kind of spare, the patch adds a new cell next
to the driver of the net it serves, removes the fill within 20 um of it,
and legalizes the new cells with every other cell locked. The frozen
placement then needs the removed fill cells listed as exceptions. The
present patch needs no new cell.

Nets found by function
----------------------

Synthesis keeps register names but not the names of the logic between
registers. The net finder therefore simulates the logic between named
registers and ports on 32,768 random patterns, and takes a net whose
response equals the function that the RTL gives it, in either polarity. A
found net of the wrong polarity costs an inverter.

===================  =================================================  ==========================
name                 function                                           found in
===================  =================================================  ==========================
``select_load``      ``start`` of the demodulator                       D of ``proportional_select[3]``
``apb_reset_n``      APB reset inside ``apb_regs``                      read and write decode
``core_reset_n``     core reset of the configuration copy               reset tree of the core side
``loop_word``        ``paddr[11:2]`` is LOOP's word                     read and write decode
``setup_phase``      ``psel`` and not ``penable``                       read and write decode
``loop_write``       access phase of a LOOP write (``write_select``)    D of ``ki_select``
``cfg_copy``         copy edge of the holding register                  D of ``cfg_holding[0]``
``cfg_accept``       accepted acknowledge of the core side              D of ``cfg_snapshot[0]``
===================  =================================================  ==========================

An enable is the register's D with Q at 0 and the data at 1, and not D
with Q at 1 and the data at 0. A register that resets to 1 is held in
complement by a resetting flop, and gets the complement in the simulation.

Stages
------

=====================  ======================  ==========================================
output                 script                  work
=====================  ======================  ==========================================
``eco_0_base.v``       ``netlist.tcl``         base netlist from the finished base
``found.tcl``          ``find_nets.py``        the found nets, or a failure naming the
                                               one that is missing
``eco_1_patch``        ``patch.tcl``,          rewiring, placement of new cells,
                       ``gain_drop.tcl``       removal of the wires of every changed
                                               net, incremental global route
``eco_2_route``        ``route.tcl``           detailed route, fill, extraction,
                                               reports, DEF and netlist
``eco_2_route.gds``    KLayout merge           GDS from the ECO's DEF, as for the base
                                               revision
``eco_synth.v``        ``synth_patch.tcl``,    the same patch on the base's synthesized
                       ``gain_drop.tcl``       netlist, with new cells in place of
                                               spares, for sign-off
``design.json``        ``tree_design.py``      the patched tree's design description
                                               with paths into the tree, for sign-off
=====================  ======================  ==========================================

The make targets are ``eco-layout``, ``eco-design``, ``eco-equivalence``
and ``eco-equivalence-bad``. The sign-off configuration ``asmrx_eco`` adds
the frozen comparison against the base's final DEF and the disturbance
goals.

``eco-equivalence`` proves the ECO netlist equal to the patched RTL in
three proofs that chain, each in functional mode:

=====================================  ==============================  =========================
golden and candidate                   how registers are matched       guided by
=====================================  ==============================  =========================
patched RTL, patched tree's synthesis  free, each power-up of the      that synthesis's stages
                                       candidate one of the golden's
patched tree's synthesis,              free, bank gates taken as the   both syntheses' stages
``eco_synth.v``                        enables of their flops
``eco_synth.v``, ECO netlist           paired by name                  none
=====================================  ==============================  =========================

The middle proof is needed because the two syntheses differ outside the
patch. Under the power weight the patched tree's synthesis builds the
carrier loop's ``y_i`` and ``y_q`` products otherwise and gates some
counter banks behind other bank gates (185 inferred gates against 188).
``eco_synth.v`` is the base netlist with the patch, so its products and
bank gates are the layout's. In the last proof a used spare flop takes the
name of the ``eco_synth.v`` flop that drives the same net, so that every
register pairs by name.

Sign-off's own equivalence check compares the final netlist with the
synthesized one. Against a fresh synthesis of the patched RTL it left 26
register inputs undecided, all in the derotation products of the carrier
loop (``y_i`` and ``y_q``), which the ECO does not touch. The reference is
therefore the base's synthesized netlist with the same patch, found and
built by the same scripts, so that both netlists come from one synthesis
as for the base revision.

Results
-------

The figures come from the release 1.1 run (``make release`` of commit
``25f735a`` from an empty build), in which the ECO layout is made from the
flow's own final database and ``signoff/asmrx_eco.toml`` passed whole with
the release bars. The ECO's scripts first ran unchanged on a trial layout
of release 1.1 with the bank gates, before the base was closed; that
trial became the release base. The setup and hold figures are the sign-off
slack check's, in mode ``func``.

==========================  ================  ================
figure                      base              ECO
==========================  ================  ================
spare cells used                              80
cells added                                   0 (limit 150)
cells moved or resized                        0 (limit 400)
nets rewired                                  150
setup slack, slow corner    1.152 ns          1.035 ns
hold slack, fast corner     0.074 ns          0.074 ns
router and DRC violations   0                 0
==========================  ================  ================

In release 1.0 the same patch used 78 spares and rewired 147 nets, with
setup +0.905 ns and hold +0.029 ns.

The patch and route stages take about 30 s together. The three proofs of
``eco-equivalence`` take under 2 minutes together at 4 threads (run of the
release 1.1 layouts on this machine, 1 min 49 s), and each ends EQUIVALENT.
Release 1.1 had left the ECO proof undecided. The scan shift, the
four-state reset runs and the gain-drop test at counts 13 and 0 pass on
the ECO's routed netlist (``gate-eco``, ``gate-eco-gain``).

Checks seen to fail
-------------------

* A found net of the wrong polarity (``select_load`` complemented, so that
  the selects load whenever ``start`` is low) fails the chain, where the
  right patch is proved equal. ``eco-equivalence-bad`` runs this case
  twice. With the wrong patch in the layout, the last proof ends
  NOT-EQUIVALENT (exit 1). It names the seven next states that differ
  (``gain_drop`` and the six patched selects) and the inverter on
  ``select_load`` as the suspect. With the wrong patch in ``eco_synth.v``,
  the middle proof ends INCONCLUSIVE (exit 2) after about 2 minutes and
  names the same inverter as the suspect, so the chain fails there.
* An ECO layout with three ``phi`` flops of the carrier loop moved by one
  site fails the frozen placement item, with the three cells named.
* Against the final DEF of another run of the base flow, both disturbance
  goals fail (3,428 cells added, 61,500 moved or resized).
* Before the patch read ports behind their buffers and spread its loads,
  sign-off's electrical check failed on seven unbuffered ports and four
  nets over the fanout limit.

Not run or open
---------------

* Where spares run out, the new cells and the fill around them are placed
  and routed cleanly (one trial with a buffer short), but the frozen
  placement then fails on the removed fill cells until they are listed as
  exceptions. This ECO needed no new cell.
* The equivalence script passes through to the next scan data pin only
  the spare flops whose D is still tied, so that the patch's own spare
  flops are paired register by register.

ECO2: grouped count in metal alone
==================================

ECO2 (Gain-drop ECO, section ECO2) changes the flight revision a second
time, on the ECO revision's routed database, by rewiring alone. It takes
spare gates that the first change left and rewires some of the first
change's gates. No cell is added, removed, moved or resized, the tie cells
and the fill stay, and every layer below Metal1 stays the ECO revision's,
which shares them with the base.

Spares left after the first change
----------------------------------

Before the patch we count the spares on the ECO revision's routed database
(``make eco2-spares``, from ``eco2/layout/count_spares.tcl``). A spare
counts as used when an input is on a net other than a spare tie net, or
when its output drives anything but a scan data pin. The table gives the
count before and after ECO2. The loop and holding groups are left as they
were and are not listed.

=========  =====  ======  ============  ====  ====
group      kind   placed  first change  ECO2  left
=========  =====  ======  ============  ====  ====
symbol     xnor2  6       5             1     0
symbol     or2    5       4             1     0
symbol     nor2   2       1             1     0
symbol     and2   8       7             0     1
symbol     buf    2       0             0     2
snapshot   inv    1       0             1     0
snapshot   mux2   6       5             0     1
snapshot   nor2   1       0             0     1
snapshot   buf    2       1             0     1
snapshot   flop   8       5             0     3
registers  a21o   6       5             1     0
registers  nand2  2       1             1     0
registers  and2   7       6             0     1
registers  mux2   6       5             0     1
registers  nor2   3       2             0     1
registers  buf    2       1             0     1
registers  flop   8       5             0     3
=========  =====  ======  ============  ====  ====

Of the 140 spares, the first change uses 78 and ECO2 takes 6 more, which
leaves 56. ECO2 also rewires 8 of the first change's gates (the five
xnors, ``upper``, ``upper_low`` and ``equal_high``). The loop
group keeps its 34 unused spares (among them 6 ``xnor2``, 7 ``and2`` and
3 flops) and the holding group 7.

The net finder (``eco2/layout/find_nets.py``) runs on the ECO revision's
netlist and returns each net with its polarity:

===============  =================================================  ===========  ========
name             function                                           net          polarity
===============  =================================================  ===========  ========
``id_read``      aligned ID read in the setup phase, out of reset   ``_24937_``  0 only
``id_word``      ``paddr[11:2]`` is the ID word                     ``_24787_``  1
``setup_phase``  ``psel`` and not ``penable``                       ``_24756_``  0 only
``apb_reset_n``  APB reset inside ``apb_regs``                      four nets    1
===============  =================================================  ===========  ========

The base already decodes the whole ID read, but only in complement, and
the registers group has no inverter left. The patch therefore makes the
true read with the group's last ``nand2``, both inputs on the complement.
The other found nets are listed for the record and are not read.

Patch
-----

The compare becomes ``symbol[7:2] == 8 + N`` with ``N`` not 0 and
``gain_drop`` clear. The ``+8`` is built from the count's snapshot bits:
bit 3 is ``~N[3]``, from the snapshot group's spare inverter beside the
count registers, bit 5 is ``N[4] & N[3]`` and bit 4 is ``N[4] ^ N[3]``, a
``nor2`` of bit 5 and ``nor2(N[4], N[3])``. Bits 4 and 5 are made in the
symbol group, from the first change's gates on ``symbol[7:5]``, so that
each count bit crosses the 1.4 mm between the groups on one wire driven
by its own register, as in the first change.

=============================  ===================================  ===========================
gate                           was (first change)                   is (ECO2)
=============================  ===================================  ===========================
``xnor2`` on ``symbol[2]``     ``symbol[2]`` with ``N[2]``          ``symbol[2]`` with ``N[0]``
``xnor2`` on ``symbol[3]``     ``symbol[3]`` with ``N[3]``          ``symbol[3]`` with ``N[1]``
``xnor2`` on ``symbol[4]``     ``symbol[4]`` with ``N[4]``          ``symbol[4]`` with ``N[2]``
``xnor2`` (was ``symbol[0]``)  ``symbol[0]`` with ``N[0]``          ``symbol[7]`` (passed) with
                                                                    bit 5
``xnor2`` (was ``symbol[1]``)  ``symbol[1]`` with ``N[1]``          ``symbol[5]`` with bit 3
spare ``xnor2``                unused                               ``symbol[6]`` with bit 4
spare ``or2``                  unused                               passes ``symbol[7]`` on,
                                                                    other input tied low
``and2`` (``upper``)           ``upper_low & symbol[5]``            bit 5, ``N[4] & N[3]``
spare ``nor2``                 unused                               ``nor2(N[4], N[3])``
``nor2`` (``upper_low``)       ``nor2(symbol[7], symbol[6])``       bit 4 of the target
``and2`` (``equal_high``)      ``symbol[4]`` term and ``upper``     ``symbol[4]`` term and the
                                                                    ``symbol[6]`` term
snapshot spare ``inv``         unused                               bit 3, ``~N[3]``
=============================  ===================================  ===========================

The rest of the and-tree, the count-not-zero terms and the loop group's
gates stay as the first change left them. ``symbol[1:0]`` lose their
gates, since the counter steps by one and ``gain_drop`` masks the rest of
the group.

Each symbol bit carries at most one gate of the change, in the symbol
group, with no more wire than the first change hung on it. ``symbol[7:5]``
have their registers east of the group. The spare ``xnor2`` and ``or2``
are the two spares nearest to them, so ``symbol[6]`` takes the ``xnor2``
and ``symbol[7]`` the ``or2``, which passes it on to a freed ``xnor2``
and so keeps that ``xnor2``'s wire off the symbol net. The nearer of the
two freed ``xnor2`` gates takes ``symbol[5]``. The script fails if a
symbol bit's new gate lies farther from its register than the first
change's gate did. No spare buffer is used.

The ID read adds one ``a21o`` in front of ``apb_prdata[9]``: both ``A``
inputs take the true ID read and ``B1`` the first change's LOOP term, so
the version reads 0x03 on an ID read and every other read is unchanged.

The script (``eco2/layout/group_count.tcl``) knows the first change's
gates by the nets that they drive (``eco_symbol_equal_2`` and so on),
which both the routed database and the patched synthesis carry. On the
routed database it takes a spare only while every input of the spare is
on a spare tie net, and it stops with an error rather than add a cell. On
the patched synthesis, which has neither spares nor placement, it creates
the same gates as new cells.

Stages
------

=========================  ======================  ==========================================
output                     script                  work
=========================  ======================  ==========================================
``found.tcl``              ``find_nets.py``        the ID read decode and the other nets,
                                                   found on the ECO revision's netlist
``spares_eco.txt``         ``count_spares.tcl``    the spare count before the patch, with
                                                   each found net's polarity and loads
``eco2_1_patch``           ``patch.tcl``,          rewiring, removal of the wires of every
                           ``group_count.tcl``     changed net, incremental global route;
                                                   fails if a cell would be added
``eco2_2_route``           ``route.tcl``           detailed route of the rewired nets,
                                                   antenna check, extraction, reports, DEF
                                                   and netlist
``eco2_2_route.gds``       KLayout merge           GDS, as for the other revisions
``eco2_synth.v``           ``synth_patch.tcl``     the same change on ``eco_synth.v``
``spares_eco2.txt``        ``count_spares.tcl``    the spare count after the patch
``symbol_paths_*.txt``     ``symbol_paths.tcl``    the worst setup path from each symbol
                                                   bit at 144 MHz, before and after
=========================  ======================  ==========================================

The make targets are ``eco2-layout``, ``eco2-spares``,
``eco2-symbol-paths``, ``eco2-equivalence``, ``eco2-equivalence-bad`` and
``eco2-layout-bad``. ``eco2-equivalence`` is the first change's chain with
both patches: the patched RTL against its own synthesis, that synthesis
against ``eco2_synth.v``, and ``eco2_synth.v`` against the ECO2 netlist.
The sign-off configurations ``asmrx_eco2`` and ``asmrx_eco2_144`` keep
``base_layers``, ports, pins, pin order, outline, clock tree and
placement against the ECO revision's final DEF, with goals of 0 cells
added and 0 moved or resized.

Checks seen to fail
-------------------

* ``eco2-equivalence-bad`` builds three wrong patches on the middle
  netlist: the compare at 32 + N (the first change's), at 9 + N, and bit 5
  of the ``+8`` taken as ``N[4]``. The bench sees the same three as RTL
  patches. Each middle proof fails and names the gain selects and
  ``gain_drop`` as the points that differ. The last one is also built in
  the layout, where the last proof ends NOT-EQUIVALENT.
* ``eco2-layout-bad`` runs the patch on its own result. It finds the
  snapshot group's inverter taken, stops with "no free inv_1 spare left in
  the snapshot group", and writes no database.
