Handan-TRM integration
======================

Handan-TRM is delivered to the chip as one hard block, ``handan_trm``, in ASAP7. The chip holds four of them on one register ring, each with its own six AXI4-Stream lanes from the parsers and its own verdict ports to the policy engine. The function, the pipeline and the registers are given in the specification (*Handan-TRM specification*) and the interface manual (*Handan-TRM interface*). This manual gives what the chip needs to place, connect, power and time the block.

Figures in this manual are from the final database of release 1.1, its fourth routed run (run record *Release 1.1, fourth routed run*), on a die of 365.742 x 244.62 um. That database passes sign-off in every mode at every corner.

Views
-----

``make handoff`` writes every view from the final database of a run into ``build/handoff/`` and checks them. The abstract LEF and the late and early timing models are committed in ``handoff/`` by ``make handoff-release``, and ``handoff/run.txt`` names the database they come from.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - serves
   * - layout
     - ``handan_trm.gds``
     - chip GDS merge, chip DRC and LVS
   * - abstract
     - ``handan_trm.lef``
     - chip floorplan, placement, routing and pin access
   * - netlist
     - ``handan_trm.v``
     - flat chip timing with the parasitics, equivalence, gate-level simulation
   * - netlist with physical cells
     - ``handan_trm_physical.v``
     - chip LVS and power, with taps, fill and decaps and their supply pins
   * - parasitics
     - ``handan_trm.spef``
     - flat chip timing at every corner
   * - timing models, late
     - ``handan_trm_MODE_CORNER.lib``
     - chip setup timing with the block as one cell, for each mode at the slow, typical and fast corner
   * - timing models, early
     - ``handan_trm_MODE_CORNER_early.lib``
     - chip hold timing with the block as one cell, read beside the late model of the same mode and corner
   * - constraints
     - ``handan_trm_MODE.sdc``
     - the block's own constraints of each mode, for flat timing with the netlist and parasitics
   * - test access
     - *Handan-TRM test access*
     - scan, BIST and TAP use at chip test

ASAP7 has one set of RC extraction rules, so one SPEF serves the slow, typical and fast corners. It is the extraction that sign-off times.

The corners are those of sign-off.

.. list-table::
   :header-rows: 1

   * - corner
     - model name
     - cell libraries
   * - slow
     - ``handan_trm_MODE_slow``
     - ASAP7 SS, 0.63 V, 100 C
   * - typical
     - ``handan_trm_MODE_typical``
     - ASAP7 TT, 0.7 V, 25 C
   * - fast
     - ``handan_trm_MODE_fast``
     - ASAP7 FF, 0.77 V, 0 C

The macros have a typical view only, which every corner uses with a 10% derate.

Pins
----

Every signal pin lies on the die edge, on M4 along the west and east edges and on M5 along the north and south edges. The stream and verdict pins are grouped by lane, with one sixth of the edge (40.4 um) for each lane. Places are pin centres, measured from the block's lower left corner, and the LEF gives each pin's exact shape.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
     - place
   * - west
     - M4
     - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tready``
     - 546
     - y from 1.3 to 243.3 um, lane 0 at the south end
   * - east
     - M4
     - ``verdict_valid``, ``verdict_tag``, ``verdict_match``, ``verdict_rule``
     - 174
     - y from 1.8 to 242.8 um, lane 0 at the north end
   * - north
     - M5
     - ring ports with ``ring_clk`` and ``ring_rst_n``, and the TAP (``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``)
     - 30
     - ring from x = 105.8 to 167.0 um, TAP from x = 213.8 to 226.4 um
   * - south
     - M5
     - ``scan_in``, ``rst_n``, ``clk``, ``scan_en``, ``scan_out``
     - 27
     - ``rst_n``, ``clk`` and ``scan_en`` at 176.0, 177.8 and 181.4 um; each chain's ``scan_in`` and ``scan_out`` side by side under its lane's channel (table below)

.. list-table:: Scan ports of release 1.1 (M5, centres at y = 0.042 um), placed from the floorplan by ``flow/pins.tcl``
   :header-rows: 1

   * - chain
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
     - lane channel
   * - 0
     - 51.804
     - 53.580
     - 0
   * - 1
     - 57.180
     - 59.004
     - 0
   * - 2
     - 105.804
     - 107.580
     - 1
   * - 3
     - 111.180
     - 112.956
     - 1
   * - 4
     - 159.804
     - 161.580
     - 2
   * - 5
     - 170.604
     - 172.380
     - 2
   * - 6
     - 219.180
     - 221.004
     - 3
   * - 7
     - 224.604
     - 226.380
     - 3
   * - 8
     - 273.180
     - 275.004
     - 4
   * - 9
     - 278.604
     - 280.380
     - 4
   * - 10
     - 327.180
     - 329.004
     - 5
   * - 11
     - 332.604
     - 334.380
     - 5

