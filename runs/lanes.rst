Search lane count at the first synthesis
========================================

The lane count is the sizing parameter of the search (12 to 24) and was to
bring the block nearest the planned 30,000 cells. We synthesized the whole
top at 16 lanes, counted, and synthesized again at 12.

========  ======  =========  =================  ======================
lanes     cells   registers  worst slack (ns)   bench attempt cycles
========  ======  =========  =================  ======================
16        55,760  9,525      -1.69              5,541 of 9,000
12        54,443  9,370      -1.47              5,835 of 9,600
========  ======  =========  =================  ======================

Slack is synthesis's own figure with ideal clocks and before any repair.
The attempt cycles are the ``workload`` run of the top-level testbench
(sign-off's ``bench`` check), as ``bench_attempt_cycles``.

A lane costs about 330 cells in the whole top, so the lane count moves the
total by less than 3% over its range. The rest of the block is larger than
the plan assumed: the decoder with ``branch_store`` is about 11,400 cells,
the demodulator 9,000, the canceller 5,600 and the search's fixed part
(sample FIFO, candidate list, tried marks and CORDIC) about 8,400. We set
``SEARCH_LANES`` to 12, the legal count nearest 30,000 cells. The block
stays under the specification's ceiling of 60,000 cells, but not near the
planned size, and the README lists this.
