Second sign-off pass
====================

``make signoff SIGNOFF_FLAGS=--record`` was run in the working checkout with ``build/`` emptied
first. Synthesis to detailed routing ran on the RTL of commit ``907660a``, and the ECO stage, the
GDS and the sign-off run on the flow of commit ``aace95f``, whose stage inputs equal those of that
commit in a clean clone. The crossings check was run again alone at the commit that drops a stale
crossing entry (``ec7d552``). The ECO's hold repair then left setup 30 ps of estimated margin
(commit ``5fe4c2e``), and ``make signoff SIGNOFF_FLAGS=--record`` was run once more in a clone of
that commit with a copy of the build folder, where every stage before the ECO was found up to date
by the content of its inputs. The final figures are from that run, and those of the first ECO are
given beside them.

RTL change
----------

The first sign-off pass missed setup by 69.9 ps in the T stage of lanes 4 and 5. Every miss ran
through the alignment rotate's select in ``lane_tokenizer``, one net of 121 loads and 108.9 fF
whose wire alone took about 200 ps.

A first change registered the rotate amount a cycle ahead, in one copy for the lane masks and
one for each 16 bits of data. It was stopped at placement, because the amount for a newly
accepted beat comes from the offered beat, so a priority encoder joined the west ports' path into
the lane. That path started at -188.5 ps before placement repair and kept -38.1 ps after it
(``gen_lane[5].u_lane.u_tokenizer.offset_data[6]``). The kept change holds the state that sets
the amount (``chars_left`` bits 0 to 6, ``carried`` and ``fold_offset``) in four more register sets, one for
each 16 bits of the rotated data, loaded exactly as the originals are. The port path keeps its
depth and gains only load. Synthesis keeps 41 of the 44 new flip-flops a lane, since the four
copies of ``carried`` merge into one. Bench, coverage and mutants pass on it, as before.

Flow run
--------

.. list-table:: Stages, slow corner, functional mode
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - notes
   * - placement (ideal clocks)
     - +20.1 ps after repair (-142.9 ps before)
     - not repaired
     - 44,322 synthesized cells
   * - clock tree
     - -28.9 ps (TNS -174.5 ps)
     - +19.9 ps
     - worst ``chars_copy[9]`` of lane 5, a west port path
   * - global route
     - -21.3 ps
     - +19.7 ps
     - overflow 0; route gate passed
   * - detailed route, extracted
     - -53.6 ps (TNS -490.5 ps)
     - -18.2 ps
     - 0 violations after 41.5 minutes on 8 threads, 25.6 GB
   * - ECO, estimated
     - +15.4 ps
     - +20.0 ps
     - repair from -196.2 ps once the wide nets were split
   * - ECO, routed (ORFS report)
     - -31.3 ps (TNS -149.0 ps)
     - not read
     - 0 violations, no DRT-1231
   * - ECO with 30 ps of setup margin on hold repair, routed (ORFS report)
     - -17.8 ps (TNS -36.5 ps)
     - not read
     - 0 violations, no DRT-1231; 338 hold buffers in place of 244

The rotate select still became a wide net after synthesis and placement buffering. At global
route the worst path ran from ``chars_copy[2]`` of lane 3 through a net of 101 loads and 77 fF
behind ``place6687``. Which logic ABC gathered onto that net was not traced. The ECO's split of
nets over 64 loads then took the T stage to within 4.5 ps, and to within 7.8 ps after the
second ECO.

ECO stage
---------

The ECO stage now restarts detailed routing when a pin has no access point (DRT-1231), with the
wires of that cell and its neighbours destroyed too, and after three such rounds destroys every
signal wire. On the first pass's routed database it stopped again at
``gen_lane[3].u_lane.u_front.beat_data[29]$_DFFE_PP_/D``, destroyed 36 nets around it and routed
on, and that try was stopped for memory before it ended. On this pass's database no pin lost its
access. The stage took 39 minutes after a 5-minute extraction: 178 buffers and 18 resizes for
slew and fanout, 19 buffers and 82 resizes for setup, 244 hold buffers, 10,186 nets touched and
9,517 of them rerouted.

The first sign-off run after this stage missed setup on eleven west port paths, where the hold
repair had put two or three ``BUFx2`` on the port's input (``hold13411`` and ``hold13412`` on
``s_axis_tdata[65]``, about 30 ps each), as its estimate of those nets allowed. The hold repair now
keeps 30 ps of estimated setup slack. It then placed 338 buffers in place of 244, on other pins,
and the worst setup miss fell from -36.3 to -22.9 ps with hold unchanged.

A script that moved the late stream port registers to nearer tree nets, raised a late clock gate
by one buffer and gave early registers a buffer of their own was tried first in the stage. After
its changes ``repair_design`` stopped on ``[ERROR EST-0104] inconsistent parasitics state``. With
every net estimated again and the extracted parasitics read over them, ``repair_timing`` stopped
on ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``,
since a moved clock pin lay outside its net's global route. The script was left out, and port
skew stays a listed miss.

Sign-off
--------

