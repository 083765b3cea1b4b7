Release 1.1, third routed run
=============================

Release 1.1's third run to GDS carries the mend of ``mbist_controller`` for a BIST start
that rises in the first cycle after a core reset, and three changes taken from misses of the
second routed run: register clock gates placed at the median of their registers, the ECO
stage's delay buffers for early port register leaves, and hand-off models without a hold arc
that the flat timing does not check. ``make gds`` ran in a clean clone of ``0f13948`` with an
empty ``build/`` on 8 threads up to placement, and the clock tree stage and the stages after
it ran at ``98bf0b4`` and ``a4945a7`` on the same ``build/``, each stage redone because its
inputs changed (the flow stamps hash content, not dates).

Clock tree stage
----------------

In the second routed run lane 0's second verdict slot gate drove 13 registers at one place
and 3 about 95 um away. The gate stood at the mean of all 16, 77 um from the far three, and
their clock pins read 67.7 ps of slew at TT once routed (limit 60 ps); the placement estimate
had kept them under the 45 ps at which the tree stage gives a pin its own buffer. Lane 1's
slot read 54.6 ps on a 63 um wire. A register gate now stands at the median of its
registers, and those more than 30 um from it share a ``BUFx4f`` in their own middle, unless
they are more than half of them. In this run one gate was split so (lane 0's second slot,
7 of 16 registers)::

   post_cts: gen_lane\[0\].u_lane.u_verdict.gen_stage\[1\].u_stage_gate.u_cell: 7 of 16 registers more than 30 um from it on clkgroup_0
   post_cts: 100 register clock gates hung on the leaves of their registers, 1 far groups buffered

ECO stage
---------

Sign-off failed port skew in both earlier routed runs, 63.8 ps and then 58.9 ps against
58.8 ps, while the tree stage steers by an estimate. The ECO session reads the routed
arrivals with the SDC's own helper (``::clock_arrival::measure``), which on the second
run's routed database gave sign-off's figures exactly: a mean of 486.0 ps and lane 0's
``u_front.discarding`` 58.9 ps early. A leaf whose port registers come more than 50 ps before
the mean now gets a ``BUFx12f`` in front of its loads ahead of the repair.

The ECO stage without buffer removal (``8d80df3``) was also repeated to its end on the second
run's routed database. Its repair ran through and its detailed routing went from 16,671
violations after the first pass to 1,204 after the second, when the kernel ended it for
memory (Error 137) with this run's detailed routing beside it; the two took about 28 GB and
20 GB of the 47 GB. The ECO stage and detailed routing therefore do not run side by side.

Hand-off models
---------------

``write_timing_model`` gives the capture mode's models a hold arc from ``scan_en`` to
``ring_clk``. ``scan_en``'s input delay is on ``clk``, and the crossing constraints make hold
from ``clk`` to ``ring_clk`` false, so the flat timing has the 10 ns setup bound there and no
hold check, and ``fold_derates`` stopped on two unmeasured arcs in the second run. The
boundary figures now carry an ``unchecked_hold`` row for an input and capture edge with setup
but no hold, and the model's hold arc is left out where every table of it has such a row.
On the second run's database the capture models at SS then agreed with the flat timing in
all 2,697 figures, late and early.

Routed run
----------

.. image:: release11_third.png
   :alt: layout of the third routed run of release 1.1

Synthesis took 1.5 minutes, the floorplan 0.6, placement about 5, the clock tree 10, global
routing 10 and detailed routing 37; the ECO stage took 36 minutes, 30 of them in detailed
routing (28.4 GB at its peak), and the GDS and the final report 5. Global placement diverged
and reverted to iteration 316 at 546.95 million wirelength units, as the earlier good runs
did, and placement inserted 464 buffers for 245 slew violations (54% utilization). The clock
tree stage placed 12 delay buffers on early port register leaves, 22 slew buffers and 493
hold buffers, and read -12.4 ps of setup at its end. Global routing repaired 289 slew misses
and had no overflow::

   route_gate: PASS, overflow 0, setup WNS -2.2 ps, hold WNS 18.6 ps

Detailed routing ended with 0 violations. The ECO stage read the routed database at -1.6 ps
of setup and -2.6 ps of hold, and placed two delay buffers::

   eco: port registers of clk at SS against a mean of 484.5 ps, the earliest 51.9 ps before it
   eco: 16 port registers on clknet_leaf_16_gen_lane[2].u_lane.lane_clk more than 50 ps early, 17 loads behind eco_clkdelay_0
   eco: 1 port registers on clkband_west_0_5_net more than 50 ps early, 1 loads behind eco_clkdelay_1
   eco: port registers of clk at SS against a mean of 484.6 ps, the earliest 49.0 ps before it

