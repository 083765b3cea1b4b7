Runs
====

Each row is a flow run on the RTL of the repository (placeholder tops aside), with the
figures of the last stage that it reached. Setup and hold are at the slow and fast corner
respectively, in the functional mode.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - record
   * - synthesis, LANES 4, 5 and 6
     - synthesis
     - not timed
     - not timed
     - not timed
     - no route
     - no route
     - 29,323 / 36,469 / 43,214
     - `Lane count <lane_count.rst>`_
   * - six lanes, placed
     - placement
     - -5.1 ps
     - -25.0 ps
     - not repaired
     - 0
     - no route
     - 45,943
     - `Placement <placement.rst>`_
