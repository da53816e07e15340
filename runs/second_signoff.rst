Second whole sign-off and the NW.b1 fix
=======================================

The second whole run of ``signoff/asmrx.toml`` took commit ``14fa43f`` from
an empty build folder (``make final views``, then the run with
``--record``). The memory clock pins now lead the register tree, the grid
has a via stack under every TopMetal1 strap, and the keep-out's corner sits
on the manufacturing grid. It ended in SIGNOFF FAIL with 28 checks passed
and one failed:

::

   PASS  rtl          7 of 7 items passed, 1064 s
   PASS  lvs          13 of 13 items passed, 1306 s
   FAIL  drc          3 of 4 items passed, 1669 s
           fail rule/NW.b1: 132 of '5.1.NW.b1 : Min. PWell width between
           NWell regions (different net) is 1.8 um' at (2375.51, 784.95) ...

==================  ==========  ==========
figure              signoff-1   signoff-2
==================  ==========  ==========
setup slack (ns)    +0.633      +0.814
hold slack (ns)     +0.063      +0.063
clock skew (ns)     0.237       0.211
static IR drop      2.07%       0.05%
power (mW)          33.7        34.9
synthesized cells   55,133      54,069
==================  ==========  ==========

Every NW.b1 marker lay 0.9 um above the top edge of ``u_llr_buffer_1``
(the 256x32 memory in R0), under the first row above it. That memory has
NWell up to its top edge, and the row 2.2 um above it was flipped, so its
NWell faced the memory's across 1.66 um of PWell. The other memories in R0
have no NWell at that edge. The row halo at the memories' top and bottom
edges went from 2 um to 4 um (commit ``e4a92b4``), which drops that row.
On the rebuilt layout ``--only drc,placement,routing,slack`` passed:

::

   PASS  placement    3 of 3 items passed, 32 s
   PASS  slack        39 of 39 items passed, 102 s
   PASS  routing      6 of 6 items passed, 348 s
   PASS  drc          3 of 3 items passed, 973 s

The ECO revision (``signoff/asmrx_eco.toml``) ran whole on the ECO layout
of the ``14fa43f`` base. It failed on the same NW.b1 markers, which it
inherits from the base, and on a crossing entry that still named the reset
synchronizer instead of the core reset state's own flop. Its other 28
checks passed, among them equivalence with the patched RTL, frozen (ports,
pins, pin order, outline, clock tree, placement) and its goals: no cell
added, moved or resized, against limits of 150 and 400. Its setup slack was
+0.419 ns and hold +0.063 ns.

The kit's extra DRC rules are left out from this run on, as a release of a
block over 10,000 cells leaves them out. In the first run they had not
finished after 54 minutes.
