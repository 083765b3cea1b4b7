Power recovery
==============

Release 1.0 draws 55.98 mW at the typical corner under full-rate traffic and 39.32 mW under
BIST. Release 1.1 must bring the traffic load to 47.6 mW or less and the part outside the
macros from 25.03 mW to 22.5 mW or less, in the same footprint and at every other target.

Where the power goes
--------------------

The tables come from release 1.0's sign-off power runs (commit ``08234db``, the release
build), split by ``make power-breakdown`` (``scripts/power/``)::

   make power-breakdown POWER_TRAFFIC=RELEASE/build/signoff/handan_trm \
       POWER_BIST=RELEASE/build/signoff-runs/bist-power POWER_REPORT=build/power/release10

The instance powers are the sign-off run's own (``power/instances.tsv``). A register's power
at its clock pin is computed again on the same database, parasitics and activity with every
other pin of the register held still. Clock tree buffers and gates carry the switching power
of the clock nets, the register clock pin capacitance included. The breakdown refuses a load
whose instances do not add up to its run's total, and fails as it must on the traffic
instances against the BIST total.

.. list-table:: Release 1.0, power by group at TT in mW
   :header-rows: 1

   * - group
     - traffic: internal
     - switching
     - leakage
     - total
     - BIST: total
   * - macros
     - 27.53
     - 0.67
     - 1.55
     - 29.75
     - 29.10
   * - macro allowance of the specification (0.1 mW a macro)
     -
     -
     -
     - 1.20
     - 1.20
   * - clock tree buffers and gates
     - 3.18
     - 2.75
     - 0.00
     - 5.94
     - 2.41
   * - register clock pins
     - 5.16
     - 0.00
     - 0.00
     - 5.16
     - 1.33
   * - registers (the rest)
     - 0.74
     - 0.72
     - 0.00
     - 1.46
     - 0.01
   * - combinational logic
     - 5.95
     - 6.19
     - 0.12
     - 12.26
     - 4.91
   * - port buffers
     - 0.10
     - 0.12
     - 0.00
     - 0.22
     - 0.36
   * - total
     - 42.67
     - 10.45
     - 1.67
     - 55.98
     - 39.32
   * - outside the macros
     - 15.13
     - 9.78
     - 0.12
     - 25.03
     - 9.02

Outside the macros, each cell of logic is counted with the register or macro that its output
reaches first, so the address logic in front of a dictionary macro counts with that macro.

.. list-table:: Release 1.0, traffic power outside the macros by owner at TT in mW
   :header-rows: 1

   * - owner
     - cells (all lanes)
     - a lane
     - all
   * - tokenizer (T stage fold and finaliser)
     - 23,432
     - 1.62
     - 9.72
   * - clock tree
     - 426
     -
     - 5.92
   * - lane front (west band)
     - 6,097
     - 0.51
     - 3.05
   * - verdict slots
     - 6,975
     - 0.37
     - 2.21
   * - dictionary address and collar input
     - 3,729
     - 0.26
     - 1.54
   * - counters
     - 3,439
     - 0.14
     - 0.83
   * - lane registers (table read port, pipeline gate)
     - 1,932
     - 0.08
     - 0.47
   * - automaton, lookup, transition address, collars, pipeline gates
     - 2,706
     - 0.10
     - 0.61
   * - config hub, ring node, BIST controller, TAP, reset synchronizers
     - 4,864
     -
     - 0.30
   * - no register downstream (tie and repair cells)
     - 872
     -
     - 0.39

.. list-table:: Release 1.0, traffic power outside the macros by place at TT in mW
   :header-rows: 1

   * - place
     - registers
     - clock tree
     - logic
     - port buffers
     - all
   * - lane 0 to lane 5 slices (each)
     - 0.80 to 0.90
     - 0.58 to 0.88
     - 1.55 to 1.95
     - 0.00 to 0.01
     - 2.93 to 3.65
   * - north band
     - 1.21
     - 1.33
     - 1.05
     - 0.00
     - 3.60
   * - west band
     - 0.14
     - 0.19
     - 0.75
     - 0.19
     - 1.28
   * - south band
     - 0.00
     - 0.04
     - 0.01
     - 0.00
     - 0.06
   * - east band
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00

