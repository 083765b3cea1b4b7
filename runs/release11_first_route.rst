Release 1.1, first routed run
=============================

Release 1.1's first run to GDS was one ``make signoff SIGNOFF_FLAGS=--record`` of commit
``553497c`` in a clean clone with an empty ``build/``, on 8 threads. It is the first
database with every power lever, the spare cells, the scan ports along the south edge and
the clock tree of the run record *Power recovery* (the clock tree closed). The run meets
both power targets and most others, but it is not signed off: the sign-off run ends in
SIGNOFF FAIL with five items open, and the shift mode's timing models fail the project's
own model check.

.. image:: release11_final.png
   :alt: layout of the first routed run of release 1.1

.. code-block:: text

   SIGNOFF FAIL handan_trm (not signed off): 24 passed; failed: electrical; open: slack,
   clocks, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Every project script that ``make signoff`` runs after the sign-off run passed on this
database, with each fault run failing as it must: peak IR, ``check_floorplan`` with its hop
and scan port fault runs, the gate-level scan, four-state and BIST runs, the fault runs of
the test access description, the gate-level runs, peak IR and the hand-off checks, the spare
list and its fault runs, the power breakdown and its mismatch run, the worst-path excerpts
and the clock report. ``make signoff`` itself ended in error because of the sign-off verdict
and the hand-off model check.

The stages took 2 minutes for synthesis, 3 for the floorplan, 7 for placement, 18 for the
clock tree, 12 for global routing, 44 for detailed routing, 43 for the ECO stage and 8 for
the finish and GDS, 2 hours 17 minutes in all. The hand-off views took 31 minutes and the
sign-off run 34. Global routing had no overflow and read setup at -11.7 ps before routing;
the routed database read +9.9 ps at the start of the ECO stage.

.. list-table:: Figures of the sign-off run (``553497c``)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1, first routed run
   * - traffic power at TT
     - 55.98 mW
     - 31.82 mW (macros 10.63 mW with their allowance, 21.19 mW outside them)
   * - setup at SS, worst mode
     - +24.6 ps
     - +10.4 ps (func, capture, bist, tap), against the release floor of +15 ps
   * - hold at FF, worst mode
     - +5.8 ps
     - -6.8 ps in func and tap, +3.1 ps in shift, capture and bist
   * - port skew at SS
     - 57.2 ps
     - 63.8 ps, 39 of 1,085 port registers over 58.8 ps
   * - clock pin slew
     - 50.1 ps
     - 53.5 ps
   * - slew limit
     - met
     - 2 pins over 320 ps at SS (``place6596/A`` 347.7 ps, ``_63165_/Y`` 337.8 ps)
   * - port buffers
     - every port
     - ``scan_out[0]``, ``scan_out[2]`` and ``scan_out[11]`` meet their last scan cells directly
   * - static IR drop, traffic load
     - 1.71%
     - 1.19%
   * - BIST load and peak IR at 1.25 times the worse load
     - 39.32 mW, 2.14% (traffic the worse)
     - 39.39 mW, 1.49% (BIST now the worse)
   * - chains (``check_floorplan`` on the final database)
     - 441 to 442 cells, longest hop 46.1 um, entries up to 344.7 um
     - 445 to 446 cells, longest hop 47.1 um (routed 48.7 um), entries and exits at most 44.6 um, 2 lockup latches
   * - SLVT share
     - 15.7%
     - 17.9%, the 673 spare cells counted apart
   * - gate-level scan, four-state and BIST runs on the final netlist
     - pass
     - pass: 12 chains of 5,343 flip-flops, no control output unknown, 12 macros pass BIST
   * - DRC, router markers, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - utilization, placed cells
     - 54.7%, 54,472
     - 54.9%, 54,658
   * - mean clock insertion at SS / TT / FF, ``clk``
     - 501.6 / 376.2 / 303.7 ps
     - 481.1 / 361.9 / 292.7 ps
   * - mean clock insertion at SS / TT / FF, ``ring_clk``
     - 215.6 / 162.9 / 132.5 ps
     - 174.1 / 128.0 / 103.1 ps
   * - mean clock insertion at SS / TT / FF, ``tck``
     - 116.5 / 83.1 / 64.3 ps
     - 114.3 / 82.3 / 64.5 ps

Each mode's worst setup path at SS and hold path at FF are cut from the sign-off run's
reports in `Worst paths of release 1.1's first routed run <release11_first_route_paths.rst>`_
(``make worst-paths``).

The power figures rest on the macros' typical-only Liberty and are estimates, as in release
1.0. Both power targets hold: 31.82 mW against 47.6 mW, and 21.19 mW outside the macros
against 22.5 mW. ``make power-breakdown`` splits the traffic load so:

.. list-table:: Traffic power at TT by group, in mW
   :header-rows: 1

   * - group
     - release 1.0, sign-off
     - release 1.1, clock tree stage estimate (``a0529bc``)
     - release 1.1, sign-off (``553497c``)
   * - macros
     - 29.75
     - 9.43
     - 9.43
   * - clock tree buffers and gates
     - 5.94
     - 5.75
     - 5.64
   * - register clock pins
     - 5.16
     - 2.55
     - 2.55
   * - registers (the rest)
     - 1.46
     - 1.55
     - 1.51
   * - combinational logic
     - 12.26
     - 10.96
     - 11.27
   * - port buffers
     - 0.22
     - 0.22
     - 0.22
   * - macro allowance
     - 1.20
     - 1.20
     - 1.20
   * - total
     - 55.98
     - 31.66
     - 31.82
   * - outside the macros
     - 25.03
     - 21.03
     - 21.19

The BIST load is 39.39 mW (release 1.0: 39.32 mW) and is now the peak draw.

What stays open, and why
------------------------

- Hold at FF. The path from ``gen_lane[1].u_lane.u_tokenizer.ends_left[8]`` to lane 1's
  dictionary chip enable misses by 6.8 ps. The macro gate hangs on ``clkbuf_leaf_37``,
  whose registers came nearest the port register mean at SS, but at FF it clocks the
  macro at 387.4 ps against 252.6 ps at the launching register. The ECO stage's own
  estimate of that pin was +5.7 ps, 12.5 ps better than sign-off's.
- Setup at SS. The worst path runs from the hub's seed register ``dict_seed[10]``, clocked
  at 526.9 ps behind its register gate, to lane 2's ``lookup_fingerprint[15]``, clocked at
  393.0 ps, so the T stage loses 134 ps of skew. It meets timing (+10.4 ps) but not the
  release's floor of +15 ps.
- Port skew. Lane 2's front registers (``u_front.beat_data``) come 63.8 ps before the
  port register mean of 481.1 ps at SS by sign-off's measure. On the same database and
  the sign-off run's SS parasitics, ``scripts/tree_report.tcl``'s reading puts them 39.9 ps
  before a mean of 491.2 ps, against 31.6 ps at the clock tree stage, so routing moved
  them by 8.3 ps, and sign-off reads port skew about 24 ps beyond the project's own
  estimate, for a reason not traced yet. The delay buffers of early leaves
  act at 40 ps by the estimate, which leaves no room for that. At the clock tree stage the
  port register leaves ran from 38.9 ps early (lane 1's delayed front leaf) to 33.0 ps
  late (lane 5's verdict outputs), so both ends need about 25 ps more in hand.
- Slew. The ECO stage found 247 pins over the 320 ps slew limit on the routed database
  (release 1.0: 10), mended them with 632 buffers in 325 nets, and so rerouted 12,729
  nets; two pins on rerouted nets ended over the limit again.
- Port buffers. The chain ends now lie next to their ports, so the wire to ``scan_out`` is
  short and no repair buffer stands on it; the stitch had given ``scan_out`` no buffer of
  its own, as it gives each ``scan_in``.
- Hand-off models. ``make handoff`` built the LEF, the 30 models and the SDCs and passed
  the LEF, footprint and top checks, but the model check failed in shift: no ``scan_out``
  arc was compared. OpenSTA passes no clock edge through a clock gate whose test enable is
  held at 1, and every chain end is now behind a lane clock gate, so neither the models nor
  the flat timing had a ``scan_out`` arc in shift. Release 1.0 passed only because chain 10
  ended on the ungated tree.
- Rebuilt. ``handoff/`` keeps release 1.0's views, which are the released ones until
  release 1.1 signs off.

Fixes made after the run
------------------------

- ``25c2f36``: in a mode that holds ``scan_en`` at 1, the hand-off sessions move that
  constant to the flip-flops' SE pins and leave the gates' test enables free. ``make
  handoff HANDOFF_AFTER=`` at that commit on this database (a clean clone with a copy of
  the run's flow results) passed every check: each of the 30 models agreed with flat
  timing within 0.00 ps, the shift models in 2,695 figures with 24 ``scan_out`` arcs; the
  footprint check found 755 pins as in release 1.0 with the 24 scan ports moved along
  their edge; and the chip-style top of four matchers, with propagated clocks and the
  early models, had ring-hop hold of 239.0, 158.2 and 113.3 ps at SS, TT and FF.
- ``caa72c5``: the stitch gives a ``scan_out`` that its tie drove straight a ``BUFx2``
  beside its port, and the ECO stage keeps 20 ps of hold at macro inputs whose setup slack
  is over 60 ps. On this database's sign-off parasitics the new rule finds lane 1's chip
  enable at -6.8 ps and three more chip enables and three address pins under 20 ps.

The scan port buffers change global placement, so the next run starts from an empty
``build/``. The setup floor, the port skew and the two slew pins are not mended yet. For
port skew the clock tree stage must bring the port register leaves within about 30 ps of
their mean by the project's estimate, late ones included.
