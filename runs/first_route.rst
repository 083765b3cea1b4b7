First routed pass
=================

The six-lane RTL of commit ``c512ae6`` was taken through the clock tree, global and detailed
routing, fill and GDS with the flow of commit ``b60ddc9`` and a first version of the ECO stage
that was not committed. The full sign-off run (``signoff run signoff/handan_trm.toml``) was then
run once on that database. It decided the ECO stage, the upper power grid, two crossing
exceptions and two clock hooks, which went in with commits ``db4fcc8``, ``baec1b7`` and ``58c51f8``.

.. list-table:: Sign-off on the first routed database
   :header-rows: 1

   * - check
     - outcome
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure
     - pass
   * - placement, macros, grid, routing (0 router markers), LVS, DRC
     - pass
   * - power
     - pass, 39.4 mW over the whole workload run (no window was set)
   * - crossings
     - fail, no ``[[crossing]]`` entry for 3,287 crossings
   * - IR
     - fail, VDD 2.54% and VSS 5.78% (limit 2.4%)
   * - slack
     - fail, setup -50.0 ps (func, capture, tap) and -27.4 ps (bist) at SS, hold -250.7 ps in shift
   * - clocks
     - fail, port skew 68.7 ps at SS (limit 58.8 ps), clock pin slew 70.5 ps at TT
   * - electrical
     - fail, 48 pins over the 320 ps slew limit at SS
   * - record
     - error, no row in ``runs/signoff.csv`` yet

Setup at the dictionary macros
------------------------------

Every setup miss was the T stage of lanes 4 and 5, ending at a dictionary macro's address::

   wire13945/Y (BUFx16f_ASAP7_75t_R)   123 loads  82.4 fF
   _43150_/B (AND3x1_ASAP7_75t_R)      slew 307.1 ps, wire 101.4 ps
   ...
   gen_lane[5].u_lane.u_dictionary_ram.u_macro/addr_in[8]   slack -49.97

The select behind ``wire13945`` drives 123 gates of lane 5's token mask as one net. Estimated
from placement, the worst path's gate after it took 104.9 ps, and after extraction 214.5 ps. Global routing
had estimated setup at -1.2 ps, so detailed routing lost about 48 ps here. The capture side lost
too: the dictionary macros hang on leaves of the register tree, which arrived 37 ps before the
lane register that launched the path, because the lane registers sit behind the lane clock
gates. The A stage after the dictionary kept at least 155 ps in every lane, and the B stage
110 ps.

Two ECO rounds on the routed database (repair on the extracted parasitics, then the touched
nets routed again) left -47.8 ps and -42.8 ps. The second round locked every unchanged cell in
legalization, which cut the nets routed again from 1,718 to 663, but its repair still read the
123-load net through a placement estimate and reached +7.1 ps only on paper. A buffer beside
each dictionary macro's clock pin now moves its clock about 55 ps later, which the A stage can
give. A fanout limit of 24 in the flow's own mode was tried as well, to split the select into a
tree before placement. Its trees moved lane 1's flip-flops so far from lane 0's that the
shortest hop between the two lane channels became 50.4 um, over the 50 um scan hop limit, at
global placement (``make ci-flow``), so it was taken out again.

Hold in shift mode
------------------

In shift mode clk and ring_clk run in phase and are timed together, so the functional data of
the register handshake (``u_ring_node.access_request`` to ``u_config_hub.u_request_sync.stage1``
and the held address and data) was held to the same edge, 250 ps short at SS. During shift every
scan flip-flop takes SI and no synchronizer stage is a chain member, so these D pins carry
nothing that the chains shift. They take no hold check in shift mode now, while the SI pins keep
theirs. The crossing hold exceptions of the other modes ended at the clock ``clk`` and so also
covered ``scan_out``, whose chain 10 ends in the ring domain (31.6 ps short in shift); they now
end at registers, so the flow repairs that output too.

Static IR drop
--------------

The drop was read with the 32 bump feed points of the plan, one point a bump on its M9 strap.
VSS fell 20 to 40 mV everywhere, also beside its own bumps: the M8 rows of VSS ran midway
between the bump rows, so each VSS bump's current crossed 25 um of M9 (0.4 ohm a square in
sign-off) before it reached M8. And M7, which takes M8 down to the M6 mesh, ran only under each
rail's own M9 columns, so the mesh carried current up to 50 um sideways.

The grid now has M8 rows of both rails every 25 um, one of each beside every bump row, and M7
pairs of both rails every 25 um. Rebuilt on a copy of the routed database and read again with
the workload window (power 54.6 mW):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - first routed pass, 38.2 mW without a window
     - 2.54%
     - 5.78%
   * - M8 rows of both rails every 25 um, M7 pairs every 50 um
     - 2.37%
     - 2.31%
   * - M8 rows of both rails every 25 um, M7 pairs every 25 um
     - 2.24%
     - 2.04%

The copy lost 217 vias between the macros' M4 rails and the M5 mesh, where routed signals were in
the way, so these figures are somewhat worse than the grid will give when it is built before
placement. The limit of 2.4% is the specification's 3% at 1.25 times peak draw.

Not fixed here
--------------

- Port skew: three ``u_front.discarding`` registers of the west band hang on a long leaf of the
  register tree, up to 99 ps after the mean arrival of the port registers in the clock-tree
  estimate. Moving late registers one level up the tree and delaying early leaves was tried on
  the clock-tree database and moved 110 registers without bringing those three within the limit,
  so it was left out.
- The 48 slew misses were left to the ECO stage's ``repair_design`` with a 10% margin.