In release 1.0 the scan inputs stood from x = 111.2 to 140.0 um and the scan outputs from x = 213.8 to 242.6 um.

Every output is driven from a register through a buffer. The block was signed off with a ``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each output, and the chip's drivers and loads must be no weaker.

Budgets
~~~~~~~

A budget is the time that the chip may take outside the block, counted from the mean arrival of the capturing or launching clock at the block's registers. The minimum external delay is 0 for every port, so the chip must not let a port change before the clock edge that takes it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, capture, bist, tap
     - shift
   * - stream inputs and ``s_axis_tready``
     - ``clk``
     - 530 ps
     - 4,000 ps
   * - verdict outputs
     - ``clk``
     - 470 ps
     - 4,000 ps
   * - ring inputs and outputs
     - ``ring_clk``
     - 2,000 ps
     - 4,000 ps
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - ``tck``
     - 8,000 ps
     - 8,000 ps
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``clk``
     - 470.4 ps
     - 4,000 ps

The budgets are 40% of the period for the TAP and scan ports in every mode, and for every port in shift. ``tdo`` and ``tdo_en`` leave on the falling edge of ``tck`` and are taken at the next rising edge.

In each mode's SDC the budgets name a reference register near the mean clock arrival (``-reference_pin``), so they hold as given with the netlist and parasitics. The timing models count from the block's clock pins, so at the chip an external delay is the budget plus the block's mean clock insertion delay. The means below are the clock arrivals at each clock's reference register, the register nearest the mean arrival of all its registers, in the sign-off run's functional mode, with the sign-off's ``BUFx2`` on each clock pin.

.. list-table:: Mean clock insertion delay
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk``
     - 485.6 ps
     - 365.9 ps
     - 296.5 ps
   * - ``ring_clk``
     - 197.3 ps
     - 140.9 ps
     - 109.1 ps
   * - ``tck``
     - 114.9 ps
     - 82.6 ps
     - 64.4 ps

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - shift
     - domain
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - lanes, macros, register hub, BIST controller
   * - ``ring_clk``
     - 4.0 ns (250 MHz)
     - 10 ns, in phase with ``clk``
     - ring node
   * - ``tck``
     - 20 ns
     - 20 ns
     - TAP

The three clocks are asynchronous to each other, and every crossing inside the block is synchronized or held stable under a synchronized handshake. During shift the tester drives ``clk`` and ``ring_clk`` in phase at 10 ns, because the scan chains pass between the two domains through lockup latches. Sign-off allowed 35 ps of setup and 8 ps of hold uncertainty on each clock, which the chip's clock must not exceed at the block's pins.

``clk`` and ``ring_clk`` may run slower than their rated periods in any ratio. ``rst_n`` is then held for at least 3 ``ring_clk`` and 11 ``clk`` periods, and ``ring_rst_n`` for 3 ``ring_clk`` periods.

Each reset is active low. ``rst_n`` and ``ring_rst_n`` are sampled by their own clock both at assertion and at release, so that clock must run while the reset is low. ``trst_n`` clears the TAP at once and needs no ``tck`` edge.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 12 ns (3 ``ring_clk`` periods, about 10.2 ``clk`` periods)
     - lanes, lane enables, counters, register hub, a BIST run; sets TABLES_INVALID
     - tables, seeds, the ring node, the TAP
   * - ``ring_rst_n``
     - 12 ns (3 ``ring_clk`` periods)
     - the ring node and any packet passing through it
     - the core
   * - ``trst_n``
     - 10 ns
     - the TAP, test mode and the BIST request
     - the core and the ring

At power-up ``trst_n`` is held low, which leaves the block in functional mode with no BIST request whether or not ``tck`` runs. ``rst_n`` and ``ring_rst_n`` are then held low for their minimum length with ``clk`` and ``ring_clk`` running, and may be released in either order. The tables and seeds have no reset, so software writes them over the ring, clears TABLES_INVALID and only then enables the lanes. A port handshake is low while the logic behind it is in reset, so no transfer is lost at a reset edge.

Register ring across the chip
-----------------------------

The four matchers form one ring with the chip's ring master. The master drives ``ring_in_*`` of the first matcher, each matcher's ``ring_out_*`` drives ``ring_in_*`` of the next, and the last matcher's ``ring_out_*`` returns to the master. Each ``ring_*_ready`` runs back against its data. A request carries a hop count that each node decrements, so the first matcher after the master answers hop 0, the second hop 1 and so on, and the matchers need no strap pins. Responses travel onward around the ring to the master.