.. list-table:: Release 1.0, leakage by threshold voltage at TT
   :header-rows: 1

   * - cells
     - count
     - traffic (mW)
     - BIST (mW)
   * - RVT
     - 37,691
     - 0.005
     - 0.006
   * - LVT
     - 8,224
     - 0.012
     - 0.013
   * - SLVT
     - 8,557
     - 0.104
     - 0.155
   * - macros
     - 12
     - 1.547
     - 1.547

Leakage outside the macros is 0.12 mW, so a threshold voltage swap can save at most about
0.1 mW, at the SLVT cells.

Each macro's chip enable is high in 28.0% to 28.7% of cycles under the workload, and no macro
is written, so a macro is read in at most 0.287 of its cycles. Each macro draws 2.44 to
2.52 mW, of which the Liberty charges about 2.29 mW on the clock pin whether it is read or
not.

Of the 5,409 registers, 3,942 stand behind a clock gate, but these are the lanes' pipeline
gates, whose enable is high in every cycle of traffic. The registers whose output changes in
under 2% of cycles while their clock runs are the verdict slots (751 of 1,998, 0.77 mW at
their clock pins), the counters (738 of 774, 0.76 mW), the lane's table read register (241,
0.25 mW), the config hub (184, 0.19 mW) and the ring node (121, 0.04 mW).

The clock tree is 374 ``BUFx24`` buffers and 35 smaller ones. The tree builder's inferred
buffer list held ``BUFx24`` alone, so every one of its 312 leaves is a ``BUFx24`` driving
about 17 clock pins, and those buffers draw 5.59 of the tree's 5.94 mW.

The levers chosen from this
---------------------------

.. list-table::
   :header-rows: 1

   * - lever
     - what it acts on
     - bound from the breakdown
   * - a clock gate in front of each macro, enabled by its chip enable
     - the macros' clock charge on unread edges, and the logic that the model's read data
       toggles on those edges
     - about 12 x 2.29 mW x 0.72 = 19.8 mW inside the macros; outside them, the logic fed
       by the read data (lookup, transition address) is under 0.3 mW
   * - smaller clock tree buffers at the leaves and lower levels
     - the tree's internal power and the input capacitance that each level drives
     - a share of 5.94 mW
   * - clock gates on registers that seldom load (verdict slots, counters, table read
       register, config hub)
     - their clock pin power and the tree below each gate
     - about 2.0 mW at the clock pins, and the leaf wires behind the gates
   * - threshold voltage swap
     - SLVT leakage
     - about 0.1 mW, so it is not taken

Estimates before routing
------------------------

A change is judged on its clock tree database by ``make stage-power``. The workload's
activity comes from the sign-off power run on a copy of the configuration that names the
stage's database. That run stops at extraction, because nothing is routed, and its verdict
is not read. The power is then computed with wires estimated from the placement. On release
1.0's final database the estimate gave 54.76 mW in cells and macros against the sign-off run's
54.78 mW from extracted parasitics, and on its clock tree database 55.96 mW in all, 25.02 mW
outside the macros.

Lever: smaller clock tree buffers
---------------------------------

The tree builder was given ``BUFx8`` for its sink clusters, ``BUFx16f`` for the tree and
``BUFx24`` at the root (``CTS_ARGS``), and the clock tree stage ran again on release 1.0's
placement. A buffer list alone changed nothing, because the builder still took ``BUFx24`` as
root and sink buffer.

