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
   * - first routed pass, ECO round 1
     - GDS, full sign-off
     - -50.0 ps
     - -309.2 ps
     - -250.7 ps in shift, +18.1 ps in func
     - 0
     - 0 (router and deck)
     - 49,875
     - `First routed pass <first_route.rst>`_
   * - ECO round 2 on the same database
     - GDS, ORFS report
     - -42.8 ps
     - -249.2 ps
     - +14.9 ps
     - 0
     - 0 (router)
     - not counted
     - `First routed pass <first_route.rst>`_
   * - clean ``make signoff``, reworked grid, no ECO
     - GDS, full sign-off
     - -69.9 ps
     - -636.6 ps
     - +2.8 ps (registers), -28.4 ps (``scan_out[10]``)
     - 0
     - 0 (router and deck)
     - 49,709
     - `First sign-off pass <signoff_pass.rst>`_
   * - rotate amount registered a cycle ahead (not kept)
     - placement
     - -38.1 ps
     - not read
     - not repaired
     - no route
     - no route
     - not counted
     - `Second sign-off pass <second_pass.rst>`_
   * - rotate state in four more register sets, with the ECO stage
     - GDS, full sign-off
     - -36.3 ps
     - -199.0 ps
     - +16.4 ps (registers), +58.9 ps (outputs)
     - 0
     - 0 (router and deck)
     - 50,322
     - `Second sign-off pass <second_pass.rst>`_
   * - the same database, hold repair with 30 ps of setup margin in the ECO
     - GDS, full sign-off
     - -22.9 ps
     - -56.1 ps
     - +16.5 ps (registers), +58.9 ps (outputs)
     - 0
     - 0 (router and deck)
     - 50,321
     - `Second sign-off pass <second_pass.rst>`_
   * - outline at 1.5:1, RTL ``907660a``
     - global route
     - -7.9 ps
     - -7.9 ps
     - +20.0 ps
     - 0
     - no route
     - not counted
     - `Outline at 1.5:1 <outline.rst>`_
   * - outline at 1.5:1, T-stage fix, ``scan_en`` tree and band clocks, routed, no ECO
     - GDS, full sign-off
     - +5.7 ps
     - 0
     - -11.3 ps (SS), -9.0 ps (FF)
     - 0
     - 0 (router and deck)
     - 53,739
     - `Outline at 1.5:1 <outline.rst>`_
   * - the same routed database, ECO stage (not kept)
     - ECO, detailed route
     - not read
     - not read
     - not read
     - 0
     - 241 (router, not converged)
     - not counted
     - `Outline at 1.5:1 <outline.rst>`_
   * - closure at 1.5:1, commit ``748fe45`` (grid, clock buffers, scan input buffers, port hold margin, ECO)
     - ECO, finish report
     - +4.3 ps
     - 0
     - met (finish report)
     - 0
     - 0 (router)
     - not counted
     - `Closure at 1.5:1 <closure.rst>`_
   * - the same routed database, ECO of ``3bba08f`` (slew margin)
     - ECO, finish report
     - -0.1 ps
     - -0.1 ps
     - met (finish report)
     - 0
     - 0 (router)
     - not counted
     - `Closure at 1.5:1 <closure.rst>`_
   * - the same routed database, ECO of ``5f56264`` (port hold at the pins); release 1.0
     - GDS, full sign-off, SIGNOFF PASS
     - +24.6 ps
     - 0
     - +5.8 ps (FF)
     - 0
     - 0 (router and deck)
     - 54,472
     - `Closure at 1.5:1 <closure.rst>`_
   * - release 1.0's placement, smaller clock tree buffers (not taken)
     - clock tree
     - +22.1 ps
     - 0
     - +44.8 ps (SS)
     - no route
     - no route
     - not counted
     - `Power recovery <power_recovery.rst>`_
   * - macro clock gates alone, from synthesis
     - clock tree
     - +16.4 ps
     - 0
     - -7.0 ps (FF)
     - no route
     - no route
     - not counted
     - `Power recovery <power_recovery.rst>`_
   * - register clock gates alone, from synthesis
     - clock tree
     - -61.1 ps
     - -131.1 ps
     - +9.1 ps (FF)
     - no route
     - no route
     - 56,272
     - `Power recovery <power_recovery.rst>`_
   * - release 1.1, every lever with spares and the new scan ports, flow inputs of ``77f015d``
     - clock tree
     - -36.3 ps
     - -104.4 ps
     - +26.8 ps (SS)
     - no route
     - no route
     - 45,644 placed (673 spare)
     - `Power recovery <power_recovery.rst>`_
   * - release 1.1, register gates' registers built into the tree and given back, ``9d58c93``
     - clock tree
     - -49.6 ps
     - -882.2 ps
     - -43.9 ps (flow's log)
     - no route
     - no route
     - not counted
     - `Power recovery <power_recovery.rst>`_
   * - release 1.1, register gates beside their leaf buffers on the buffers' inputs, ``6dfa1df``
     - clock tree
     - -128.3 ps
     - -4798.0 ps
     - -106.6 ps (FF)
     - no route
     - no route
     - not counted
     - `Power recovery <power_recovery.rst>`_
   * - release 1.1, register gates on their leaf nets, macro gates on the leaf nearest the mean, chain ends ungated, ``a0529bc``
     - global route
     - -19.7 ps
     - not read
     - +20.0 ps
     - 0
     - no route
     - not counted
     - `Power recovery <power_recovery.rst>`_
   * - release 1.1, the same with delay buffers on early port register leaves, ``a23f401``
     - clock tree
     - +21.8 ps
     - 0
     - -2.9 ps (FF)
     - no route
     - no route
     - not counted
     - `Power recovery <power_recovery.rst>`_
   * - release 1.1, first routed run, ``make signoff`` of ``553497c`` from an empty ``build/``
     - sign-off (SIGNOFF FAIL)
     - +10.4 ps
     - 0
     - -6.8 ps (FF)
     - 0
     - 0
     - 54,658 placed (673 spare)
     - `Release 1.1, first routed run <release11_first_route.rst>`_
   * - release 1.1, clock tree stage on one placement of ``27959ba``: delays from 40 ps before the port register mean
     - clock tree
     - +17.7 ps
     - 0
     - +10.6 ps
     - no route
     - no route
     - not counted
     - `Release 1.1, second routed run <release11_second_route.rst>`_
   * - the same placement, delays from 20 ps before the mean of every register
     - clock tree
     - +1.7 ps
     - 0
     - +10.2 ps
     - no route
     - no route
     - not counted
     - `Release 1.1, second routed run <release11_second_route.rst>`_
   * - the same placement, delays from 20 ps before the port register mean, once and again after legalization
     - clock tree
     - +17.6 ps
     - 0
     - +7.0 ps
     - no route
     - no route
     - not counted
     - `Release 1.1, second routed run <release11_second_route.rst>`_
   * - ``cd09831`` from an empty ``build/``, the flow mode timing ``scan_en`` as the capture mode
     - placement (stopped)
     - not timed
     - not timed
     - not timed
     - no route
     - no route
     - 38,747 buffers inserted, 64% utilization
     - `Release 1.1, second routed run <release11_second_route.rst>`_
   * - release 1.1, second routed run, ``make gds`` of ``6e1bb47`` from an empty ``build/``; the ECO stage stopped on GRT-0703 and the GDS is the routed database
     - sign-off (SIGNOFF FAIL)
     - -16.7 ps
     - -16.7 ps
     - +8.7 ps (FF)
     - 0
     - 1
     - 55,497 (672 spare)
     - `Release 1.1, second routed run <release11_second_route.rst>`_
   * - the second routed run's database (``6e1bb47``), its ECO stage repeated without buffer removal; ended by the memory limit beside this run's detailed routing
     - ECO detailed routing (stopped)
     - -25.3 ps before repair
     - -740.7 ps before repair
     - +0.5 ps before repair
     - 0
     - 1,204 after the second pass
     - not counted
     - `Release 1.1, third routed run <release11_third_route.rst>`_
   * - release 1.1, third routed run, ``make gds`` from an empty ``build/`` (``0f13948``, clock tree at ``98bf0b4``, ECO stage at ``a4945a7``), ``make signoff`` at ``d83b48c``
     - sign-off (SIGNOFF OPEN, drc and rebuilt open)
     - +8.1 ps
     - 0
     - +6.2 ps (FF)
     - 0
     - 3
     - 54,004 (672 spare)
     - `Release 1.1, third routed run <release11_third_route.rst>`_
   * - release 1.1, fourth routed run, ``make gds`` of ``a211199`` (the third run's stages to placement, by their stamps), ``make signoff`` on the same build, ``signoff run --release`` at ``39044aa``
     - sign-off (SIGNOFF PASS)
     - +8.7 ps
     - 0
     - +11.1 ps (FF)
     - 0
     - 0 (five draws)
     - 54,011 (672 spare)
     - `Release 1.1, fourth routed run <release11_fourth_route.rst>`_
