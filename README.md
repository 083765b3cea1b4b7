Handan-TRM
==========

Handan-TRM is the token regex matcher of a DNS and URL filtering chip. Six AXI4-Stream lanes take host names and URL paths, fold and split them into tokens, hash each token into a dictionary of 2048 entries, step a table-driven automaton on the token identifiers and emit one verdict (flow tag, match, rule number) for each name exactly 12 cycles after its last beat. Each lane owns a dictionary macro and a transition macro (`fakeram7_2048x39`), so the block holds twelve macros. An 8-bit register ring loads the tables and reads the counters, and the block has full scan in twelve chains, a March C- memory BIST and an IEEE 1149.1 TAP. It is one flat level, `handan_trm`, in ASAP7 at 850 MHz, implemented with OpenROAD-flow-scripts and signed off with the installed `signoff` command.

![layout of release 1.1's fourth routed run: macros in grey, cells in blue, scan flip-flops in green, lane fronts in orange, the M9 supply columns in red (VDD) and black (VSS)](runs/release11_fourth.png)

Targets
-------

Release 1.0 is signed off at commit `08234db` (run record *Closure at 1.5:1*, `runs/closure.rst`): `make signoff SIGNOFF_FLAGS=--record` gives **SIGNOFF PASS** with nothing pending, and `signoff run signoff/handan_trm.toml --release` passes on the same build. A `make signoff` of `efc7f9f` (documents only after `08234db`) from a clean clone with an empty `build/` gave the same figures. To rebuild release 1.0, check out `08234db` and run `make signoff` with an empty `build/`.

Release 1.1 is **signed off** at commit `39044aa` (run record *Release 1.1, fourth routed run*, `runs/release11_fourth_route.rst`). `make gds` of `a211199` ran in a clean clone on 8 threads. Its `build/` held the results of the third routed run's `make gds` from an empty `build/`, and the stamps, which hash content, took synthesis, the floorplan and placement from it (inputs unchanged since `0f13948`) and ran the clock tree stage and every stage after it. `make signoff SIGNOFF_FLAGS=--record` on the same build then ran the hand-off views, the sign-off run and the project's scripts, which all passed; the sign-off run's one miss was the DRC row still pending, under which nothing failed. `make handoff-release` committed the views (`c4c3966`), and `signoff run signoff/handan_trm.toml --release` at `39044aa` gives **SIGNOFF PASS** with nothing pending. DRC is 0 on the default draw and on draws 2, 3, 4 and 5 (`signoff run --only drc --seed N`). The levers of power recovery are in the run record *Power recovery* (`runs/power_recovery.rst`).

| target | specification | release 1.0 (`08234db`) | release 1.1 (`39044aa`, fourth routed run) | run |
| --- | --- | --- | --- | --- |
| core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | setup met in every mode: +24.6 ps at SS in func, capture, bist and tap, +150.3 ps at TT, +216.4 ps at FF; shift +1,710 ps | met in every mode: +8.7 ps at SS in func, capture, bist and tap (`s_axis_tdata[330]` to lane 5's `s_tready`), +161.4 ps at TT, +229.6 ps at FF; shift +1,727 ps; under release 1.1's own margin of +15 ps at SS | sign-off, slack |
| hold | every mode, SS to FF | met: +39.2 ps at SS, +26.3 ps at TT, +5.8 ps at FF (+7.0 ps in func) | met: +11.1 ps at FF in every mode (margin +5 ps), +29.5 ps at SS, +24.9 ps at TT | sign-off, slack |
| uncertainty, derates | 35 ps setup, 8 ps hold; 5% OCV, 10% on typical-only macros | in the SDC, sign-off sdc check 49 of 49 | in the SDC, sdc check 49 of 49 | sign-off, sdc |
| port budgets | west 530 ps, east 470 ps, ring 2 ns, TAP and scan 40% of the period | in the SDC; port skew 57.2 ps at SS, 49.8 ps at TT, 54.4 ps at FF (limit 58.8 ps) | in the SDC, `scan_en` timed in capture against the 10 ns shift cycle; port skew 47.5 ps at SS, 38.2 ps at TT, 34.9 ps at FF | sign-off, sdc and clocks |
| clock pin slew | 60 ps at TT | 50.1 ps | 57.3 ps | sign-off, clocks |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner; every port has a buffer | met at every corner; every port has a buffer | sign-off, electrical |
| traffic power at TT | release 1.1: at most 47.6 mW, and at most 22.5 mW outside the macros | 55.98 mW, 25.03 mW outside the macros | 32.07 mW, 21.44 mW outside the macros | sign-off, power; `make stage-power` before routing |
| verdict latency | fixed, 12 cycles at most | 12 cycles for every verdict of every bench run | 12 cycles for every verdict of every bench run | sign-off, bench |
| throughput | 47.0 bytes a cycle (six lanes) | 48 bytes a cycle (tokens of 16 bytes or more at every offset) | 48 bytes a cycle | sign-off, bench and goals |
| lanes and size | 4 to 6 lanes, nearest 50,000 placed cells | 6 lanes, 44,889 synthesized and 54,472 placed cells (taps and fill aside) | 6 lanes, 44,031 synthesized cells; 54,011 cells in `check_floorplan`, 672 of them spare | sign-off, size; `check_floorplan` |
| outline | 54%, 1.45 to 1.55:1, die 88,500 to 90,000 um2 | die 365.742 x 244.62 um, 89,468 um2, 1.495:1; 54.7% of the core after repair and the tree | same die and pins but the 24 scan ports, as the footprint check shows; 54.9% of the core | sign-off, goals and placement; footprint check |
| SLVT share | at most 25% of cells | 15.7% | 16.5%, spares counted apart | `check_floorplan` |
| scan chains | 12, within 1% of the mean, no hop over 50 um | 441 to 442 scan cells (0.2%), longest hop 46.1 um between pins by Manhattan distance (routed 54.2 um); entries from `scan_in` up to 344.7 um, not held | 445 to 446 scan cells (0.2%, spare flip-flops among them), longest hop 46.0 um, entries and exits within 45.2 um, 2 lockup latches | `check_floorplan` |
| scan and BIST on the final netlist | chains flush, every macro passes BIST | 12 chains (5,297 flip-flops) shifted and loaded as the test access description gives; 12 macros pass, and a stuck bit in each raises its own flag alone | 12 chains (5,342 flip-flops, the spares among them) shifted and loaded as described; 12 macros pass, and a stuck bit in each raises its own flag alone | `make gate` |
| four-state run | no control output unknown after reset | none unknown, six lanes | none unknown, six lanes | `make gate` |
| static IR drop | under 3% per rail at 1.25 times peak draw | traffic load 55.98 mW: VDD 1.41%, VSS 1.71% (limit 2.4% at the load); BIST load 39.32 mW, 1.23%; 2.14% at 1.25 times the traffic load (limit 3%) | traffic load 32.07 mW: VDD 0.91%, VSS 1.43%; BIST load 39.62 mW, the peak draw: 1.47%; 1.83% at 1.25 times the peak (limit 3%) | sign-off, ir; `make peak-ir` |
| DRC, LVS | no class of error beyond a stock block's | DRC 0 on the default draw and on draws 2, 3, 4 and 5, LVS pass by tracing (no LVS deck for ASAP7), 0 router markers | DRC 0 on the default draw and on draws 2, 3, 4 and 5, LVS pass by tracing, 0 router markers | sign-off |
| clock-domain crossings | every crossing synchronized or qualified | 13 of 13 items | 13 of 13 items | sign-off, crossings |
| coverage | 90% of lines and branches | 100% of lines, 99.75% of branches | 100% of lines, 99.75% of branches | sign-off, coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 19 of 20 | 29 of 30, and 20 of 20 | sign-off, mutants |
| hand-off views | GDS, netlist, abstract, timing models, SDC | built by `make handoff` and checked: LEF against the database and GDS, 15 models against flat timing within 0.5 ps, a chip-style top of four matchers; the committed views equal the rebuilt ones | built by `make handoff` and checked as for release 1.0, with the footprint check against release 1.0's abstract and 30 models (late and early) within 0.5 ps; committed, and equal to the rebuilt ones | `make handoff`; sign-off, rebuilt |

Status
------

The specification, model, RTL, testbench, constraints, the flow to GDS with its ECO stage, the hand-off views and their checks, and the test access description are done. RTL freeze was declared at commit `907660a`; each RTL change after it had a reason from a report or a failing bench run, and the commit that made it names it. The outline is 365.742 x 244.62 um.

Release 1.0 (`08234db`) is signed off and was released. The bench runs added since then fail on its RTL: a BIST start made while the core is in reset or in the first cycle after it, and a LANE_ENABLE write against a table command whose response a ring reset cut (bench run `overlap`). Its capture mode also holds `scan_en`, so the `scan_en` tree is not timed on its layout.

Release 1.1 carries the mends of those faults and the timing of `scan_en` in capture, and recovers power in the same footprint: a clock gate in front of each macro, enabled by its chip enable; clock gates on the verdict slots, the counters, the table read register and the config hub's seed and table registers, hung on the leaves of the tree as `ICGx8DC` at the median of their registers; 58 groups of spare cells over every channel and band, with spare flip-flops in the chains; and the 24 scan ports placed from the floorplan under the lane channels, each chain ordered from its `scan_in` to its `scan_out`. Leaves of port registers that come early get a delay buffer in the clock tree stage, and again in the ECO stage, which reads the routed arrivals. The hand-off views carry early as well as late timing models, derated clock-tree latency arcs and a footprint check against release 1.0's abstract.

Release 1.1 is **signed off** and released, and `handoff/` holds its abstract, its late and early timing models and its spare cell list. Its fourth routed run (`a211199`) is the layout of the current RTL and flow. Before detailed routing, every library cell that draws V1 gets a V1 obstruction 12 nm wider than each of its cuts, so the router's vias keep the deck's corner spacing from them. Setup at SS (+8.7 ps) passes sign-off but is under the +15 ps margin that release 1.1 set itself.

Power and IR drop rest on the macros' typical-only Liberty and are estimates. The macro clock gate's gain inside the macros rests on the macro model, which charges every clock edge and changes its read data on every unread edge; a macro that stops its own clock when idle would show almost none of it. The block is one flat level, so flat timing across a hierarchy does not apply. The specification's clock-tree slew script applies only where the SDC limits clock-path slew, which it does not; sign-off's clock pin slew check is given in the table.

Known weaknesses:

- The sign-off draw of mutants leaves one survivor: a transition macro's chip enable stuck at 1 (`transition_enable` in `trm_lane`) only adds reads that nothing uses, so no port shows it. No bench run carries the counters past bits 13 to 15. Both are listed in `tb/README.rst`. A mutant outside the draw, the transition macro gate's clock inverted, makes the macro sample on the falling edge, when its inputs are already stable in a simulation without delays; no bench run catches it, and only timing analysis shows it.
- One branch is not covered (`rtl/ring_node.sv`, an acknowledge that arrives in the confirming cycle). With a core reset of at least its minimum length it cannot be reached in a simulation without delays; `tb/README.rst` gives the cycle count.
- Tokens longer than 8 bytes can share a fold and so alias under every seed, as the specification states. The dictionary's capacity of 192 tokens holds for random tokens; some structured token sets need far more seeds, or none within the search bound.
- Release 1.1 keeps +8.7 ps of setup at SS on a west input path of lane 5, against its own margin of +15 ps. The flow's own final report read +19.8 ps on the same database, so the ECO stage's 15 ps margin did not reach sign-off's figure on that path.
- Release 1.0's closure run reused its clone's build; no single `make signoff` ran from an empty `build/` to SIGNOFF PASS for it, though one of `efc7f9f` later gave the same figures. Release 1.1's run took synthesis, the floorplan and placement from the third routed run's `make gds` from an empty `build/`, whose inputs it shares, and no single `make signoff` of its commit has run from an empty `build/`.
- The V1 obstructions keep the router 30 nm from the cuts that cells draw, also where the deck allows 18 nm (two cuts in line), and they stay in the final database's cells. Between two of its own vias the router keeps 18 nm; each DRC draw reads 185 of the die's 925 windows, and the five draws read no V1 marker.
- The global placer diverges on every run of this design and reverts to a snapshot, and which one it keeps turns on small changes of its input (run record *Release 1.1, second routed run*, global placement).
- The chain order moves a few end cells and crossing cells a few micrometres towards their ports or neighbours, and the longest hops (46.0 um) come within 4 um of the limit.
- OpenSTA passes no clock through a clock gate whose test enable is held at 1, so the hand-off sessions of the shift mode hold the flip-flops' SE pins at 1 instead of `scan_en`. `write_timing_model` gives the capture models a hold arc from `scan_en` to `ring_clk` where the crossing constraints make hold false; the models leave it out.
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
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench`, coverage and mutants, the flow through global placement with its checks, and `signoff run --early` on that database; 11.8 minutes from a clean clone with an empty HOME (commit `d24ea9c`), with a sign-off run beside it |
| `make place` | synthesis, floorplan, scan and placement |
| `make signoff` | the whole flow to GDS (ECO stage included), `make handoff`, the sign-off run, the BIST load's power and IR run, and the project's own scripts: peak IR, `check_floorplan` on the final database with its hop and scan port fault runs, the gate-level scan, four-state and BIST runs, the spare list, the power breakdown, the worst-path excerpts, the clock report, and the fault runs of each |
| `make test-access` | the test access description (TAP, sequences, chains with their cell order, BIST procedure) from the final database, in `build/test_access/`; the gate-level runs read it |
| `make handoff` | from the final database: GDS, netlists with and without physical cells, SPEF, abstract LEF, and for each mode its SDC and a late and an early timing model at the slow, typical and fast corners, in `build/handoff/`; then the checks of the LEF against the database, the GDS and release 1.0's footprint (`tests/cases/footprint/`), of every model against the flat late or early timing of the delivered netlist, and of the chip-style top in `tests/cases/chip_top` with propagated clocks. `HANDOFF_AFTER=` runs it on the database as it stands, without the flow's stages |
| `make handoff-faults` | each hand-off check on a broken input (a moved pin, a moved supply strap, a moved signal pin against the footprint, a model without derates, latency arcs without derates, a late model read as the early one, a model of the wrong corner, a top port without a delay, a top with ideal clocks, an unlinked instance, a capture model folded without the rows that mark hold as unchecked), each of which must fail, and a moved scan port, which must pass the footprint check |
| `make handoff-release` | copies the abstract LEF, the thirty timing models and the spare list of the last `make handoff` and `make spare-list` into `handoff/` and names their database in `handoff/run.txt` |
| `make spare-list` | the spare cells of the final database (`SPARE_AT=place` or `cts` for an earlier one) with their cells, places and ties, checked against what placement created; `make spare-list-fault` must fail on a resized and an untied spare |
| `make scan-port-fault` | `check_floorplan` on a database whose first `scan_in` and last `scan_out` are moved to the far ends of the south edge, which must fail on the entry and the exit |
| `make power-breakdown` | power by group, owner, place and threshold voltage from the sign-off power runs of the traffic and BIST loads, in `build/power/` (`POWER_TRAFFIC=` and `POWER_BIST=` name other runs) |
| `make stage-power STAGE_ODB=...` | the traffic power of a database before routing, with the workload's activity on its own netlist and wires estimated from the placement, in the same tables |
| `make worst-paths WORST_PATHS=...` | each mode's worst setup path at SS and hold path at FF, cut from the sign-off run's path reports |
| `make clock-report` | clock arrivals by group, the port registers' spread around their mean and the T stage on the final database with the sign-off parasitics, one corner a session, in `build/signoff-runs/clocks/` |
| `make picture CHECK_AT=final PICTURE=...` | the small layout picture of the final database |
| `make cases` | regenerates `tests/cases` from the model |
