Handan-TRM
==========

Handan-TRM is the token regex matcher of a DNS and URL filtering chip. Six AXI4-Stream lanes take host names and URL paths, fold and split them into tokens, hash each token into a dictionary of 2048 entries, step a table-driven automaton on the token identifiers and emit one verdict (flow tag, match, rule number) for each name exactly 12 cycles after its last beat. Each lane owns a dictionary macro and a transition macro (`fakeram7_2048x39`), so the block holds twelve macros. An 8-bit register ring loads the tables and reads the counters, and the block has full scan in twelve chains, a March C- memory BIST and an IEEE 1149.1 TAP. It is one flat level, `handan_trm`, in ASAP7 at 850 MHz, implemented with OpenROAD-flow-scripts and signed off with the installed `signoff` command.

![layout of the routed design: macros in grey, cells in blue, scan flip-flops in green, lane fronts in orange, the M9 supply columns in red (VDD) and black (VSS)](runs/final.png)

Targets
-------

Figures are from the outline at 1.5:1 (`runs/outline.rst`). Synthesis to detailed routing ran in the working checkout with every stage input as at commit `022d315`. `make gds ECO=0`, `make handoff`, the sign-off run (`signoff run signoff/handan_trm.toml --record`), the BIST load's power and IR run, DRC draws 2 to 5 and the project's own scripts followed on that database, with no stage input changed since. The ECO stage ran but its detailed routing did not converge (241 router markers), so every figure is of the routed database before the ECO. The design is **not signed off**: the full sign-off run (`signoff run signoff/handan_trm.toml --record`, repeated after the pending list was written from the first) gives **SIGNOFF OPEN**, with slack (hold), electrical and ir open, every miss listed in `signoff/pending`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | setup met in every mode: +5.7 ps at SS in func, capture, bist and tap, +176.9 ps at TT, +242.7 ps at FF; shift +1,702 ps | sign-off, slack |
| hold | every mode, SS to FF | **open**: -11.3 ps at SS (2 endpoints), -9.0 ps at FF (7 endpoints), +2.0 ps at TT, every miss on a path from an input port; the ECO's hold repair could not be kept | sign-off, slack |
| uncertainty, derates | 35 ps setup, 8 ps hold; 5% OCV, 10% on typical-only macros | in the SDC, sign-off sdc check 49 of 49 | sign-off, sdc |
| port budgets | west 530 ps, east 470 ps, ring 2 ns, TAP and scan 40% of the period | in the SDC, sign-off sdc check 49 of 49; port skew 52.7 ps at SS (limit 58.8 ps) | sign-off, sdc and clocks |
| clock pin slew | 60 ps at TT | 47.5 ps | sign-off, clocks |
| slew, capacitance, fanout | Liberty's and the SDC's limits | **open**: 24 clock buffer inputs over 320 ps at SS (worst 366.1 ps), 26 at FF; `scan_in[2]` has no port buffer; capacitance and fanout clean | sign-off, electrical |
| verdict latency | fixed, 12 cycles at most | 12 cycles for every verdict of every bench run | sign-off, bench |
| throughput | 47.0 bytes a cycle (six lanes) | 48 bytes a cycle (tokens of 16 bytes or more at every offset) | sign-off, bench and goals |
| lanes and size | 4 to 6 lanes, nearest 50,000 placed cells | 6 lanes, 44,889 synthesized and 53,739 placed cells (taps and fill aside) | sign-off, size |
| outline | 54%, 1.45 to 1.55:1, die 88,500 to 90,000 um2 | die 365.742 x 244.62 um, 89,468 um2, 1.495:1; 54.6% of the core after repair and the tree (54.0% at freeze area) | sign-off, goals and placement |
| SLVT share | at most 25% of cells | 15.5% | `check_floorplan` |
| scan chains | 12, within 1% of the mean, no hop over 50 um | 441 to 442 scan cells (0.2%), longest hop 45.8 um between pins by Manhattan distance (routed 70.1 um); scan input entries are not held | `check_floorplan` |
| scan and BIST on the final netlist | chains flush, every macro passes BIST | 12 chains (5,297 flip-flops) shifted and loaded as the test access description gives; 12 macros pass, and a stuck bit in each raises its own flag alone | `make gate` |
| four-state run | no control output unknown after reset | none unknown, six lanes | `make gate` |
| static IR drop | under 3% per rail at 1.25 times peak draw | **open**: traffic load 55.87 mW, VDD 2.25%, VSS 3.21% (limit 2.4% at the load); BIST load 39.28 mW, VSS 2.58%; 4.01% at 1.25 times the traffic load | sign-off, ir; `make peak-ir` |
| DRC, LVS | no class of error beyond a stock block's | DRC 0 on the default draw and on draws 2, 3, 4 and 5 (`--seed`), LVS pass by tracing (no LVS deck for ASAP7), 0 router markers | sign-off |
| clock-domain crossings | every crossing synchronized or qualified | 13 of 13 items | sign-off, crossings |
| coverage | 90% of lines and branches | 100% of lines, 99.75% of branches | sign-off, coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 19 of 20 | sign-off, mutants |
| hand-off views | GDS, netlist, abstract, timing models, SDC | built by `make handoff` and checked: LEF against the database and GDS, 15 models against flat timing within 0.5 ps, a chip-style top of four matchers | `make handoff` |

