Closure at 1.5:1
================

The outline at 1.5:1 (run record *Outline at 1.5:1*) left hold, clock buffer slew, one scan
input without a port buffer and the VSS drop open, and its ECO stage did not converge. Each was
traced to its cause, the fixes went into one commit, and ``make signoff`` ran on it from a
clean clone.

Causes and fixes
----------------

**VSS drop.** The sign-off IR run of the outline at 1.5:1 was repeated on its own routed
database and instance powers with the grid rebuilt, each variant changing only the grid. The
drop over most of the block came from the upper grid: each bump column had one M9 strap of
1.6 um, and M9 may be no wider than 2 um. Five straps of 1.9 um a column, 4 um apart, and M8
rows of 1.9 um took the median VSS drop at the cells from 8.0 to 5.1 mV. At 3 um apart pdngen
dropped every second strap, so the straps stand 4 um apart.

.. list-table:: VSS drop at the traffic load on the routed database of the outline at 1.5:1
   :header-rows: 1

   * - grid
     - worst
     - median
     - points over 16.8 mV (2.4%)
   * - one 1.6 um M9 strap a column, 1.6 um M8 rows (as routed)
     - 22.5 mV
     - 8.0 mV
     - 24
   * - five 1.9 um straps 4 um apart, 1.9 um M8 rows
     - 19.3 mV
     - 5.1 mV
     - 8
   * - the same, with ``clkbuf_3_4_0_clk_regs`` moved 6 um aside
     - 14.8 mV
     - 5.1 mV
     - 0

The worst point stayed at the two upper clock buffers ``clkbuf_3_4_0_clk_regs`` and
``clkbuf_3_5_0_clk_regs`` (49 and 40 uW), which stood one above the other in adjacent rows and
shared the rail between them. After the tree is built, every clock buffer that drives other
buffers or clock gates now keeps 40 sites free on each side in its row, and the later of two
such buffers within 5.4 um across and 1.1 um up or down moves 5.4 um aside before legalization.

**Clock buffer slew.** The macro clock buffers and the clock pin slew buffers were fed from the
input net of a leaf, one level up the tree, so each hung a wire of up to 80 um on a net that
already fed several leaves across a slice. A macro clock pin far from every leaf now gets its
buffer fed by a repeater beside the leaf buffer, and a register clock pin with a slow edge gets
its buffer on its own leaf net. At global route the worst slew in the design was 285 ps, against
386 ps in the outline at 1.5:1.

**Scan input buffer.** The placer buffers the ports before global placement, while the scan
inputs still have no load, so no scan input had a port buffer. Eleven of them got a wire or
hold buffer later, and ``scan_in[2]`` none. The stitch now places a ``BUFx2`` beside each scan
input.

**Hold.** Every hold miss at sign-off started at an input port, and the port registers'
clocks moved by up to 30 ps between the estimate before routing and the routed tree. After the
tree is built, a register pin that misses hold on a path from an input port by less than 50 ps
gets hold buffers at the pin, while its setup slack is over 60 ps (the other pins keep the
20 ps margin).

**ECO.** The ECO stage's hold repair used the 20 ps margin on the extracted design and added
179 buffers, and its detailed route left 241 markers. Hold is now repaired to its margins before
routing, so the ECO repairs hold to 5 ps, routes nothing when the repair changes nothing, and,
if markers remain after its detailed route, removes every signal wire and routes once more along
the guides.

First run to GDS
----------------

``make signoff`` ran in a clean clone of commit ``748fe45``. Synthesis gave the same netlist as
the outline at 1.5:1 (the stage inputs hash alike), and every later stage ran anew.

