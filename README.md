Handan-TRM
==========

Handan-TRM is the token regex matcher of a DNS and URL filtering chip. Six AXI4-Stream lanes take host names and URL paths, fold and split them into tokens, hash each token into a dictionary of 2048 entries, step a table-driven automaton on the token identifiers and emit one verdict (flow tag, match, rule number) for each name exactly 12 cycles after its last beat. Each lane owns a dictionary macro and a transition macro (`fakeram7_2048x39`), so the block holds twelve macros. An 8-bit register ring loads the tables and reads the counters, and the block has full scan in twelve chains, a March C- memory BIST and an IEEE 1149.1 TAP. It is one flat level, `handan_trm`, in ASAP7 at 850 MHz, implemented with OpenROAD-flow-scripts and signed off with the installed `signoff` command.

![layout of the routed design: macros in grey, cells in blue, scan flip-flops in green, lane fronts in orange, the M9 supply columns in red (VDD) and black (VSS)](runs/final.png)

Targets
-------

Release 1.0 is signed off and takes its figures from commit `08234db` and the closure run (`runs/closure.rst`), `make signoff SIGNOFF_FLAGS=--record` in a clean clone of this repository. The flow's stages ran there first at commit `748fe45`, and the ECO stage and the stages after it ran again at `3bba08f` and `5f56264` as the ECO was mended. The hand-off views were released from that database (commit `08234db`), and `make signoff` at `08234db` then found every flow stage up to date, built and checked the hand-off views again, and ran the sign-off run and the project's own scripts. The sign-off run gives **SIGNOFF PASS** with nothing pending, and `signoff run signoff/handan_trm.toml --release` passes on the same build. A `make signoff` of commit `efc7f9f` (documents only after `08234db`) from a clean clone with an empty `build/` gave the same figures. To rebuild release 1.0, clone the repository, check out `08234db`, and run `make signoff` with an empty `build/`.

