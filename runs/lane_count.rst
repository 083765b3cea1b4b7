Lane count
==========

``LANES`` is set at the first synthesis of the RTL, to the count whose placed design comes
nearest 50,000 cells. The RTL was synthesized at 4, 5 and 6 lanes with the flow's own
settings (``make synth LANES=n``): Yosys at the slow corner, RVT first with LVT and SLVT,
no adder map and no flip-flop without a scan twin.

.. list-table:: Synthesis
   :header-rows: 1

   * - LANES
     - cells
     - flip-flops
     - area, um2
     - logic area, um2
     - SLVT
   * - 4
     - 29,323
     - 3,551
     - 30,610
     - 3,514
     - 23.8%
   * - 5
     - 36,469
     - 4,344
     - 38,234
     - 4,364
     - 24.7%
   * - 6
     - 43,214
     - 5,137
     - 45,813
     - 5,169
     - 24.9%

A lane costs about 6,900 cells and the shared logic (ring node, config hub, TAP, BIST
controller) about 1,700, against the budgeted 8,400 and 2,600. The placed count adds port
buffers, repair buffers, the clock tree and hold buffers. The budget grew 44,600
synthesized cells to 50,000 placed, 12%, and with up to five hold buffers on each of the
52 inputs of every macro the growth may reach 20%. No placement was run on the RTL before
this choice, so these placed counts are estimates.

.. list-table:: Placed cells, estimated
   :header-rows: 1

   * - LANES
     - at 12%
     - at 20%
   * - 4
     - 32,800
     - 35,200
   * - 5
     - 40,800
     - 43,800
   * - 6
     - 48,400
     - 51,900

Six lanes come nearest 50,000 at any growth from 12% to 20%. Five lanes would come nearer
only if the placed design grew by more than 25.5% over synthesis. The SLVT share of the
synthesized netlist is just under the 25% limit at every count, so it is measured again
after placement.

Floorplan at other lane counts
------------------------------

The floorplan script draws the outline from the lane count, so a change of ``LANES`` redraws
it without further edits. A slice is two macros and a 21.06 um channel (61.72 um); the west
band is 27 um, the east band 5.4 um, the south band 16.2 um and the north band 40.5 um.

.. list-table::
   :header-rows: 1

   * - LANES
     - outline, um
     - aspect
     - macros, um2
     - utilization, estimated
   * - 4
     - 279.3 x 223.3
     - 1.25
     - 27,096
     - 51%
   * - 5
     - 341.0 x 223.3
     - 1.53
     - 33,870
     - 52%
   * - 6
     - 402.7 x 223.3
     - 1.80
     - 40,644
     - 53%

At six lanes the outline keeps the utilization near 54% but is 1.8 times as wide as it is
tall. Keeping 1.5 instead needs a height of 268.5 um, with about 45 um more in the north
band, and the utilization then falls to about 44%. Four lanes cannot reach 1.5 at all,
because the macro row and the north band alone take 206.6 um of height. A change also
needs the RTL default of ``LANES``, since the testbench overrides no parameter, and the
bump map regenerated (``flow/bumps.py --lanes 6`` gives eight columns and 32 bumps).