.. list-table:: Clock tree stage on release 1.0's placement, estimate at TT under traffic
   :header-rows: 1

   * - figure
     - release 1.0 tree
     - smaller buffers
   * - leaves
     - 312 ``BUFx24``, about 17 pins each
     - 565 ``BUFx8``, about 9 pins each
   * - clock tree power (internal, switching)
     - 6.07 mW (3.20, 2.87)
     - 5.55 mW (2.60, 2.96)
   * - outside the macros
     - 25.02 mW
     - 24.63 mW
   * - setup and hold at SS after the stage's repair
     - +7.9 ps, +27.8 ps
     - +22.1 ps, +44.8 ps
   * - port registers over 58.8 ps from the mean at SS
     - 13 (worst 62.2 ps)
     - 97 (worst 64.6 ps, lane 3's verdict port registers)
   * - worst register clock pin slew at TT
     - 62.4 ps
     - 211.5 ps (``u_config_hub.selected_lane[2]``, hung on an upper tree net)

The gain is 0.39 mW. The internal power fell by 0.60 mW, but the 253 more leaves and their
wires took back 0.09 mW of switching, since the switching power of the tree is set mostly
by the register clock pins and the wire to them. Against that gain the tree broke the clock
pin slew limit at one register and moved lane 3's verdict port registers late, so the
lever is not taken. The tree stays as in release 1.0.

Lever: a clock gate on each macro
---------------------------------

Each macro wrapper puts a ``clock_gate`` in front of the macro's clock pin, enabled by the
chip enable that leaves the collar (the lane's read or table access, or BIST's own enable),
with ``scan_en`` as its test enable. In test mode the collar holds the chip enable low, so
the gate is shut in capture and open in shift. The gate's clock pin is taken off the clock
net before the tree is built and hung on its nearest leaf afterwards, and each macro clock pin
gets a ``BUFx4f`` after its gate, because the ``ICGx1`` alone gave 290 ps of slew at SS.

.. list-table:: Clock tree stage, estimate at TT under traffic (synthesis and every stage run
   again with the gates)
   :header-rows: 1

   * - figure
     - release 1.0
     - macro gates
   * - macros
     - 29.74 mW
     - 9.43 mW
   * - clock tree buffers and gates
     - 6.07 mW
     - 5.90 mW
   * - combinational logic
     - 12.12 mW
     - 11.49 mW
   * - outside the macros
     - 25.02 mW
     - 24.16 mW
   * - total
     - 55.96 mW
     - 34.79 mW
   * - setup at SS, func (worst T, A and B stages)
     - +7.9 ps (26.6, 103.6, 128.7 ps)
     - +16.4 ps (49.1, 101.0, 47.5 ps)
   * - hold at FF
     - +5.3 ps
     - -7.0 ps (``s_axis_tkeep[30]`` into lane 3's front, left to later repair)
   * - gate enable setup at SS
     -
     - +268.1 ps in func, +273.9 ps in bist, +150.7 ps in tap; no path in capture or shift
   * - macro clock after its lane's register mean
     - +25 to +147 ps
     - +64 to +222 ps

The gate removes 20.3 mW inside the macros and 0.86 mW outside them, most of it in the logic
that the model's read data toggled on unread edges (the dictionary address logic 0.25 mW,
the automaton 0.11 mW, the table read port 0.16 mW) and 0.17 mW in the tree. The gain inside
the macros rests on the macro model: its Liberty charges about 1.35 pJ on every clock edge,
read or not, and its simulation model changes its read data on every unread edge. A macro
that already stops its own clock when its enable is low would show almost none of this gain,
so release 1.1's target outside the macros does not count on it.

The B stage (transition read data into the verdict slot) pays for the later macro clock and
falls from 128.7 to 47.5 ps at this stage. The gates of lanes 4 and 5 stand 15 and 32 um
from their macro pins.

Lever: clock gates on registers that seldom load
------------------------------------------------

Each verdict stage's data registers, each 32-bit counter, the lane's table read register
and the config hub's seed and table registers stand behind a ``clock_gate`` of their own,
enabled by the condition under which they load: a stage when the stage before holds a valid
name (stage 0 when a last beat is taken), a counter on its increment or its reset, the table
read register on ``table_read_pending``, and a hub group on a registered write strobe, so
that every gate opens on a register. Port registers stay ungated. The verdict stage gates
take ``clk``, because behind the lane's pipeline gate they pushed the port registers' mean to
811.8 ps. The hub's seed and table writes land one edge later than before, which no port can
see, since the ring node sees the acknowledge only through its synchronizer (argued, and the
bench passes). The gates are fed from ``clk`` at the clock tree stage of the branch's own run,
without the macro gates.

.. list-table:: Clock tree stage, estimate at TT under traffic
   :header-rows: 1

   * - figure
     - release 1.0
     - register gates
   * - register clock pins
     - 5.16 mW
     - 2.51 mW
   * - clock tree buffers and gates
     - 6.07 mW
     - 4.93 mW
   * - outside the macros
     - 25.02 mW
     - 21.20 mW
   * - total
     - 55.96 mW
     - 52.11 mW
   * - registers behind a gate that opens in under a third of cycles
     - 0 of 5,409
     - 2,860 of 5,422, behind 100 gates (enable duty: verdict stages 0.062, token counters 0.282, name counters 0.062, match counters 0.009, stall counters, table read and hub 0.000)
   * - setup at SS after the stage's repair
     - +7.9 ps
     - -61.1 ps (TNS -131.1 ps)
   * - worst register clock pin slew at TT
     - 62.4 ps
     - 237.2 ps
   * - port registers, worst from the mean at SS
     - 62.2 ps, 13 over 58.8 ps
     - 74.6 ps, 9 over

The gates take 3.82 mW off the power outside the macros, 2.65 mW at the register clock pins
and 1.14 mW in the tree below them. The clock tree stage does not close with them yet. Only
158 sink groups are left on the ungated tree (1,248 in release 1.0), so the tree builder's
balancing added 47 delay buffers. ``u_core_reset.stage2`` is then clocked at 784 ps (607 ps in
release 1.0), and the reset path to the enables of the lane pipeline gates' clones in lanes 4
and 5 misses by 61.1 and 3.7 ps. The ungated registers left far apart on that sparse tree
(the BIST controller, the lanes' ``gate_enable``, the collar fail flags, the counters' reset
copies) reach 237 ps of clock pin slew, which the slew buffers after the tree do not reach.
Gated registers at the ends of the chains are port registers of ``scan_in`` and
``scan_out``, and their gates move their arrivals off the mean. Each of these needs work in
the clock tree scripts (the gates taken off the net before the tree and hung on the leaf
nearest their registers, as the macro gates are; slew buffers after the last change to the
tree; chain ends taken from ungated registers) before a routed run.

Every lever together
--------------------

The macro gates, the register gates, the spare cells and the new scan ports and chain order
ran together from synthesis to the clock tree stage (flow inputs of commit ``77f015d``,
8 threads). The smaller clock tree is not among them.

.. list-table:: Power at TT under traffic, estimate at the clock tree stage, in mW
   :header-rows: 1

   * - group
     - release 1.0, sign-off
     - release 1.0, clock tree stage
     - every lever, clock tree stage
   * - macros
     - 29.75
     - 29.74
     - 9.43
   * - clock tree buffers and gates
     - 5.94
     - 6.07
     - 4.93
   * - register clock pins
     - 5.16
     - 5.16
     - 2.56
   * - registers (the rest)
     - 1.46
     - 1.44
     - 1.55
   * - combinational logic
     - 12.26
     - 12.12
     - 10.86
   * - port buffers
     - 0.22
     - 0.22
     - 0.22
   * - macro allowance
     - 1.20
     - 1.20
     - 1.20
   * - total (target 47.6)
     - 55.98
     - 55.96
     - 30.75
   * - outside the macros (target 22.5)
     - 25.03
     - 25.02
     - 20.12

.. list-table:: Gain of each lever at the clock tree stage, from release 1.0's 55.96 mW (25.02 mW outside the macros)
   :header-rows: 1

   * - lever, run alone
     - inside the macros
     - outside the macros
   * - macro clock gates
     - -20.31 mW
     - -0.86 mW
   * - register clock gates
     - -0.03 mW
     - -3.82 mW
   * - spare cells and the new chain order, in the run with the macro gates
     -
     - +0.30 mW, of which 0.10 mW in the spare cells themselves
   * - smaller clock tree (not taken)
     -
     - -0.39 mW

Both power targets are met at this stage by the estimate, 30.75 mW against 47.6 mW and
20.12 mW outside the macros against 22.5 mW, and the second holds without the macro gates
(21.20 mW with the register gates alone). These are estimates before routing, which added
0.02 mW to release 1.0 between its clock tree stage and sign-off.

The stage does not close. ``check_floorplan`` passes on the placed database (chains of 445 to
446 cells with 35 spare flip-flops among them, longest hop 45.8 um, entries and exits at most
45.0 um, 2 lockup latches, 18.4% SLVT, 53.9% utilization), but the tree does not:

.. code-block:: text

   slow setup WNS -36.3 ps, TNS -104.4 ps            (scripts/tree_report.tcl, SS, func)
   clone_1_gen_lane[5].u_lane.u_clock_gate.u_cell/ENA  -36.3 (VIOLATED)
   clone_1_gen_lane[3].u_lane.u_clock_gate.u_cell/ENA  -26.1 (VIOLATED)
   gen_lane[1].u_lane.u_front.s_tready$_SDFF_PN0_/D    -18.5 (VIOLATED)
   u_core_reset  2 pins  836.0  857.4  878.9         (clock arrival: least, mean, most)
   clk  1087 registers, mean 706.4 ps, worst 101.3 ps from it, 36 over 58.8 ps
     gen_lane[4].u_lane.u_verdict.gen_stage[7].tag[12]$_DFF_P_/CLK   807.8 ps (+101.3)
   clock pin slew at most 270.7 ps, at spare_north_7_flop_0/CLK  (TT)

The flow's own log of the stage reads setup -43.1 ps (TNS -230.8 ps) and hold -1.6 ps, with
4,192 hold buffers from the repair and 522 more at pins. Three causes are seen:

- The register gates leave the tree builder a sparse ungated tree and many small gated
  trees (three to five buffers for 29 to 32 pins each), and its balancing takes the lane
  registers about 100 ps later than in release 1.0. ``u_core_reset`` comes later still,
  and the path from it to the enables of the lane pipeline gates' clones misses. West port
  registers such as ``s_tready`` lie early against the later mean.
- The chain ends are port registers of ``scan_in`` and ``scan_out``, and the chain order now
  takes gated verdict registers at the south ends of the channels as chain ends. Their gates
  put them up to 101.3 ps after the port register mean at SS.
- Spare flip-flops and ungated registers alone on a leaf far from it reach 270.7 ps of clock
  pin slew at TT, after the slew buffers of ``post_cts.tcl`` have run.

The work that follows: hang the register gates after the tree as the macro gates are (their
clock pins off the net before the tree, each on the leaf or a repeater beside the leaf
nearest its registers, with a buffer after a gate that drives a leaf's worth of pins), take
chain ends from ungated registers or spare flip-flops, and run the slew buffers after the
last change to the tree. Only then is the design ready for a routed run.

A first trial of the register gates hung after the tree (their clock pins off the net before
the tree, each on the input net of the ungated leaf buffer nearest its registers, with a
``BUFx8`` among the registers) was stopped in its repair and is not kept. The ungated tree
then held too few leaves near the verdict slots, so lane 5's verdict stage registers were
clocked at 1,033.5 ps against 463.8 ps at its verdict port registers (594.0 ps of setup skew),
and hold repair stood at -442 ps after 4,120 iterations. Hanging the gates on the lane
trees' leaves, or keeping a leaf of the tree builder's own for each gate, is the next thing
to try.

A second trial is kept (commit ``9d58c93``). Before the tree, each register gate's
registers move onto the gate's clock net, so that the tree builder clusters them with their
neighbours as in release 1.0. After the tree they go back to their gate, which hangs on the
input net of the leaf buffer that clocks most of them, with a ``BUFx8`` at the middle of the
registers, and a leaf left without loads is removed (20 of them).

.. list-table:: Clock tree stage with every lever, the two ways of building the register gates' clocks
   :header-rows: 1

   * - figure
     - gates on the tree (``77f015d``)
     - registers built into the tree, then given back
   * - lane register mean arrival at SS
     - about 705 ps
     - about 535 ps (release 1.0: about 565 ps)
   * - hold buffers (repair, then at pins)
     - 4,192 and 522
     - 28 and 362
   * - setup at SS
     - -36.3 ps (TNS -104.4 ps)
     - -49.6 ps (TNS -882.2 ps), the B stage into lane 0's verdict stage 2 and 7 registers
   * - hold after the stage's repair (flow's log)
     - -1.6 ps
     - -43.9 ps
   * - port registers at SS, worst from the mean
     - 101.3 ps, 36 over 58.8 ps
     - 149.5 ps, 19 over (lane 5's verdict stage registers that end chains)
   * - worst register clock pin slew at TT
     - 270.7 ps
     - 53.1 ps
   * - power at TT, total and outside the macros
     - 30.75 and 20.12 mW
     - 31.49 and 20.86 mW

The second way restores the tree's latency and its clock pin slew and removes most of the hold
buffers, and still meets both power targets by the estimate. What it leaves open is local:
the verdict stage registers, whose gates now stand up to about 240 ps apart in arrival, meet
the transition macro's late clock on the B stage, and the chain ends among them stay off the
port register mean.

The clock tree closed
---------------------

A timing session on the clock tree database of ``9d58c93`` showed where the B stage went
(``scripts/tree_report.tcl``, SS, placement parasitics). The register gates did not stand by
their leaf buffers but where the placer had left them, and hung on the leaf buffers' input
nets, which are the upper tree's widest nets:

.. code-block:: text

   26   96.4   23.2   45.8  432.6 ^ clkbuf_4_1_0_clk_regs/Y (BUFx24_ASAP7_75t_R)
              469.4  154.7  587.3 ^ gen_lane[0].u_lane.u_verdict.gen_stage[10].u_stage_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
    2    3.6   30.8  206.6 1764.0 ^ clkbuf_leaf_18_clk_regs/Y (BUFx24_ASAP7_75t_R)
    1   25.3  100.7   65.5 1861.2 ^ clkmacro_0/Y (BUFx4f_ASAP7_75t_R)
                                         ^ gen_lane[0].u_lane.u_dictionary_ram.u_macro/clk

The wire to a gate took up to 155 ps with 469 ps of slew, the gates of one lane's verdict
slots came up to 90 ps apart, and hold repair strung up to 14 buffers on the paths between
slots, which then missed setup (-49.6 ps). The leaves at the far ends of those nets came late
too (``clkbuf_leaf_18``, 207 ps of wire at SS and 299 ps at FF, where the pin capacitance is
higher), and a macro gate on the nearest leaf took that delay with it.

Three trials followed, each from the same placement and each to the end of the clock tree
stage (8 threads):

- Gates moved beside the leaf buffer, still on its input net, and sized up to ``ICGx8DC``,
  with the macro gates beside the macro pins and no buffer after them (``6dfa1df``). The added
  branches lengthened the upper nets further: setup -128.3 ps and hold -106.6 ps in the flow's
  log, 1,293 hold buffers at pins. Not kept.
- Each register gate on the leaf net that clocks most of its registers, at their middle, as
  ``ICGx8DC``, so the upper tree stays as built; each macro gate as ``ICGx8DC`` beside its
  macro pin, on the leaf within 40 um whose registers come nearest the port register mean
  (``a0529bc``). Setup +5.7 ps and hold +13.9 ps, but lane 1's front registers stood 65.7 ps
  before the port register mean at SS (13 over 58.8 ps). Its global route had no overflow.
- The same, with a ``BUFx12f`` in front of the loads of each leaf whose port registers come
  more than 40 ps early (three leaves of lanes 1 and 2), and with the band leaves left to
  their band registers (``a23f401``). This is the tree of release 1.1.

The chain order now takes each chain's ends from the ungated registers of its domain nearest
its ports (``fea803b``), so no gated register is a port register of ``scan_in`` or
``scan_out``. The chains stay at 445 to 446 cells with the longest hop 44.8 um, and entries
and exits at most 44.0 um by the stitch's estimate.

.. list-table:: Clock tree stage with every lever (``scripts/tree_report.tcl``, placement parasitics)
   :header-rows: 1

   * - figure
     - ``9d58c93``
     - ``a23f401``
   * - setup at SS
     - -49.6 ps (TNS -882.2 ps)
     - +21.8 ps
   * - hold at FF
     - -43.9 ps (flow's log)
     - -2.9 ps (TNS -8.8 ps), left to the global route's repair
   * - port registers at SS, worst from the mean
     - 149.5 ps, 19 over 58.8 ps
     - 39.2 ps (TT: 34.7 ps)
   * - worst register clock pin slew, TT and SS
     - 53.1 ps at TT
     - 45.6 and 66.6 ps
   * - dictionary and transition macro clocks at SS
     - 574.1 to 824.7 ps
     - 553.2 to 704.2 ps (lane registers' mean about 530 ps)
   * - hold buffers (repair, then at pins)
     - 28 and 362
     - 557 and 934
   * - power at TT, total and outside the macros
     - 31.49 and 20.86 mW
     - 31.66 and 21.03 mW (``a0529bc``)

The clock tree buffers and gates draw 5.75 mW at ``a0529bc`` against 5.47 mW at ``9d58c93``,
and the outside-macro target keeps 1.47 mW in hand by the estimate. The three delay
buffers of ``a23f401`` were not estimated apart; the sign-off run gives the final figures.
