Handan-TRM
==========

Handan-TRM is the token regex matcher of a DNS and URL filtering chip. Six AXI4-Stream lanes take host names and URL paths, fold and split them into tokens, hash each token into a dictionary of 2048 entries, step a table-driven automaton on the token identifiers and emit one verdict (flow tag, match, rule number) for each name exactly 12 cycles after its last beat. Each lane owns a dictionary macro and a transition macro (`fakeram7_2048x39`), so the block holds twelve macros. An 8-bit register ring loads the tables and reads the counters, and the block has full scan in twelve chains, a March C- memory BIST and an IEEE 1149.1 TAP. It is one flat level, `handan_trm`, in ASAP7 at 850 MHz, implemented with OpenROAD-flow-scripts and signed off with the installed `signoff` command.

![layout of the routed design: macros in grey, cells in blue, scan flip-flops in green, lane fronts in orange, the M9 supply columns in red (VDD) and black (VSS)](runs/final.png)

Targets
-------

Release 1.0 takes its figures from commit `08234db` and the closure run (`runs/closure.rst`), `make signoff SIGNOFF_FLAGS=--record` in a clean clone of this repository. The flow's stages ran there first at commit `748fe45`, and the ECO stage and the stages after it ran again at `3bba08f` and `5f56264` as the ECO was mended. The hand-off views were released from that database (commit `08234db`), and `make signoff` at `08234db` then found every flow stage up to date, built and checked the hand-off views again, and ran the sign-off run and the project's own scripts. The sign-off run gives **SIGNOFF PASS** with nothing pending, and `signoff run signoff/handan_trm.toml --release` passes on the same build. DRC draws 2 to 5 (`--seed`) ran on the same GDS.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | setup met in every mode: +24.6 ps at SS in func, capture, bist and tap, +150.3 ps at TT, +216.4 ps at FF; shift +1,710 ps | sign-off, slack |
| hold | every mode, SS to FF | met: +39.2 ps at SS, +26.3 ps at TT, +5.8 ps at FF (+7.0 ps in func) | sign-off, slack |
| uncertainty, derates | 35 ps setup, 8 ps hold; 5% OCV, 10% on typical-only macros | in the SDC, sign-off sdc check 49 of 49 | sign-off, sdc |
| port budgets | west 530 ps, east 470 ps, ring 2 ns, TAP and scan 40% of the period | in the SDC, sign-off sdc check 49 of 49; port skew 57.2 ps at SS, 49.8 ps at TT, 54.4 ps at FF (limit 58.8 ps) | sign-off, sdc and clocks |
| clock pin slew | 60 ps at TT | 50.1 ps | sign-off, clocks |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner; every port has a buffer | sign-off, electrical |
| verdict latency | fixed, 12 cycles at most | 12 cycles for every verdict of every bench run | sign-off, bench |
| throughput | 47.0 bytes a cycle (six lanes) | 48 bytes a cycle (tokens of 16 bytes or more at every offset) | sign-off, bench and goals |
| lanes and size | 4 to 6 lanes, nearest 50,000 placed cells | 6 lanes, 44,889 synthesized and 54,472 placed cells (taps and fill aside) | sign-off, size; `check_floorplan` |
| outline | 54%, 1.45 to 1.55:1, die 88,500 to 90,000 um2 | die 365.742 x 244.62 um, 89,468 um2, 1.495:1; 54.7% of the core after repair and the tree | sign-off, goals and placement |
| SLVT share | at most 25% of cells | 15.7% | `check_floorplan` |
| scan chains | 12, within 1% of the mean, no hop over 50 um | 441 to 442 scan cells (0.2%), longest hop 46.1 um between pins by Manhattan distance (routed 54.2 um); scan input entries are not held | `check_floorplan` |
| scan and BIST on the final netlist | chains flush, every macro passes BIST | 12 chains (5,297 flip-flops) shifted and loaded as the test access description gives; 12 macros pass, and a stuck bit in each raises its own flag alone | `make gate` |
| four-state run | no control output unknown after reset | none unknown, six lanes | `make gate` |
| static IR drop | under 3% per rail at 1.25 times peak draw | traffic load 55.98 mW: VDD 1.41%, VSS 1.71% (limit 2.4% at the load); BIST load 39.32 mW, 1.23%; 2.14% at 1.25 times the traffic load (limit 3%) | sign-off, ir; `make peak-ir` |
| DRC, LVS | no class of error beyond a stock block's | DRC 0 on the default draw and on draws 2, 3, 4 and 5, LVS pass by tracing (no LVS deck for ASAP7), 0 router markers | sign-off |
| clock-domain crossings | every crossing synchronized or qualified | 13 of 13 items | sign-off, crossings |
| coverage | 90% of lines and branches | 100% of lines, 99.75% of branches | sign-off, coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 19 of 20 | sign-off, mutants |
| hand-off views | GDS, netlist, abstract, timing models, SDC | built by `make handoff` and checked: LEF against the database and GDS, 15 models against flat timing within 0.5 ps, a chip-style top of four matchers; the committed views equal the rebuilt ones | `make handoff`; sign-off, rebuilt |

