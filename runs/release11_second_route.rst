Release 1.1, second routed run
==============================

Release 1.1's second run to GDS is ``make gds`` of commit ``6e1bb47`` in a clean clone with
an empty ``build/``, on 8 threads, followed by the hand-off views, the sign-off run
(``--record``) and the project's scripts that ``make signoff`` runs after the flow. It
carries the two control mends of the RTL (a BIST start during a core reset, a lane enable
against a table command cut from its response), the capture mode's timing of ``scan_en``,
the scan output port buffers and the hand-off sessions' SE pins, and the clock tree and
repair margins below, each taken for a miss of the first routed run.

Clock tree stage
----------------

The first routed run missed port skew at SS by 5.0 ps: lane 2's front registers came 31.6 ps
before the port register mean at the clock tree stage and 63.8 ps before sign-off's mean.
Sign-off measures from the mean of every register of the clock, midway between early and
late arrival (*Handan-TRM specification*, Clock tree). Four clock tree stages were run on
one fresh placement of ``27959ba``, and read with ``scripts/tree_report.tcl`` at SS with wires
estimated from the placement.

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - delay buffers
     - setup at the stage's end
     - hold buffers
     - port registers against the mean of every register
     - earliest against the port register mean
   * - delays from 40 ps before the port register mean (``27959ba``)
     - 4
     - +17.7 ps
     - 280
     - -83.5 to -12.2 ps (mean 575.8 ps)
     - -39.8 ps
   * - delays from 20 ps before the mean of every register, two rounds
     - 138
     - +1.7 ps (tree report -40.1 ps at lane 2's ``s_tready``)
     - 415
     - -75.6 to +9.9 ps (mean 590.3 ps)
     - not kept
   * - delays from 20 ps before the port register mean, two rounds
     - 19
     - +17.6 ps
     - 297
     - -79.3 to -7.9 ps (mean 576.9 ps)
     - -37.0 ps (lane 2's ``clknet_leaf_9``, never delayed)
   * - the same, and again after repair and legalization
     - 23
     - +17.6 ps
     - 297
     - -65.5 to -8.3 ps (mean 577.2 ps)
     - -23.8 ps (lane 1's front registers)

At this stage the estimated mean of every register came 44 ps after the port register mean,
against 14 ps at sign-off of the first routed run, so steering to it delayed 138 leaves and
cost setup on the west inputs. The stage therefore keeps the port register mean. Lane 2's
``clknet_leaf_9`` read above the threshold when the delays were placed and 497.6 ps after
repair and legalization, so the delays are placed a second time on the legal placement. With
20 ps the earliest register stayed 23.8 ps before the mean, which by the first run's reading
(31.6 ps here, 63.8 ps at sign-off) leaves about 3 ps of the 58.8 ps limit; the run takes
15 ps. The seed registers' gates take the net above their leaf, one buffer sooner, because
the first run's worst setup path (+10.4 ps against the +15 ps floor) started at
``dict_seed[10]``, 134 ps after the capturing lane register.

Global placement
----------------

Commit ``cd09831`` also gave the flow's own mode the capture mode's ``scan_en`` constraint.
Its timing-driven global placement diverged at iteration 330 and reverted to a snapshot of
691.8 million wirelength units, 26% over the 546.3 million of the earlier runs, with 10.2%
of area kept from the timing-driven repair. Placement then found 9,697 slew and 1,840
capacitance violations and inserted 38,747 buffers (64% utilization), and the run was
stopped there.

.. list-table::
   :header-rows: 1

   * - global placement of ``cd09831`` with
     - outcome
   * - the flow mode's ``scan_en`` as in the capture mode
     - reverted to iteration 330, 691.8 million, +10.2% area
   * - ``MAX_PLACE_STEP_COEF`` 1.03
     - stopped on GPL-0307 (divergence)
   * - ``GPL_ROUTABILITY_DRIVEN`` 0
     - the same 691.8 million
   * - ``GPL_KEEP_OVERFLOW`` 0
     - 644 million at iteration 338, stopped
   * - ``GPL_TIMING_DRIVEN`` 0
     - overflow 0.385 at iteration 880, stopped
   * - the flow mode's ``scan_en`` as before (``6e1bb47``)
     - reverted to iteration 315, 546.3 million, +4.7% area, as the earlier runs

The flow mode keeps its constraint, and the capture mode alone times ``scan_en``. The global
placer diverges and reverts on every run of this design, and which snapshot it keeps turns
on small changes of its input; this is not mended.

Routed run
----------

.. image:: release11_second.png
   :alt: layout of the second routed run of release 1.1

The stages took 3 minutes for synthesis, 2 for the floorplan, 8 for placement, 19 for the
clock tree, 17 for global routing and 45 for detailed routing. Placement found 268 slew
violations and inserted 526 buffers (54% utilization). The clock tree stage placed 22 delay
buffers and 591 hold buffers and read +5.4 ps of setup; its tree report put the port
registers 21.7 ps before to 26.3 ps after their mean at SS. Global routing repaired 326 slew
misses with its 20% margin, had no overflow and read +21.2 ps of setup and +20.0 ps of hold
(``route_gate: PASS``), against -11.7 ps in the first routed run. Detailed routing ended with
0 violations.

The ECO stage read the routed database at -25.3 ps of setup (TNS -740.7 ps) and +0.5 ps of
hold, with 183 slew, 12 fanout and 5 capacitance violations, and repaired the electrical
ones (353 buffers). Its setup repair then stopped::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 54 GRT-0703

A second attempt on the same routed database with pin swapping and gate cloning left out
(``SKIP_PIN_SWAP=1 SKIP_GATE_CLONING=1``) stopped on the same error at iteration 280 of the
setup repair, so neither move is the cause. A third with buffer removal left out
(``SKIP_BUFFER_REMOVAL=1``) ran through the setup repair (its WNS column ended at -19.4 ps)
and the hold repair, and went on to detailed routing, so the ECO stage now leaves buffer
removal out (``8d80df3``). That repeat rewired 11,238 of 11,648 touched nets, and its detailed
routing stood at 12,216 violations 80% through its first pass after 11 minutes when it was
stopped; it was not run to GDS or sign-off. The GDS was streamed from the routed database without the ECO
stage (``make gds ECO=0``), and the hand-off views, the sign-off run (``--record``), the BIST
power run and the project's scripts were run on it side by side rather than in the order of
``make signoff``.

.. code-block:: text

   SIGNOFF FAIL handan_trm (not signed off): 23 passed; failed: drc, clocks, electrical;
   open: slack, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table:: Figures of the sign-off runs
   :header-rows: 1

   * - figure
     - first routed run (``553497c``)
     - second routed run (``6e1bb47``, no ECO stage)
   * - traffic power at TT
     - 31.82 mW, 21.19 mW outside the macros
     - 32.32 mW, 21.69 mW outside the macros (targets 47.6 and 22.5 mW)
   * - setup at SS
     - +10.4 ps
     - -16.7 ps in func, capture, bist and tap on one endpoint (``u_config_hub.counter_select[0]`` to ``access_read_data[26]``); shift +1,722 ps
   * - hold at FF
     - -6.8 ps
     - +8.7 ps in every mode (floor +5 ps)
   * - port skew at SS
     - 63.8 ps, 39 registers over
     - 58.9 ps, one register over (lane 0's ``u_front.discarding`` on its band buffer)
   * - clock pin slew at TT
     - 53.5 ps
     - 67.7 ps on two verdict slot registers of lane 0 (limit 60 ps)
   * - slew limit at SS
     - 2 pins over
     - 48 pins over, ``place6563/A`` 360.9 ps the worst
   * - port buffers
     - three ``scan_out`` without
     - every port
   * - DRC, router, LVS
     - 0, 0, pass
     - 1 V1.S.2 marker at (220.53, 194.03) um, 0, pass
   * - peak IR at 1.25 times
     - 1.49% (BIST 39.39 mW)
     - 1.57% (BIST 39.70 mW the peak; traffic 1.26% at its own load)
   * - utilization, placed cells
     - 54.9%, 54,658
     - 55.0%, 55,497 by ``check_floorplan``
   * - chains
     - 445 to 446, longest hop 47.1 um
     - 445 to 446, longest hop 46.2 um, 2 lockup latches
   * - gate-level scan, four-state, BIST
     - pass
     - pass (12 chains and 5,342 flip-flops, six lanes, 12 macros), each fault run failing as it must

Hold at FF closed at +8.7 ps (lane 3's ``beat_keep[1]`` to ``stall_seen``) without the ECO
stage; why the dictionary chip enables no longer miss was not traced. Port skew came within
0.07 ps of its limit, now on a register of the west band on its own band buffer rather than on
a lane's front leaves, which the delay buffers held inside the limit. The setup miss and the
48 slew pins are what the ECO stage repairs, and stand open until it runs on this database.
The clock pin slew on lane 0's verdict slot registers is new and was not traced.

Power by group at TT under traffic (``make power-breakdown``, traffic load): macros 9.43 mW
(and 1.20 mW of allowance), clock tree buffers and gates 5.98 mW (5.64 mW in the first routed
run), register clock pins 2.55 mW, registers 1.54 mW, combinational logic 11.42 mW, port
buffers 0.19 mW. The BIST load's table was not read before this record was written.

Not run or not passed:

- The hand-off views: ``make handoff`` stopped on the capture mode's models, where the timing
  model has a hold arc from ``scan_en`` to ``ring_clk`` that the boundary measurement does not
  find, because the crossing constraints make hold false from ``clk`` to ``ring_clk``
  registers (``fold_derates: model arc without a measured figure: hold scan_en rise ring_clk
  rise``). The hand-off checks and their fault runs therefore did not run, and sign-off read
  the ``rebuilt`` check before the views beside it were built.
- The test access description stopped first on the capture mode's ``scan_en``, which the
  constraints no longer hold; ``44db5af`` mends the generator, and the gate-level runs used it.
- ``runs/signoff.csv`` keeps release 1.0's recorded figures; this run's ``--record`` wrote
  the clone's copy only.
