Release 1.1, fourth routed run
==============================

Release 1.1's fourth run to GDS carries one change to the flow, V1 obstructions in the cells'
abstracts before detailed routing, and the two changes that came after the third run (the
clock tree and ECO stages' shared search for port registers, and a comment). ``make gds``
ran in a clean clone of ``a211199`` on 8 threads. The ``build/`` folder held the third run's
results, and the stamps, which hash content, found synthesis, the floorplan and placement up
to date and ran the clock tree stage and every stage after it.

Cause of the DRC markers
------------------------

The third routed run left three V1.S.2 markers, one at each of three register clock gates.
At each, a router via (``VIA12``) stood on the M1 of the ``ICGx8DC`` clock pin, 4 nm across
and 18 nm up from a V1 cut that the cell draws inside the same pin. The deck asks 23 nm
corner to corner for two V1 with M2 end-caps, 27 nm with one and 30 nm with none
(V1.S.2 to V1.S.4), while the technology LEF gives V1 a single spacing of 18 nm, which the
router applies in every direction and between cuts of the same net too. The cut was 18.4 nm
away, so the router saw no fault.

The router reaches these pins through their M1 fingers. On the third run's global route
database every preferred access point of an ``ICGx8DC`` clock pin was a via on M1, and in the
R0 gates one stood directly above a cut of the pin, 18 nm from it. Which of the router's
vias came to stand 4 nm across from a cut was not traced further. The same can happen at any
cell that draws V1: the clock gates and the scan flip-flops in their pins and obstructions,
``XOR2x1`` and ``XNOR2x1`` in their inputs, and others, 86,963 cuts in 6,421 cells of this
design.

Mend
----

``flow/cut_keepouts.tcl`` gives every library cell that draws V1, in a pin or an
obstruction, a V1 obstruction 12 nm wider on each side than each of those cuts. The router
keeps its 18 nm from the obstruction, so its vias stay at least 30 nm from the cell's cuts,
which meets all three corner rules. It runs before detailed routing (``PRE_DETAIL_ROUTE_TCL``)
and again before the ECO stage's routing, where it finds the obstructions already in the
database and adds none.

The obstructions belong to the cells and not to the block, because pin access works out the
access points once for each kind of cell from that cell's own shapes and leaves the block's
blockages out. On the third run's global route database, pin access with block blockages
gave the ``ICGx8DC`` pins exactly the access points that it gave them without any. With the cells' obstructions it
moved the R0 gates' clock pin access from (0.261, 0.189) um in the cell, directly above a
cut, to (0.801, 0.153) um, and left no pin without an access point (0 of 178,673)::

   cut keep-outs: 1167 V1 obstructions added to 114 cells
   #stdCellPinNoAp        = 0

The GDS takes its cells from the library's layout, so the obstructions reach only the router.

Routed run
----------

.. image:: release11_fourth.png
   :alt: layout of the fourth routed run of release 1.1

The clock tree stage, run again with the shared search for port registers, wrote a database
identical to the third run's (the same ``4_cts.odb`` checksum), and global routing read the
same figures::

   route_gate: PASS, overflow 0, setup WNS -2.2 ps, hold WNS 18.6 ps

Detailed routing took 36 minutes (26.3 GB at its peak) and ended with 0 violations after five
iterations (14,958, 2,175, 1,651, 108, 8, 0). The ECO stage read the routed database at
-4.2 ps of setup and -2.8 ps of hold, and placed three delay buffers::

   eco: port registers of clk at SS against a mean of 484.4 ps, the earliest 52.8 ps before it
   eco: 1 port registers on clkband_west_0_4_net more than 50 ps early, 1 loads behind eco_clkdelay_0
   eco: 16 port registers on clknet_leaf_16_gen_lane[2].u_lane.lane_clk more than 50 ps early, 17 loads behind eco_clkdelay_1
   eco: 1 port registers on clkband_west_0_5_net more than 50 ps early, 1 loads behind eco_clkdelay_2
   eco: port registers of clk at SS against a mean of 484.5 ps, the earliest 46.9 ps before it

It then repaired 162 slew, 12 fanout and 3 capacitance violations (299 buffers, 24 cells
resized), setup by 9 resized cells, and hold with 9 buffers and 13 more at macro inputs. It
rewired 8,134 of 8,458 touched nets and routed them to 0 violations in seven iterations
(31 minutes, 28.2 GB at its peak); the whole stage took 37 minutes. The flow's final report
read +19.8 ps of setup at the slow corner.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the same build found every flow stage up to date
and ran the hand-off views, the sign-off run and every script after it. Every script passed,
and each of their fault runs failed as it must. The sign-off run read::

   FAIL  drc          3 of 4 items passed, 1735 s
           fail pending/rule/V1.S.2: nothing fails under the pending row handan_trm:drc:rule/V1.S.2: remove the row
   SIGNOFF FAIL handan_trm (not signed off): 26 passed; failed: drc; open: rebuilt;
   not applicable: lock, frozen, antenna, levels, faults, record

so DRC was clean on the default draw and failed only on the row that still listed the
markers. ``signoff run --only drc`` with ``--seed`` 2, 3, 4 and 5 passed on four more draws of
185 windows each. ``make handoff-release`` then committed the views (``c4c3966``) with the
pending list empty, the sign-off run's figures were committed as the record (``39044aa``),
and ``signoff run signoff/handan_trm.toml --release`` at ``39044aa`` on the same build read::

   PASS  rebuilt      31 of 31 items passed, 10 s
   PASS  drc          3 of 3 items passed, 1211 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS handan_trm: 29 passed; not applicable: lock, frozen, antenna, levels, faults

.. list-table:: Figures of the sign-off runs
   :header-rows: 1

   * - figure
     - third routed run (``d83b48c``)
     - fourth routed run (``39044aa``)
   * - DRC, router, LVS
     - 3 V1.S.2 markers on the default draw and on ``--seed 2``, 0, pass
     - 0 on the default draw and on draws 2 to 5, 0, pass
   * - traffic power at TT
     - 32.06 mW, 21.43 mW outside the macros
     - 32.07 mW, 21.44 mW outside the macros (targets 47.6 and 22.5 mW)
   * - setup at SS
     - +8.1 ps (``s_axis_tdata[330]`` to lane 5's ``s_tready``)
     - +8.7 ps on the same path; +161.4 ps at TT, +229.6 ps at FF; shift +1,727 ps
   * - hold at FF
     - +6.2 ps
     - +11.1 ps in every mode (lane 0's ``name_valid[0][0]`` to the ``ENA`` of its ``gen_stage[1]`` slot gate)
   * - port skew at SS
     - 50.0 ps
     - 47.5 ps (lane 0's ``u_front.discarding``); 38.2 ps at TT, 34.9 ps at FF
   * - clock pin slew at TT
     - 57.1 ps
     - 57.3 ps
   * - slew and capacitance at SS
     - none over
     - none over, 283.9 ps the worst slew
   * - peak IR at 1.25 times
     - 1.83% (BIST 39.61 mW the peak)
     - 1.83% (BIST 39.62 mW the peak; traffic 1.43% at its own load)
   * - utilization, cells
     - 54.9%, 54,004 by ``check_floorplan`` (672 spare), 16.5% SLVT
     - 54.9%, 54,011 by ``check_floorplan`` (672 spare), 16.5% SLVT
   * - chains
     - 445 to 446, longest hop 46.0 um, entries and exits within 45.2 um
     - the same
   * - hand-off views
     - built and checked, not committed
     - built, checked and committed; ring-hop hold 225.1, 151.4 and 104.3 ps at SS, TT and FF
   * - gate-level scan, four-state, BIST
     - pass
     - pass (12 chains and 5,342 flip-flops, six lanes, 12 macros), each fault run failing as it must
   * - mutants, coverage
     - 29 of 30 and 20 of 20; 100% and 99.75%
     - the same; the survivor is ``transition_enable`` stuck at 1 in lane 2

Each mode's worst setup path at SS and hold path at FF are cut from the sign-off run's
reports in `Worst paths of release 1.1's fourth routed run <release11_fourth_route_paths.rst>`_.
Setup at SS passes sign-off but stays under the +15 ps that release 1.1 set as its margin.

Power by group at TT under traffic (``make power-breakdown``): macros 9.43 mW (and 1.20 mW of
allowance), clock tree buffers and gates 5.86 mW, register clock pins 2.55 mW, registers
1.52 mW, combinational logic 11.33 mW, port buffers 0.18 mW.

Not run or not passed:

- Synthesis, the floorplan and placement were not run again; their results are the third
  routed run's, from its ``make gds`` with an empty ``build/``, whose inputs are unchanged.
- Each DRC draw reads 185 of the die's 925 windows, so five draws leave windows unread. The
  obstructions keep router vias off cell cuts only; between two of its own vias the router
  keeps 18 nm, and no draw read a V1 marker there.
- The lock check is not applicable in a clone without the locked originals beside it, and
  ``signoff lock`` passes in the working checkout.