Status
------

The specification, model, RTL, testbench, constraints, the flow to GDS, the hand-off views and their checks, and the test access description are done. RTL freeze was declared at commit `907660a`. Two RTL changes followed it, each for a reason from a report: the T stage's rotate state and spill flag now survive synthesis in one set for each quarter of the data (run record *Outline at 1.5:1*, T stage). The outline was redrawn at 1.5:1 and 54% when the limits set its area and aspect, and is 365.742 x 244.62 um.

The block is **signed off** and released as 1.0. The closure run mended what the outline at 1.5:1 had left open (run record *Closure at 1.5:1*): the grid has five M9 straps a bump column and wider M8 rows, the upper clock buffers stand apart, the macro and slew buffers of the clock tree hang no long wire on an upper tree net, every scan input has a port buffer, paths from input ports keep 50 ps of hold margin before routing, and the ECO stage repairs hold behind input ports at the register pins and routes to zero markers.

Power and IR drop rest on the macros' typical-only Liberty and are estimates. The block is one flat level, so flat timing across a hierarchy does not apply. The specification's clock-tree slew script applies only where the SDC limits clock-path slew, which it does not; sign-off's clock pin slew check is given in the table.

Known weaknesses:

- Two mutants survive. A transition macro's chip enable stuck at 1 only adds reads that nothing uses, so no port shows it. Bit 19 of a TOKENS counter needs 524,288 token ends on one lane, beyond the bench's time budget. Both are listed in `tb/README.rst`.
- One branch is not covered (`rtl/ring_node.sv`, an acknowledge that arrives in the confirming cycle). With a core reset of at least its minimum length it cannot be reached in a simulation without delays; `tb/README.rst` gives the cycle count, and only a simulation with delays could cover it.
- Tokens longer than 8 bytes can share a fold and so alias under every seed, as the specification states. The dictionary's capacity of 192 tokens holds for random tokens; some structured token sets need far more seeds, or none within the search bound.
- Port skew passes at SS with 1.6 ps to spare. The band clock buffers correct only ungated registers, and the worst port register (`gen_lane[1].u_lane.u_front.in_name`) is gated and 57.2 ps early.
- Hold at FF passes with 5.8 ps, and setup at SS with 24.6 ps. The ECO stage's own reading of hold on the extracted design was 20 to 30 ps worse than sign-off's, which was not traced.
- `check_floorplan` holds hops between scan cells to 50 um by Manhattan distance between pins. The routed length of a hop and the entry from each `scan_in` port to its chain's first cell are reported and not held.
- Only one floorplan at 1.5:1 has been taken to a routed sign-off run. It closed, so no second or third was drawn.
- The closure run reused its clone's build: each stage ran where its inputs' content had changed since the clone's first `make signoff` at `748fe45`. No single `make signoff` has run from an empty `build/` to SIGNOFF PASS.
- The timing models carry only the late clock-to-output, so output hold and the hold of ring hops between matchers must come from the netlist and parasitics (*Handan-TRM integration*, Limitations). `write_timing_model` drops the SDC's derates, which `make handoff` folds back in from measured figures; the models' clock-tree latency arcs stay without them.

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
| `scripts/` | the flow's own checks and reports, the gate-level runs, the peak IR script and the hand-off checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |

Tools and commands
------------------

The project needs the tools installed on the ASAP7 machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the `signoff` command, which is the project's sign-off. `build/` holds every result and is not committed.

| command | does |
| --- | --- |
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench`, coverage and mutants, the flow through global placement with its checks, and `signoff run --early` on that database; about 16 minutes from a clean clone with an empty HOME on an idle machine (commit `b099022`), 20.5 minutes at `08234db` beside the release run |
| `make place` | synthesis, floorplan, scan and placement |
| `make signoff` | the whole flow to GDS (ECO stage included), `make handoff`, the sign-off run, the BIST load's power and IR run, and the project's own scripts: peak IR, `check_floorplan` on the final database, the gate-level scan, four-state and BIST runs, and the fault runs of each |
| `make test-access` | the test access description (TAP, sequences, chains with their cell order, BIST procedure) from the final database, in `build/test_access/`; the gate-level runs read it |
| `make handoff` | from the final database: GDS, netlists with and without physical cells, SPEF, abstract LEF, and for each mode its SDC and timing models at the slow, typical and fast corners, in `build/handoff/`; then the checks of the LEF against the database and the GDS, of every model against the flat timing of the delivered netlist, and of the chip-style top in `tests/cases/chip_top`. `HANDOFF_AFTER=` runs it on the database as it stands, without the flow's stages |
| `make handoff-faults` | each hand-off check on a broken input (a moved pin, a moved supply strap, a model without derates, a model of the wrong corner, a top port without a delay, an unlinked instance), each of which must fail |
| `make handoff-release` | copies the abstract LEF and the fifteen timing models of the last `make handoff` into `handoff/` and names their database in `handoff/run.txt` |
| `make picture CHECK_AT=final PICTURE=...` | the small layout picture of the final database |
| `make cases` | regenerates `tests/cases` from the model |
