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