.. list-table:: Checks
   :header-rows: 1

   * - check
     - outcome
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure
     - pass
   * - crossings
     - pass, 13 of 13. In the first ECO's run it failed 13 of 14, because the entry for a scan
       chain ending in the ring domain matched nothing (every chain of this placement ends in
       the clk domain). The entry was dropped
   * - placement, macros, grid, routing, DRC, LVS
     - pass; 0 router markers, 0 opens, DRC 0 with 258 rules, LVS by tracing
   * - power, IR
     - pass; 54.92 mW at TT on the workload (30.92 mW macros), drop VDD 2.14% (15.0 mV) and VSS
       2.17% (15.2 mV), limit 2.4%
   * - corners, parasitics, sdc, constrained, exceptions, goals
     - pass
   * - slack
     - open (listed), setup at SS; the output hold miss of the first pass is gone
   * - clocks
     - open (listed), port skew 133.0 ps at SS; clock pin slew 59.5 ps (limit 60)
   * - electrical
     - open (listed), 85 pins over 320 ps at SS
   * - record
     - 19 figures written to ``runs/signoff.csv``

.. list-table:: Worst slack in ps
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
     - output hold SS / TT / FF
   * - func, capture, tap
     - -22.9 (TNS -56.1, 8 endpoints)
     - +96.6
     - +160.4
     - +45.7
     - +31.8
     - +16.5
     - +132.3 / +85.9 / +58.9
   * - bist
     - -22.9 (TNS -45.4, 5 endpoints)
     - +96.6
     - +160.4
     - +45.7
     - +31.8
     - +16.5
     - +132.3 / +85.9 / +58.9
   * - shift
     - +4460.9
     - +4595.4
     - +4668.5
     - +45.7
     - +31.8
     - +16.5
     - +132.3 / +85.9 / +58.9

Five of the eight setup misses are west port paths into the lane fronts and lane 5's
``ends_left`` (-22.9 to -1.0 ps), and three are T-stage paths from ``chars_left`` or ``ends_left``
to a dictionary address (-7.8, -2.1 and -0.7 ps). The rotate select is off the worst paths. With
the first ECO the worst was -36.3 ps (TNS -199.0 ps over 14 endpoints), eleven port paths and
three T-stage paths of at most 4.5 ps.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - first pass (no ECO)
     - first ECO
     - hold repair with setup margin
   * - setup at SS
     - -69.9 ps, TNS -636.6 ps, 30 endpoints
     - -36.3 ps, TNS -199.0 ps, 14 endpoints
     - -22.9 ps, TNS -56.1 ps, 8 endpoints
   * - register hold
     - +2.8 ps
     - +16.4 ps
     - +16.5 ps
   * - output hold
     - -28.4 ps at ``scan_out[10]``
     - +58.9 ps
     - +58.9 ps
   * - slew misses at SS
     - 425
     - 95
     - 85
   * - port skew at SS
     - 73.4 ps
     - 133.2 ps
     - 133.0 ps
   * - placed cells, cell area, utilization
     - 49,709, 6,790 um2, 53.9%
     - 50,322, 6,938.5 um2, 54.1%
     - 50,321, 6,938.5 um2, 54.1%

Own scripts
-----------

``make signoff`` ran them on the final database and netlist of each ECO, with the same outcome.

.. list-table::
   :header-rows: 1

   * - script
     - outcome
   * - ``check_floorplan`` on the final database
     - PASS, utilization 54.1%, 50,321 cells of which 17.2% SLVT, 12 chains of 434 to 435 scan
       cells, longest hop 47.2 um, 8 lockup latches
   * - gate-level scan shift from the TAP's test mode
     - PASS, 12 chains, 5,213 flip-flops shifted from ``scan_in`` to ``scan_out``
   * - four-state run in Icarus
     - PASS, no control output unknown after its reset, on all six lanes
   * - BIST from the TAP
     - PASS, 12 macros pass, and a stuck bit in each raises its own flag alone
   * - the three runs with their planted faults, and the peak IR script on its two bad inputs
     - each failed, for the reason that its fault gives
   * - peak IR at 1.25 times either load
     - PASS, traffic 54.92 mW and 2.167% drop, BIST 39.67 mW and 1.762%; at 1.25 times the
       worse load 2.708% (limit 3%)

Sizes
-----

The die stays 402.732 x 223.29 um (89,926 um2), the core 400.572 x 221.13 um. Standard cells take
6,938.5 um2 and the twelve macros 40,643.7 um2, 54.1% of the core. The design has 44,322
synthesized cells and 50,321 placed cells without taps and fill (40,825 logic cells without
buffers and ties, 5,317 registers).

Not run or not judged
---------------------

- The ECO's DRT-1231 restart did not run in this pass, since no pin lost its access; it has run
  only as far as its second round on the first pass's database.
- The DRC deck ran on the one draw of windows that sign-off chooses.
- Power and drop rest on the macros' typical-only Liberty and are estimates.
- The clock-tree slew script of the specification applies only where the SDC limits clock-path
  slew, and it does not.
- ``make handoff`` then built all ten timing models from the final database, one session for each
  mode and corner, with the abstract LEF, the mode SDCs, GDS, netlist and SPEF. Only the clock to ``verdict_tag[0]`` arc
  of func was compared between the corners (857 ps slow, 517 ps fast), and no top has read the models.

The picture in ``runs/final.png`` is drawn from this pass's final database by the picture script
(``make picture CHECK_AT=final PICTURE=runs/final.png`` runs the same two commands).