A ring hop between two matchers is a path from a register in one block to a register in the next within one ``ring_clk`` period. The ring budgets give each block 2,000 ps of the 4,000 ps period outside itself, so the hop has the whole period less the two blocks' own shares and the uncertainty. The chip-style top times the hops with the late and early models and with ``ring_clk`` reaching every block pin at the same time. On the released models, the hops leave the following slack for the wire between the blocks and the ``ring_clk`` skew between them.

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack
     - hold slack
   * - slow
     - 3,041 ps
     - 225 ps
   * - typical
     - 3,314 ps
     - 151 ps
   * - fast
     - 3,464 ps
     - 104 ps

The hold slack comes from the early models, and both are read with propagated clocks (see `Timing with the models`_).

Test access
-----------

The TAP is IEEE 1149.1 with a 4-bit instruction register, and scan and memory BIST are entered through it, because the test mode is not a port. The block has twelve scan chains, shifted at 10 ns, and a March C- BIST on all twelve macros at 850 MHz. How the chip connects the four TAPs, the scan ports and ``scan_en``, and the test sequences, are given in *Handan-TRM test access*. In functional use ``scan_en`` must be held low and the test mode (TEST_CTRL bit 0) off, which is its value after a TAP reset.

Power
-----

The block has one supply, VDD, and one ground, VSS, both taken from bumps directly above it. The bumps lie on a 50 um grid at ``(25 + 50i, 25 + 50j)`` um from the block's lower left corner, for every site inside the die. A site is VDD when ``i`` is even and VSS when ``i`` is odd. Each bump column lands on the middle one of five 1.9 um M9 straps of its rail, 4 um apart, which are pins of the LEF, and M8 rows of both rails pass through every bump row. ``flow/plan.py`` gives the map for an outline, with ``floor((W - 25) / 50) + 1`` columns and ``floor((H - 25) / 50) + 1`` rows.

The die of 365.742 x 244.62 um has 7 columns and 5 rows, 35 bumps in all, of which 20 are VDD and 15 VSS. The rows lie at y = 25, 75, 125, 175 and 225 um.

.. list-table::
   :header-rows: 1

   * - column
     - x
     - rail
     - bumps
   * - 0, 2, 4, 6
     - 25, 125, 225, 325 um
     - VDD
     - 20
   * - 1, 3, 5
     - 75, 175, 275 um
     - VSS
     - 15

Peak draw is the worse of full-rate traffic and BIST on every macro. Each rail carries the whole current.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - current at 0.7 V
     - static drop, VDD / VSS
   * - traffic
     - 32.07 mW
     - 45.8 mA
     - 0.91% / 1.43%
   * - BIST (peak)
     - 39.62 mW
     - 56.6 mA
     - 0.90% / 1.47%
   * - 1.25 times peak
     - 49.53 mW
     - 70.8 mA
     - 1.83% at the worse rail

The drop is measured from the bump centres on the M9 straps to the cells, so it is the block's own share of the chip's IR budget. Its limit is 3% of the supply at 1.25 times peak draw (2.4% at peak), and the package, the bumps and the chip's grid above M9 come on top of it. The power rests on the macros' typical-only Liberty and is an estimate.

Placement
---------

The block is placed in R0 only. Its M9 straps run through the bump columns and its M8 rows through the bump rows, so the block's lower left corner must lie at a multiple of 100 um in x and of 50 um in y from the chip's bump origin, where the chip's bumps use the same grid and the same rail order. A mirrored block would put its straps and rows off the bumps.

.. list-table::
   :header-rows: 1

   * - layers
     - use in the block
   * - M1, M2
     - standard-cell rails, signals
   * - M3, M4
     - signals, and M4 pins on the west and east edges; the macros obstruct M1 to M4
   * - M5, M6
     - supply mesh, signals, and M5 pins on the north and south edges
   * - M7
     - supply straps to M8, signals
   * - M8
     - supply rows of both rails
   * - M9
     - supply straps, the VDD and VSS pins

The LEF obstructs every layer from M1 to M9 over the whole block, so the chip routes nothing across it and reaches the block only at its edge pins and at the bumps. The block has no keep-out of its own beyond its outline, and its rows stop 1.08 um inside the edge. The chip must leave each pin's edge free for the pin's access on its layer.

Footprint
---------

Release 1.1 keeps the abstract of release 1.0, so a chip floorplan made for release 1.0 takes the block unchanged. The die, every signal pin with its direction, layer and shape, and the VDD and VSS pins with their M9 straps stay as they are. The 24 scan ports (``scan_in[0]`` to ``scan_in[11]`` and ``scan_out[0]`` to ``scan_out[11]``) are the exception. Each keeps its name, direction, layer and edge, and may move along the south edge to lie near the chain that it serves. `Pins`_ gives release 1.1's places.