Release 1.1 (power recovery in the same footprint, spare cells, scan ports along the south edge, early arcs in the timing models, and the mends of two control faults and of `scan_en`'s timing in capture) is **not signed off**. Its second run to GDS, `make gds` of commit `6e1bb47` in a clean clone with an empty `build/`, gives the figures below (run record *Release 1.1, second routed run*, `runs/release11_second_route.rst`). Its ECO stage stopped on a router error (GRT-0703), so the GDS is the routed database without the ECO stage, and the hand-off views, the sign-off run and the project's scripts ran on it side by side. The sign-off run ends in SIGNOFF FAIL with setup at SS, port skew, clock pin slew, 48 slew pins, one DRC marker and the committed views open, each in `signoff/pending`. The first routed run (`553497c`) is in the run record *Release 1.1, first routed run*, and the levers and the clock tree in *Power recovery* (`runs/power_recovery.rst`).

| target | specification | release 1.0 (`08234db`) | release 1.1, second routed run (`6e1bb47`, no ECO stage, not signed off) | run |
| --- | --- | --- | --- | --- |
| core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | setup met in every mode: +24.6 ps at SS in func, capture, bist and tap, +150.3 ps at TT, +216.4 ps at FF; shift +1,710 ps | **missed**: -16.7 ps at SS in func, capture, bist and tap on one hub endpoint (`counter_select[0]` to `access_read_data[26]`), +144.6 ps at TT, +211.8 ps at FF; shift +1,722 ps | sign-off, slack |
| hold | every mode, SS to FF | met: +39.2 ps at SS, +26.3 ps at TT, +5.8 ps at FF (+7.0 ps in func) | met: +8.7 ps at FF in every mode (floor +5 ps), +39.1 ps at SS, +25.5 ps at TT | sign-off, slack |
| uncertainty, derates | 35 ps setup, 8 ps hold; 5% OCV, 10% on typical-only macros | in the SDC, sign-off sdc check 49 of 49 | in the SDC, sdc check 49 of 49 | sign-off, sdc |
| port budgets | west 530 ps, east 470 ps, ring 2 ns, TAP and scan 40% of the period | in the SDC; port skew 57.2 ps at SS, 49.8 ps at TT, 54.4 ps at FF (limit 58.8 ps) | `scan_en` timed in capture against the 10 ns shift cycle; **missed**: port skew 58.9 ps at SS, one of 1,087 port registers (lane 0's `u_front.discarding`) | sign-off, sdc and clocks |
| clock pin slew | 60 ps at TT | 50.1 ps | **missed**: 67.7 ps on two verdict slot registers of lane 0 | sign-off, clocks |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner; every port has a buffer | **missed**: 48 pins over the 320 ps slew limit at SS (no ECO stage); every port has a buffer | sign-off, electrical |
| traffic power at TT | release 1.1: at most 47.6 mW, and at most 22.5 mW outside the macros | 55.98 mW, 25.03 mW outside the macros | 32.32 mW, 21.69 mW outside the macros (at the clock tree stage of an earlier run the macro gates gave -20.31 mW inside and -0.86 mW outside them, the register gates -3.82 mW outside) | sign-off, power; `make stage-power` before routing |
| verdict latency | fixed, 12 cycles at most | 12 cycles for every verdict of every bench run | 12 cycles for every verdict of every bench run | sign-off, bench |
| throughput | 47.0 bytes a cycle (six lanes) | 48 bytes a cycle (tokens of 16 bytes or more at every offset) | 48 bytes a cycle | sign-off, bench and goals |
| lanes and size | 4 to 6 lanes, nearest 50,000 placed cells | 6 lanes, 44,889 synthesized and 54,472 placed cells (taps and fill aside) | 6 lanes, 44,271 synthesized cells; 55,497 cells in `check_floorplan` (56,169 placed instances in sign-off), 672 of them spare | sign-off, size; `check_floorplan` |
| outline | 54%, 1.45 to 1.55:1, die 88,500 to 90,000 um2 | die 365.742 x 244.62 um, 89,468 um2, 1.495:1; 54.7% of the core after repair and the tree | same die and pins but the 24 scan ports; 55.0% of the core; the footprint check did not run (hand-off stopped) | sign-off, goals and placement; footprint check |
| SLVT share | at most 25% of cells | 15.7% | 16.2%, spares counted apart | `check_floorplan` |
| scan chains | 12, within 1% of the mean, no hop over 50 um | 441 to 442 scan cells (0.2%), longest hop 46.1 um between pins by Manhattan distance (routed 54.2 um); entries from `scan_in` up to 344.7 um, not held | 445 to 446 scan cells (0.2%, spare flip-flops among them), longest hop 46.2 um, entries and exits held to 50 um, 2 lockup latches | `check_floorplan` |
| scan and BIST on the final netlist | chains flush, every macro passes BIST | 12 chains (5,297 flip-flops) shifted and loaded as the test access description gives; 12 macros pass, and a stuck bit in each raises its own flag alone | 12 chains (5,342 flip-flops, the spares among them) shifted and loaded as described; 12 macros pass, and a stuck bit in each raises its own flag alone | `make gate` |
| four-state run | no control output unknown after reset | none unknown, six lanes | none unknown, six lanes | `make gate` |
| static IR drop | under 3% per rail at 1.25 times peak draw | traffic load 55.98 mW: VDD 1.41%, VSS 1.71% (limit 2.4% at the load); BIST load 39.32 mW, 1.23%; 2.14% at 1.25 times the traffic load (limit 3%) | traffic load 32.32 mW: 1.26%; BIST load 39.70 mW, the peak draw: 1.17%; 1.57% at 1.25 times the worse (limit 3%) | sign-off, ir; `make peak-ir` |
| DRC, LVS | no class of error beyond a stock block's | DRC 0 on the default draw and on draws 2, 3, 4 and 5, LVS pass by tracing (no LVS deck for ASAP7), 0 router markers | **missed**: 1 V1.S.2 marker on the default draw; LVS pass by tracing, 0 router markers | sign-off |
| clock-domain crossings | every crossing synchronized or qualified | 13 of 13 items | 13 of 13 items | sign-off, crossings |
| coverage | 90% of lines and branches | 100% of lines, 99.75% of branches | 100% of lines, 99.75% of branches | sign-off, coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 19 of 20 | 29 of 30, and 20 of 20 (bench run `overlap` added) | sign-off, mutants |
| hand-off views | GDS, netlist, abstract, timing models, SDC | built by `make handoff` and checked: LEF against the database and GDS, 15 models against flat timing within 0.5 ps, a chip-style top of four matchers; the committed views equal the rebuilt ones | **not built**: `make handoff` stopped on the capture mode's models (a `scan_en` hold arc to `ring_clk` that the boundary measurement does not find); `handoff/` keeps release 1.0's views | `make handoff`; sign-off, rebuilt |

Status
------

The specification, model, RTL, testbench, constraints, the flow to GDS, the hand-off views and their checks, and the test access description are done. RTL freeze was declared at commit `907660a`. Two RTL changes followed it, each for a reason from a report: the T stage's rotate state and spill flag now survive synthesis in one set for each quarter of the data (run record *Outline at 1.5:1*, T stage). Two more followed failing bench runs: a BIST start made while the core is in reset, or still set when a reset ends, now shows refused until it is cleared (`mbist_controller`), and a LANE_ENABLE write that sets an enable is refused while a table command is busy, such as a clear whose response a ring reset cut (`config_hub`); the bench run `overlap` failed with 7 errors before the mend (`60ba5ec`, `28198c9`). Release 1.0 (`08234db`) has both faults, and its capture mode holds `scan_en`, so its `scan_en` tree is not timed on its final layout; release 1.1 carries the mends. The outline was redrawn at 1.5:1 and 54% when the limits set its area and aspect, and is 365.742 x 244.62 um.

The block is **signed off** and released as 1.0. The closure run mended what the outline at 1.5:1 had left open (run record *Closure at 1.5:1*): the grid has five M9 straps a bump column and wider M8 rows, the upper clock buffers stand apart, the macro and slew buffers of the clock tree hang no long wire on an upper tree net, every scan input has a port buffer, paths from input ports keep 50 ps of hold margin before routing, and the ECO stage repairs hold behind input ports at the register pins and routes to zero markers.

Release 1.1 is on `main` and is not signed off. Its changes, each judged at the clock tree stage first (run record *Power recovery*): a clock gate in front of each macro, enabled by its chip enable; clock gates on the verdict slots, the counters, the table read register and the config hub's seed and table registers; 58 groups of spare cells over every channel and band, with spare flip-flops in the chains; the 24 scan ports placed from the floorplan under the lane channels, with each chain ordered from its `scan_in` to its `scan_out` and ending on ungated registers; and early arcs, derated clock-tree latency arcs and a footprint check against release 1.0's abstract in the hand-off views. A smaller clock tree was tried and not taken. The register and macro gates hang on the leaves of the tree as `ICGx8DC`, and leaves of port registers that come early get a delay buffer. The capture mode now leaves `scan_en` free, with 40% of the shift period outside the block and a 10 ns bound to every scan flip-flop and clock gate. The second routed run (`6e1bb47`) meets both power targets, hold, IR drop and LVS, and every port has its buffer; it misses setup at SS by 16.7 ps on one hub endpoint and has 48 slew pins, both of which the ECO stage repairs but which it did not reach, port skew by 0.07 ps on one band register, clock pin slew at TT on two registers, and one DRC marker. Its ECO stage stopped on GRT-0703 in its setup repair; a repeat on the same database ran through with buffer removal left out, which the ECO stage now does (`8d80df3`, not yet run to GDS), and `make handoff` stopped on the capture mode's models, whose `scan_en` hold arc to `ring_clk` the boundary measurement does not find (the crossing constraints make that hold false). Neither the ECO stage nor the hand-off views of release 1.1 have run to the end on a database of the current RTL.

Power and IR drop rest on the macros' typical-only Liberty and are estimates. The macro clock gate's gain inside the macros rests on the macro model, which charges every clock edge and changes its read data on every unread edge; a macro that stops its own clock when idle would show almost none of it. The block is one flat level, so flat timing across a hierarchy does not apply. The specification's clock-tree slew script applies only where the SDC limits clock-path slew, which it does not; sign-off's clock pin slew check is given in the table.

Known weaknesses:

- Release 1.0's mutants: a transition macro's chip enable stuck at 1 only adds reads that nothing uses, so no port shows it, and bit 19 of a TOKENS counter needs 524,288 token ends on one lane, beyond the bench's time budget. Both are listed in `tb/README.rst`. On the branch with the macro clock gates alone, a third survived its draw: the transition macro gate's clock inverted, which makes the macro sample on the falling edge, when its inputs are already stable in a simulation without delays, so only timing analysis shows it. The merged RTL's draw does not hold that mutant, and the weakness stands. The testbench is held as released, so it stays a listed miss.
- One branch is not covered (`rtl/ring_node.sv`, an acknowledge that arrives in the confirming cycle). With a core reset of at least its minimum length it cannot be reached in a simulation without delays; `tb/README.rst` gives the cycle count.
- Tokens longer than 8 bytes can share a fold and so alias under every seed, as the specification states. The dictionary's capacity of 192 tokens holds for random tokens; some structured token sets need far more seeds, or none within the search bound.
- Release 1.0 passes port skew at SS with 1.6 ps to spare, hold at FF with 5.8 ps and setup at SS with 24.6 ps. The ECO stage's own reading of hold on the extracted design was 20 to 30 ps worse than sign-off's, which was not traced.
- Release 1.0's closure run reused its clone's build; no single `make signoff` ran from an empty `build/` to SIGNOFF PASS for it, though one of `efc7f9f` later gave the same figures.
- Release 1.0's timing models carry only the late clock-to-output, and its integration manual's ring-hop slacks were read with ideal clocks, under which the models' clock-tree latency arcs hide the block's own skew (97 ps on `ring_clk` at SS). The flow now writes early models and times the chip-style top with propagated clocks (hold 322.9 / 226.1 / 168.5 ps at SS / TT / FF on release 1.0's database, against the 483.5 / 353.8 / 274.9 ps given before); the committed views are still release 1.0's.
- Release 1.1's second routed run is the routed database without the ECO stage, whose setup repair stopped on GRT-0703, also with pin swapping and gate cloning left out. With buffer removal left out the repair ran through, and the ECO stage now leaves it out (`8d80df3`), but the ECO stage has not run to GDS on a database of the current RTL. Its port skew (58.9 ps against 58.8 ps) rests on the clock tree stage's delay buffers for early port register leaves, steered by the port register mean, while sign-off measures from the mean of every register, which lay 34 ps after the port register mean at SS on this database and 14 ps in the first routed run. The clock pin slew on lane 0's verdict slot registers (67.7 ps at TT) was not traced. The global placer diverges on every run of this design and reverts to a snapshot; which one it keeps turns on small changes of its input (run record *Release 1.1, second routed run*, global placement).
- Release 1.1's chain order moves a few end cells and crossing cells a few micrometres towards their ports or neighbours (16 to 20 at global placement), and crossings between lanes 3 and 4 and between lanes 0 and 1 come within about 5 um of the hop limit. Their timing is judged in the first routed run's sign-off timing, not apart.
- The hand-off model check at `553497c` failed in shift: OpenSTA passes no clock through a clock gate whose test enable is held at 1, so with every chain end behind a lane clock gate no `scan_out` arc was timed. The hand-off sessions hold the flip-flops' SE pins at 1 instead (`25c2f36`), and `make handoff` at that commit passed every check on that database; release 1.0's shift models, which had one `scan_out` arc, carried the same gap. At `6e1bb47` the capture mode's models stop the hand-off, because `write_timing_model` gives `scan_en` a hold arc to `ring_clk` that the boundary measurement does not find.
- The pending list keeps only the rows that the locked list allows (keys of `handan_trm`), so a miss of one of the project's own scripts, such as the hand-off above, is written here and in the run records and not in `signoff/pending`.
- The power estimate before routing (`make stage-power`) takes the workload's activity from a sign-off power run on a copy of the configuration naming the stage's database, which then stops at extraction; the estimate came within 0.1 mW of the sign-off figure on release 1.0's final database.

Layout of the repository
------------------------

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface manual (`interface.rst`), test access manual (`test_access.rst`), integration manual (`integration.rst`), design review (`design_review.rst`) |
| `handoff/` | the released abstract LEF and timing models, written by `make handoff-release` |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, rule compiler, case generator and their tests |
| `tests/cases/` | generated testbench cases (`make cases`) |
| `tb/` | self-checking testbench and the macro model |
| `constraints/` | SDC by clock and interface for the modes `func`, `shift`, `capture`, `bist` and `tap` |
| `flow/` | ORFS configuration and the floorplan, power grid, scan, placement, clock-tree, ECO and hand-off scripts |
| `scripts/` | the flow's own checks and reports, the gate-level runs, the peak IR script, the power breakdown and the hand-off checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |

Tools and commands
------------------

The project needs the tools installed on the ASAP7 machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the `signoff` command, which is the project's sign-off. `build/` holds every result and is not committed.

| command | does |
| --- | --- |
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench`, coverage and mutants, the flow through global placement with its checks, and `signoff run --early` on that database; about 16 minutes from a clean clone with an empty HOME on an idle machine (commit `b099022`), 20.5 minutes at `08234db` beside the release run, 15.2 minutes at `e0eed77` on seven cores beside release 1.1's first routed run, 19.3 minutes at `6e1bb47` on seven cores beside the second |
| `make place` | synthesis, floorplan, scan and placement |
| `make signoff` | the whole flow to GDS (ECO stage included), `make handoff`, the sign-off run, the BIST load's power and IR run, and the project's own scripts: peak IR, `check_floorplan` on the final database with its hop and scan port fault runs, the gate-level scan, four-state and BIST runs, the spare list, the power breakdown, the worst-path excerpts, the clock report, and the fault runs of each |
| `make test-access` | the test access description (TAP, sequences, chains with their cell order, BIST procedure) from the final database, in `build/test_access/`; the gate-level runs read it |
| `make handoff` | from the final database: GDS, netlists with and without physical cells, SPEF, abstract LEF, and for each mode its SDC and a late and an early timing model at the slow, typical and fast corners, in `build/handoff/`; then the checks of the LEF against the database, the GDS and release 1.0's footprint (`tests/cases/footprint/`), of every model against the flat late or early timing of the delivered netlist, and of the chip-style top in `tests/cases/chip_top` with propagated clocks. `HANDOFF_AFTER=` runs it on the database as it stands, without the flow's stages |
| `make handoff-faults` | each hand-off check on a broken input (a moved pin, a moved supply strap, a moved signal pin against the footprint, a model without derates, latency arcs without derates, a late model read as the early one, a model of the wrong corner, a top port without a delay, a top with ideal clocks, an unlinked instance), each of which must fail, and a moved scan port, which must pass the footprint check |
| `make handoff-release` | copies the abstract LEF, the thirty timing models and the spare list of the last `make handoff` and `make spare-list` into `handoff/` and names their database in `handoff/run.txt` |
| `make spare-list` | the spare cells of the final database (`SPARE_AT=place` or `cts` for an earlier one) with their cells, places and ties, checked against what placement created; `make spare-list-fault` must fail on a resized and an untied spare |
| `make scan-port-fault` | `check_floorplan` on a database whose first `scan_in` and last `scan_out` are moved to the far ends of the south edge, which must fail on the entry and the exit |
| `make power-breakdown` | power by group, owner, place and threshold voltage from the sign-off power runs of the traffic and BIST loads, in `build/power/` (`POWER_TRAFFIC=` and `POWER_BIST=` name other runs) |
| `make stage-power STAGE_ODB=...` | the traffic power of a database before routing, with the workload's activity on its own netlist and wires estimated from the placement, in the same tables |
| `make worst-paths WORST_PATHS=...` | each mode's worst setup path at SS and hold path at FF, cut from the sign-off run's path reports |
| `make clock-report` | clock arrivals by group, the port registers' spread around their mean and the T stage on the final database with the sign-off parasitics, one corner a session, in `build/signoff-runs/clocks/` |
| `make picture CHECK_AT=final PICTURE=...` | the small layout picture of the final database |
| `make cases` | regenerates `tests/cases` from the model |