.. list-table:: Stages, slow corner, functional mode, commit ``748fe45``
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - notes
   * - clock tree
     - +7.9 ps, TNS 0
     - +15.0 ps
     - 4 clock pin slew buffers, 4 macro clock buffers fed by repeaters, 535 hold buffers on
       pins (mostly on paths from input ports), 146 upper clock buffers padded and 13 moved apart
   * - global route
     - -17.3 ps, TNS -75.1 ps
     - +19.3 ps
     - overflow 0; 65 setup and 418 hold buffers; worst slew 285 ps
   * - detailed route
     - +26.9 ps (ECO stage's reading)
     - -26.6 ps (ECO stage's reading)
     - 0 violations after 39 minutes on 8 threads, 27.1 GB
   * - ECO
     - +4.3 ps (finish report)
     - met (finish report)
     - 31 buffers and 4 resized cells for slew and fanout, no setup repair needed, 36 hold
       buffers; 1,436 nets routed again, 2,011 markers after the first iteration and 0 after the
       fourth

The worst path at global route ran from ``gen_lane[5].u_lane.u_dictionary_collar.reset`` in
lane 5's slice to ``u_config_hub.restart[2]`` in the north band, launched from a leaf whose
input net (``clknet_3_5_0_clk_regs``, 16 leaves, 69 fF) reached it with a 217 ps edge. Repair
left it at -3.4 ps, and the hold buffers and the incremental route that followed took it to
-17.3 ps. Extracted after detailed routing, the design met setup with 26.9 ps to spare, so the
route went ahead.

The ECO's detailed route converged, unlike the last run's, but the finish report showed 39
pins over the 320 ps slew limit (worst 325.3 ps), all on two nets of 64 loads each, driven by
the buffers that the ECO's repair had put in to split larger nets (``fanout21643``, a
``BUFx2``, and ``fanout21644``, a ``BUFx3``). The repair had sized them on estimated wires with
a 10% slew margin. The ECO now keeps a 25% margin (commit ``3bba08f``), and the ECO stage and
everything after it ran again in the same clone.

.. list-table:: ECO stage on the same routed database, by commit
   :header-rows: 1

   * - commit
     - repair
     - detailed route
     - finish report, slow corner
   * - ``748fe45``
     - 31 buffers and 4 resized cells (3 slew, 11 fanout misses), 36 hold buffers on 70
       endpoints
     - 1,436 nets; 2,011, 179, 139 and 0 markers
     - setup +4.3 ps; 39 slew misses (325.3 ps)
   * - ``3bba08f`` (slew margin 25%)
     - 39 buffers and 12 resized cells (12 slew, 11 fanout misses), 36 hold buffers
     - 1,820 nets; 3,207, 231, 191 and 0 markers
     - setup -0.1 ps (``s_axis_tdata[136]`` to lane 2's ``s_tready``); no slew miss
   * - ``5f56264`` (port hold at the pins)
     - as above, then 106 hold buffers at register pins behind input ports and 1 by repair
     - 2,341 nets; 3,403, 307, 231, 5 and 0 markers
     - setup +15.9 ps; no slew, capacitance, setup or hold miss

In the second ECO the repair had put two hold buffers on the net of ``s_axis_tdata[136]``,
one ahead of its port buffer and one behind it, so every load of that input, lane 2's
acceptance logic among them, came 58 ps later, and ``s_tready`` missed setup in the finish
report. The hold repair's setup margin of 30 ps had been judged on estimated wires. The ECO
now buffers a hold miss behind an input port at the register pin, as the clock tree stage
does, and keeps the nets from the ports through their port buffers out of the repair.

The sign-off run of the second ECO's database, on timing, clocks, electrical, power and IR
alone, found nothing under the pending rows of hold, slew, port buffers and the VSS drop:
setup +8.4 ps and hold +5.7 ps at their worst, VSS drop 1.71% and VDD 1.40% at the traffic
load, every clock item passing.

Sign-off
--------

The hand-off views were built from the third ECO's database and released (``08234db``), and
``make signoff SIGNOFF_FLAGS=--record`` ran again in the clone at that commit. Every flow stage
was up to date, so the run built the hand-off views anew, ran the sign-off run and the
project's own scripts.

.. code-block:: text

   PASS  slack        120 of 120 items passed, 364 s
   PASS  clocks       55 of 55 items passed, 1253 s
   PASS  electrical   31 of 31 items passed, 361 s
   PASS  ir           2 of 2 items passed, 588 s
   PASS  rebuilt      16 of 16 items passed, 3 s
   SIGNOFF PASS handan_trm: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check is not applicable in the clone, which has no locked limits beside it; ``signoff
lock`` passes in the working checkout.

.. list-table:: Worst slack in ps, func, capture, bist and tap alike
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +24.6
     - +150.3
     - +216.4
     - +39.2
     - +26.3
     - +7.0
   * - capture, bist, tap
     - +24.6
     - +150.3
     - +216.4
     - +39.2
     - +26.3
     - +5.8
   * - shift
     - +1,710.1
     - +1,798.0
     - +1,843.9
     - +39.2
     - +26.3
     - +5.8

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - outline at 1.5:1 (no ECO)
     - closure at 1.5:1
   * - setup at SS
     - +5.7 ps
     - +24.6 ps
   * - hold
     - -11.3 ps at SS, -9.0 ps at FF
     - +39.2 ps at SS, +5.8 ps at FF
   * - port skew at SS, TT, FF
     - 52.7 ps at SS
     - 57.2, 49.8 and 54.4 ps (limit 58.8 ps)
   * - clock pin slew at TT
     - 47.5 ps
     - 50.1 ps
   * - slew misses at SS
     - 24 (clock buffer inputs)
     - 0
   * - ports without a buffer
     - 1 (``scan_in[2]``)
     - 0
   * - IR drop at the traffic load
     - VDD 2.25%, VSS 3.21%
     - VDD 1.41%, VSS 1.71%
   * - IR drop at the BIST load
     - VSS 2.58%
     - 1.23% (39.32 mW)
   * - peak IR at 1.25 times the worse load
     - 4.01%
     - 2.14%
   * - power at TT, traffic
     - 55.87 mW
     - 55.98 mW (macros 30.95 mW, clock 6.29 mW)
   * - placed cells
     - 53,739
     - 54,472
   * - longest scan hop
     - 45.8 um between pins
     - 46.1 um between pins (routed 54.2 um)

The worst VSS point is now a register in lane 5's channel, 12.0 mV, at the east end of the
block that the last VSS column (275 um) feeds from one side; the two upper clock buffers of the
old hot spot stand apart, and the worst VDD point, 9.8 mV, is one of them.

DRC ran on the default draw of windows in the sign-off run and on draws 2, 3, 4 and 5
(``signoff run ... --only drc --seed N``) of the same GDS, each with 0 markers judged.