``make handoff`` compares the built LEF with a footprint of release 1.0's abstract and fails on any other difference in size, pins or supply pins. The footprint (``tests/cases/footprint/handan_trm_1.0.txt``, one line a pin shape) is generated by ``make handoff-footprint-case`` from the abstract committed at release 1.0 (commit ``08234db``). It leaves out the obstructions, which are checked against the GDS instead.

Timing with the models
----------------------

Each mode and corner has two models of the one cell ``handan_trm``, a late one for setup and an early one for hold. The chip reads both for each corner, the late one with ``-max`` and the early one with ``-min``:

.. code-block:: tcl

   read_liberty -corner slow -max handan_trm_func_slow.lib
   read_liberty -corner slow -min handan_trm_func_slow_early.lib

A late model read alone gives the timer its latest clock-to-output for hold as well, so output hold and the hold of ring hops would come out optimistic. The two models differ only in their clock-to-output tables. In the functional mode the early clock-to-output lies 42 to 130 ps below the late one at the slow corner, 30 to 98 ps at typical and 22 to 80 ps at fast, and 44 to 51 ps on the ring outputs at the slow corner.

Both models of a corner are written from one ``write_timing_model`` run on the final database with the mode's SDC and that corner alone loaded, so that no corner takes another's clock-to-output. The SDC leaves out the sign-off's driving cell, which would otherwise go into every arc. ``write_timing_model`` drops the SDC's derates and gives the latest clock-to-output only, so the boundary is measured in the same session with the derates and folded into the models:

.. list-table::
   :header-rows: 1

   * - arc
     - late model
     - early model
   * - setup and hold at each input
     - measured with the derates
     - as the late model
   * - clock to output at each output
     - latest, table moved to it at the sign-off load
     - earliest, table moved to it at the sign-off load
   * - clock-tree latency of each clock pin
     - earliest and latest register, measured with the derates
     - as the late model

The models therefore carry the block's 5% on-chip variation and the macros' 10%, and the chip must not derate the block's instances again. The output transition tables are those of ``write_timing_model`` in both models.

Clock-tree latency
~~~~~~~~~~~~~~~~~~

Each clock pin has a ``min_clock_tree_path`` and a ``max_clock_tree_path`` arc, which give the clock arrival at the block's earliest and latest register with the early and late derates (``clk`` at the slow corner, 356.7 and 734.9 ps on a rising edge). Every setup, hold and clock-to-output arc already counts from the clock pin, with the block's own tree included.

The chip must time the block with propagated clocks, so that the clock edge is taken at the block's pins. Before the chip's clock tree is built, a clock propagated from its source without buffers reaches every block pin at the same time, as in the chip-style top. With an ideal clock the timer takes the edge to be at the block's registers instead, and moves each clock pin early by a latency arc (``macro clock tree delay`` in its reports). It takes the latest register's figure where a setup path starts or a hold path ends, and the earliest register's where a setup path ends or a hold path starts. That hides the spread between the two, 32 ps on ``ring_clk`` and 378 ps on ``clk`` at the slow corner, on setup and on hold alike. With propagated clocks the arcs serve only the latency report (``report_clock_latency -include_internal_latency``) and a clock tree tool that balances the block on them. The figure to balance the block's clock pins to is the mean insertion delay in `Budgets`_, because the max arc is that of the latest register with the 5% late derate (734.9 ps on ``clk`` at the slow corner against a mean of 485.6 ps).

Checks
~~~~~~

``make handoff`` compares every setup, hold, clock-to-output and clock-tree latency figure of the thirty models with the flat timing of the delivered netlist, parasitics and SDC, the latest clock-to-output for a late model and the earliest for an early one, at 10 fF on each output. They must agree within 0.5 ps. It also reads the chip-style top in ``tests/cases/chip_top`` (four matchers on one ring, every other port brought out, every clock propagated) with the LEF and the late and early func models at every corner. It requires every instance linked, every clock propagated, ``check_setup`` clean and every ring hop met. The top's port delays are the budgets counted from the clock at the block pins, without the mean insertion delay, so its port paths are constrained but not judged.

Limitations
-----------

Release 1.1 passes sign-off with nothing pending. Its narrowest margins are setup at the slow corner, +8.7 ps on a west input of lane 5, hold at the fast corner, +11.1 ps, and port skew at the slow corner, 47.5 ps against 58.8 ps (run record *Release 1.1, fourth routed run*).

The views themselves have these limits:

* Read with ideal clocks, the models' clock-tree latency arcs hide the block's own skew (see `Clock-tree latency`_).
* The mode SDCs name internal pins (reference registers, the outputs of ``u_test_mode_buffer`` and ``u_bist_select_buffer``), so they are read with the netlist and not with a model.
* Each model has the supply pins VDD and VSS as inputs without arcs.
* The LEF obstructs the cut layers only through the metal layers around them.
* Power and the static drop rest on the macros' typical-only Liberty.
