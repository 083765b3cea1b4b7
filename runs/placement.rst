Placement
=========

The six-lane RTL (``LANES`` = 6, RTL as of commit ``c512ae6``) was placed with ``make place``:
synthesis at the slow corner, the floorplan of six slices, scan swap, global placement that is
timing- and routability-driven, chains stitched by location with lockup latches, port and design
repair, legalization and a setup repair before the clock tree. Timing below is the functional
mode at the slow corner, with scan flip-flops, clock gates, on-chip variation and uncertainty in,
and ideal clocks, from ``make place-report``.

.. list-table:: Placed design
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 402.7 x 223.3 um (aspect 1.80)
   * - utilization
     - 53.4% (cells, taps and macros over the core)
   * - placed cells (taps and fill aside)
     - 45,943
   * - threshold voltages
     - RVT 31,236, LVT 6,509, SLVT 8,198 (17.8% SLVT)
   * - setup, slow corner
     - WNS -5.1 ps, TNS -25.0 ps
   * - setup, fast corner
     - WNS +165.2 ps
   * - hold, before hold repair
     - +32.6 ps slow, +15.3 ps fast
   * - scan chains
     - 5,033 scan flip-flops in 12 chains of 419 to 420, longest hop 48.5 um, 2 lockup latches
   * - global route
     - no overflowing gcell

The outline is 1.8 times as wide as it is tall because one row of six slices, each two macros
and a channel, fixes the width, and the height is the macro and its two bands. At 1.5:1 the
utilization would fall to about 44%.

Lanes in their channels
-----------------------

With only the fronts held in the west band, the placer drew the other logic of every lane
towards the stream pins. The tokenizers of lanes 1 to 5 sat between x = 61 and 92 um, beside
lane 0's channel, so the T stage carried the crossing to the far dictionary macros, and lane 5's
collars sat 110 um from their macros. Each lane now has a second region over its channel, the
full height of the core, holding every register of the lane outside its front and every gate that
drives only that lane's registers and macros (about 770 registers and 5,400 gates a lane). The
input register (``beat_*``) is one of them, so it sits beside the tokenizer that it feeds, and the
path from the ports to it is the only one that crosses the block. All lane regions end after
global placement, so repair buffers and legalization are free of them.

.. list-table:: Median x of each lane's tokenizer registers, um
   :header-rows: 1

   * - lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - channel
     - 47 to 68
     - 109 to 130
     - 171 to 192
     - 232 to 254
     - 294 to 315
     - 356 to 377
   * - front region only
     - 59
     - 61
     - 62
     - 62
     - 92
     - 70
   * - front and channel regions
     - 55
     - 118
     - 179
     - 238
     - 301
     - 362

Port paths and T stage
----------------------

.. list-table:: Slack at the slow corner, ps
   :header-rows: 1

   * - lane
     - port to TREADY
     - port to input register
     - T stage
     - T stage start
   * - 0
     - +3.7
     - +196.1
     - -2.3
     - ``u_config_hub.dict_seed[18]``
   * - 1
     - +27.2
     - +220.1
     - -1.2
     - ``u_config_hub.dict_seed[18]``
   * - 2
     - +5.0
     - +170.2
     - +3.5
     - ``u_tokenizer.chars_left[0]``
   * - 3
     - +0.5
     - +71.1
     - -2.1
     - ``u_tokenizer.chars_left[3]``
   * - 4
     - +0.7
     - +4.4
     - -1.0
     - ``u_tokenizer.chars_left[2]``
   * - 5
     - +4.3
     - +0.7
     - +4.9
     - ``u_config_hub.dict_seed[16]``

The port-to-input-register path of lane 5 runs from ``s_axis_tdata[362]`` through the case fold
by the west pins, four repeaters across the slices and the register's load mux:

::

    530.0  530.0 v input external delay
     44.7  682.5 ^ _67309_/Y (AND3x1_ASAP7_75t_SL)
     95.2  863.6 ^ place7504/Y (BUFx3_ASAP7_75t_L)
    131.1 1062.7 ^ _73922_/Y (AO21x1_ASAP7_75t_R)
           1098.0   data arrival time
              0.7   slack (MET)

The crossing takes 343 ps for about 340 um, priced at the platform's average wire. Routed on M6,
which has a third of that resistance, it should come out faster. The far lanes' input register
paths are now the tightest port paths, and the port-to-TREADY paths keep their margin from the
west band.

At placement the clocks are ideal, so every macro's clock arrives at 0 ps, as do the registers'.
The macros join the register tree after it is built, and the tree's arrivals are in the record of
the first full pass. In three lanes the T stage starts at the dictionary seed register in the
config hub, which sits in the north band and is shared by all lanes.

Congestion over the macro row
-----------------------------

A global route of the placed design (fastroute, M2 to M7) overflowed no gcell. M6 is the only
horizontal layer above the macros, and the nets that cross each slice boundary over the macro row
are counted against its 2,603 tracks there.

.. list-table::
   :header-rows: 1

   * - boundary
     - nets crossing on M6
     - share of tracks
   * - lanes 0 and 1
     - 586
     - 23%
   * - lanes 1 and 2
     - 485
     - 19%
   * - lanes 2 and 3
     - 374
     - 14%
   * - lanes 3 and 4
     - 288
     - 11%
   * - lanes 4 and 5
     - 284
     - 11%

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - slow WNS, ps
     - slow TNS, ps
   * - 1
     - fronts' 19 registers a lane in the west band
     - global placement diverged (GPL-0307)
     -
   * - 2
     - fronts' registers and their gates (about 240 a lane) in the west band
     - -752.4
     - -9,240
   * - 3
     - scan ports timed against ``clk`` alone, setup repair after legalization
     - -1.3
     - -6.9
   * - 4
     - every lane's other logic in its channel
     - -5.1
     - -25.0

In run 1 each front region held only 19 small registers, and the placer's step in one of those
regions diverged. Run 2 takes the gates ahead of the front registers' data pins into the region
too, which is the acceptance logic that the band is for.

In run 2 the worst paths were from ``scan_in`` to scan inputs of ``clk`` registers. The scan ports
were timed against ``ring_clk`` as well, with 1,600 ps of input delay, and the bound of one
``clk`` period on crossings from ``ring_clk`` to ``clk`` then left no room for them. In the flow's
own mode ``scan_en`` met the same bound on its way to 5,000 scan enables (-962 ps). During shift
the two clocks run in phase, so the scan ports are now timed against ``clk`` alone, and in the
flow's mode ``scan_en`` is bounded by the 10 ns shift cycle. Every chain starts and ends on a
``clk`` register in these runs. Without those paths run 2 stood at -94 ps in the T stage and -95 ps
from the ports to TREADY, with the resizer's design repair only. The setup repair after
legalization (sizing and Vt swaps on 287 cells, 18 buffers) closed both. Runs 1 and 2 were on an earlier
RTL, and runs 3 and 4 on ``c512ae6``.

CI
--

``make ci-flow`` runs synthesis, floorplan and global placement with the chain stitching, then the
flow's checks and the early sign-off run on the database of global placement. Run from an RTL
change on 8 threads it took 11 min 12 s before the channel regions were added. The checks and the
early run on the design of run 4 took 1 min 48 s, and global placement took 2 min 33 s against
3 min 1 s before. The resizing and the legalization with its setup repair add another 4 to 5
minutes, and are left out of CI.

Not checked
-----------

Hold is not repaired before the tree. The keep-outs and cell legality are judged on the placed
database (``make check-floorplan check-flow``), but not in CI, where the cells have their global
places. No check makes sure that chains start and end on ``clk`` registers, which the scan
constraints rely on.