It then repaired 160 slew, 12 fanout and 3 capacitance violations (292 buffers), 6 setup
endpoints and 6 hold endpoints (8 buffers, and 15 at macro inputs), rewired 8,018 of 8,335
touched nets, and routed them to 0 violations in eight iterations. The setup repair ran
through with buffer removal left out (``8d80df3``). The flow's final report read +20.8 ps of
setup at the slow corner.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at ``d83b48c`` found every flow stage up to date, and
the hand-off views, the sign-off run and every script after it ran in its order. Every
script passed, and each of their fault runs failed as it must. Its sign-off run read::

   SIGNOFF FAIL handan_trm (not signed off): 26 passed; failed: rebuilt; open: drc;
   not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` failed only because its pending row was keyed ``run``, which sign-off uses when
the views are missing; with the views built it names the items by the committed views.
The sign-off run was repeated at ``3c3968d`` on the same build with the rows keyed so:

.. code-block:: text

   SIGNOFF OPEN handan_trm (not signed off): 27 passed; open: drc, rebuilt;
   not applicable: lock, frozen, antenna, levels, faults

The lock check is not applicable in a clone without the locked originals beside it, and
``signoff lock`` passes in the working checkout.

.. list-table:: Figures of the sign-off runs
   :header-rows: 1

   * - figure
     - second routed run (``6e1bb47``, no ECO stage)
     - third routed run (``d83b48c``)
   * - traffic power at TT
     - 32.32 mW, 21.69 mW outside the macros
     - 32.06 mW, 21.43 mW outside the macros (targets 47.6 and 22.5 mW)
   * - setup at SS
     - -16.7 ps on one hub endpoint
     - +8.1 ps in func, capture, bist and tap (``s_axis_tdata[330]`` to lane 5's ``s_tready``); shift +1,727 ps
   * - hold at FF
     - +8.7 ps
     - +6.2 ps in every mode (lane 3's ``table_read_data[19]`` to ``fold[28]``, a scan path)
   * - port skew at SS
     - 58.9 ps, one register over
     - 50.0 ps (lane 1's ``u_front.discarding``), none over; 37.7 ps at TT, 34.4 ps at FF
   * - clock pin slew at TT
     - 67.7 ps on two verdict slot registers of lane 0
     - 57.1 ps (lane 2's ``table_read_data[7]``)
   * - slew limit at SS
     - 48 pins over
     - none over, 278.5 ps the worst
   * - DRC, router, LVS
     - 1 V1.S.2 marker, 0, pass
     - 3 V1.S.2 markers, 0, pass
   * - peak IR at 1.25 times
     - 1.57% (BIST 39.70 mW)
     - 1.83% (BIST 39.61 mW the peak; traffic 1.43% at its own load)
   * - utilization, cells
     - 55.0%, 55,497 by ``check_floorplan``
     - 54.9%, 54,004 by ``check_floorplan`` (672 spare), 16.5% SLVT
   * - chains
     - 445 to 446, longest hop 46.2 um
     - 445 to 446, longest hop 46.0 um, entries and exits within 45.2 um, 2 lockup latches
   * - hand-off views
     - not built
     - built; LEF, footprint, 30 models within 0.5 ps of flat timing, chip-style top (ring-hop hold 227.1, 152.4 and 104.9 ps at SS, TT and FF) all pass, and each fault run fails as it must
   * - gate-level scan, four-state, BIST
     - pass
     - pass (12 chains and 5,342 flip-flops, six lanes, 12 macros), each fault run failing as it must
   * - mutants, coverage
     - 29 of 30 and 20 of 20; 100% and 99.75%
     - the same; the survivor is ``transition_enable`` stuck at 1 in lane 2

The DRC markers lie in the sampled windows (185 of 925), and a second draw (``--seed 2``)
read the same three. At each, the router placed a via
(``VIA12``) on the M1 of a register clock gate's CLK pin, 4 nm across and 18 nm up from a V1
cut that ``ICGx8DC`` draws inside that same pin, which ties the pin's M1 to its own M2
strap. The deck's corner-to-corner rule for two V1 with M2 end-caps is 23 nm, and the
router's rules hold no such spacing. The second routed run's marker at (220.53, 194.03) um
was read only by its position, so whether it stood at a clock gate too was not checked.
Routing the gates' clock pins on their M2 straps, or keeping V1 off the M1 beside the
cells' own cuts before detailed routing, was not tried.

Setup at SS (+8.1 ps) passes sign-off but stays under the +15 ps that release 1.1 keeps as a
floor; its worst path is a west input of lane 5 to its ``s_tready`` register, whose capture
clock reads 418 ps at SS against 522 ps at the register that the input delay refers to. The ECO stage's 15 ps setup
margin held on its own parasitics, and the flow's final report read +20.8 ps.

Power by group at TT under traffic (``make power-breakdown``): macros 9.43 mW (and 1.20 mW of
allowance), clock tree buffers and gates 5.85 mW, register clock pins 2.55 mW, registers
1.53 mW, combinational logic 11.32 mW, port buffers 0.18 mW.

Not run or not passed:

- DRC was read on the default draw and on one more (``signoff run --only drc --seed 2``),
  which gave the same three markers; the draws 3 to 5 that release 1.1 asks for were not run.
- The hand-off views are built and checked but not committed, so ``handoff/`` keeps release
  1.0's views and sign-off's rebuilt check stays open.
- The clock tree stage's change was judged on this run alone; no stage of another placement
  was run with it.
- After this run the ECO stage's comment changed (``39ef2d4``), and the clock tree and ECO
  stages came to share one procedure for the port registers (``2017753``), which returns the
  same 1,086 registers in the same order on this run's final database; neither stage was run
  again.
