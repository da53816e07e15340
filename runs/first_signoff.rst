First whole sign-off
====================

The first whole ``signoff run signoff/asmrx.toml`` ran on the routed layout
of commit ``dbb45ab`` (12 search lanes, outline 2,490 x 1,660 um). It ended
in SIGNOFF FAIL with 24 checks passed.

::

   PASS  bench        16 of 16 items passed, 39 s
   FAIL  structure    4 of 6 items passed, 40 s
   ERROR rtl          0 of 1 items passed, 100 s
   FAIL  crossings    5 of 7 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  slack        39 of 39 items passed, 201 s
   PASS  gatesim      24 of 24 items passed, 429 s
   PASS  clocks       16 of 16 items passed, 430 s
   FAIL  mutants      1 of 3 items passed, 512 s
   PASS  power        4 of 4 items passed, 531 s
   PASS  routing      6 of 6 items passed, 793 s
   PASS  ir           2 of 2 items passed, 795 s
   PASS  lvs          13 of 13 items passed, 1106 s
   ERROR drc          2 of 3 items passed, 3929 s

=====================  =========  ==========================================
figure                 value      note
=====================  =========  ==========================================
setup slack            +0.633 ns  func, slow corner; the reset tree's
                                  recovery path to a sample writer
hold slack             +0.063 ns  func, fast corner
clock skew             0.237 ns
clock latency          1.97 ns
static IR drop         2.07%      24.9 mV, against 3%
power                  33.7 mW    workload run, typical corner
utilization            49.5%      sign-off's figure, over the whole core
synthesized cells      55,133
=====================  =========  ==========================================

Causes and fixes:

* ``rtl``: the sign-off reader took ``branch_store``'s entries and the
  SISO's boundary metrics, each entry behind its own clock gate, for
  memories with 64 write clocks and could not map them. Both are packed
  vectors now (commit ``50799a6``), and the same reader script then leaves
  no memory cell.
* ``structure``: ``apb_pready`` is tied to 1 and ``apb_pwdata[31:16]`` is
  read by no register. Both are listed under ``[[allow]]`` with their
  reasons.
* ``crossings``: the core's reset state crosses to ``pclk`` from its own
  flop in the core side of ``apb_regs``, not from the reset synchronizer,
  and the entry names that flop now.
* ``mutants``: 21 of 30 caught against 26. New bench cases (a full
  candidate list, exact residuals, a clamped loop and a decode at the edge)
  raised it to 27 of 30 and 15 of 20 in control logic.
* ``drc``: the main rules found 64 off-grid TopMetal1 shapes at the corner of
  the keep-out, which moved onto the manufacturing grid, and 262 ``NW.b1``
  markers inside ``u_llr_buffer_1``. The run of the kit's extra rules was
  stopped after 54 minutes, so the extra rules are not judged here.
* ``record``: there was no ``runs/signoff.csv`` yet.
