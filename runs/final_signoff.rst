Whole sign-off of the frozen base
=================================

The third whole run of ``signoff/asmrx.toml`` took commit ``e4a92b4`` (RTL
as frozen at ``50799a6``, rows 4 um from the memories' edges) from an empty
build folder: ``make final views`` at 8 threads, then the run with
``--record``, which wrote ``runs/signoff.csv``. It ended in SIGNOFF PASS.

::

   PASS  bench        16 of 16 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed, 1255 s
   SIGNOFF PASS asmrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

========================================  ==========
figure                                    value
========================================  ==========
setup slack, func, slow corner            +1.176 ns
setup slack, shift, slow corner           +3.382 ns
hold slack, func, fast corner             +0.050 ns
hold slack, shift, fast corner            +0.087 ns
clock skew                                0.383 ns
clock latency                             1.94 ns
port register skew                        0.122 ns
static IR drop                            0.07% (0.9 mV)
power, workload run, typical corner       33.8 mW
synthesized cells                         54,069
placed cells (with scan, tree and fill)   65,339
router violations                         0
mean attempt, ``workload``                5,851 cycles (0.61 of 9,600)
========================================  ==========

The project's own checks ran on the same build, in the same sequence:

======================  =========================================================
check                   result
======================  =========================================================
``check-floorplan``     28 passed: utilization 52.0% of the core less the
                        keep-out, keep-out empty, pins on their sides, memories
                        R0 or MX, Metal2 to Metal5, 8 chains of 9,488 flops
``gate-scan``           49 passed: every chain shifts whole on the routed netlist
``gate-xcheck``         624 passed: no one-bit output unknown after reset
``gate-skew``           6 passed: port registers at most 2.1% of the period from
                        the mean clock arrival (samples, slow corner)
``eco-unit``            patched demodulator and registers against the patched model
``eco-top``             patched top for counts 0, 1, 13 and 31
``eco-cones``           the gain selects' fan-in cones are 16 and 17 cells
``eco-layout``          the ECO layout from the base's final database
``eco-equivalence``     the ECO netlist proved equal to the patched RTL
``gate-eco``            the ECO netlist's chains and reset orders
======================  =========================================================

Not judged by the run: the kit's extra DRC rules (left out, as at a release
of this size), the typical-corner Liberty view against the layout, and
flat timing across a hierarchy, which does not apply to one flat level.

The ECO revision then ran whole on the ECO layout of this base
(``signoff/asmrx_eco.toml``, with ``--record``):

::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed, 323 s
   PASS  drc          3 of 3 items passed, 1258 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS asmrx_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its setup slack was +0.882 ns and hold +0.050 ns, and no cell was added,
moved or resized (``eco_cells_disturbed`` 0): the patch uses 16 spare flops
and 63 spare gates placed beside the carrier loop, the core's configuration
copy and the APB registers.