Status
------

The specification, model, RTL, testbench, constraints, the flow to GDS, the hand-off views and their checks, and the test access description are done. RTL freeze was declared at commit `907660a`. Two RTL changes followed it, each for a reason from a report: the T stage's rotate state and spill flag now survive synthesis in one set for each quarter of the data (run record *Outline at 1.5:1*, T stage). The outline was redrawn at 1.5:1 and 54% when the limits set its area and aspect, and is now 365.742 x 244.62 um.

The block is **not signed off**. Setup is met in every mode at every corner on the routed database. Hold misses by at most 11.3 ps on nine paths from input ports, because the ECO stage's hold repair could not be kept: its detailed routing stopped on `DRT-1231`, and the restart ended with 241 router markers in the narrower channels. The clock tree's slew buffers, fed one level up the tree, left 24 clock buffer inputs over the 320 ps slew limit, and one scan input has no port buffer. The static VSS drop is 3.21% at the traffic load against 2.4%, with its worst points at two abutting clock tree buffers in lane 3's channel. Port skew (133.0 ps in the second pass) is now within its limit at 52.7 ps, the 85 slew misses of the second pass (mostly `scan_en`) are gone, and the T stage keeps +28.5 ps at the clock tree stage. Every miss stands in `signoff/pending` with its cause.

Power and IR drop rest on the macros' typical-only Liberty and are estimates. The block is one flat level, so flat timing across a hierarchy does not apply. The specification's clock-tree slew script applies only where the SDC limits clock-path slew, which it does not; sign-off's clock pin slew check is given in the table.

Known weaknesses and listed misses:

- Two mutants survive. A transition macro's chip enable stuck at 1 only adds reads that nothing uses, so no port shows it. Bit 19 of a TOKENS counter needs 524,288 token ends on one lane, beyond the bench's time budget. Both are listed in `tb/README.rst`.
- One branch is not covered (`rtl/ring_node.sv`, an acknowledge that arrives in the confirming cycle). With a core reset of at least its minimum length it cannot be reached in a simulation without delays; `tb/README.rst` gives the cycle count, and only a simulation with delays could cover it.
- Tokens longer than 8 bytes can share a fold and so alias under every seed, as the specification states. The dictionary's capacity of 192 tokens holds for random tokens; some structured token sets need far more seeds, or none within the search bound.
- The ECO stage did not converge on this database (run record *Outline at 1.5:1*, ECO stage); why its legalized cells leave markers against the rails in the 14.8 um channels was not traced.
- `check_floorplan` holds hops between scan cells to 50 um by Manhattan distance between pins. The routed length of the longest hop is 70.1 um, and the entry from each `scan_in` port to its chain's first cell (up to 344.1 um) is reported and not held.
- Port skew passes with 6 ps to spare. The band clock buffers correct only ungated registers, and lane 1's gated front registers were 63.1 ps early at the clock tree stage.
- Only one floorplan at 1.5:1 has been taken to a routed sign-off run.
- The figures come from stages run one by one in the working checkout, the GDS with `ECO=0`; `make signoff` has not run from a clean checkout on this design. No release has been made.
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
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench`, coverage and mutants, the flow through global placement with its checks, and `signoff run --early` on that database; about 16 minutes from a clean clone with an empty HOME (commit `b099022`) |
| `make place` | synthesis, floorplan, scan and placement |
| `make signoff` | the whole flow to GDS (ECO stage included), `make handoff`, the sign-off run, the BIST load's power and IR run, and the project's own scripts: peak IR, `check_floorplan` on the final database, the gate-level scan, four-state and BIST runs, and the fault runs of each |
| `make test-access` | the test access description (TAP, sequences, chains with their cell order, BIST procedure) from the final database, in `build/test_access/`; the gate-level runs read it |
| `make handoff` | from the final database: GDS, netlists with and without physical cells, SPEF, abstract LEF, and for each mode its SDC and timing models at the slow, typical and fast corners, in `build/handoff/`; then the checks of the LEF against the database and the GDS, of every model against the flat timing of the delivered netlist, and of the chip-style top in `tests/cases/chip_top`. `HANDOFF_AFTER=` runs it on the database as it stands, without the flow's stages |
| `make handoff-faults` | each hand-off check on a broken input (a moved pin, a moved supply strap, a model without derates, a model of the wrong corner, a top port without a delay, an unlinked instance), each of which must fail |
| `make handoff-release` | copies the abstract LEF and the fifteen timing models of the last `make handoff` into `handoff/` and names their database in `handoff/run.txt` |
| `make picture CHECK_AT=final PICTURE=...` | the small layout picture of the final database |
| `make cases` | regenerates `tests/cases` from the model |
