Runs
====

One row a run of the flow that decided something. Slack figures are the
flow's own timing at the slow corner (setup) and the fast corner (hold)
unless the row says sign-off. Area is standard-cell area as placed.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - synth-16
     - synthesis, 16 lanes
     - -1.69 (ideal clocks, unrepaired)
     - -196.7
     - n/a
     - n/a
     - n/a
     - 55,760
     - 1,758,700 (with macros)
   * - synth-12
     - synthesis, 12 lanes
     - -1.47 (ideal clocks, unrepaired)
     - n/a
     - n/a
     - n/a
     - n/a
     - 54,443
     - 1,737,448 (with macros)

Records
-------

.. toctree::
   :glob:

   *
