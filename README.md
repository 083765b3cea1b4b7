Handan-TRM
==========

Handan-TRM is the token regex matcher of a DNS and URL filtering chip. Six AXI4-Stream lanes take host names and URL paths, fold and split them into tokens, hash each token into a dictionary of 2048 entries, step a table-driven automaton on the token identifiers and emit one verdict (flow tag, match, rule number) for each name exactly 12 cycles after its last beat. Each lane owns a dictionary macro and a transition macro (`fakeram7_2048x39`), so the block holds twelve macros. An 8-bit register ring loads the tables and reads the counters, and the block has full scan in twelve chains, a March C- memory BIST and an IEEE 1149.1 TAP. It is one flat level, `handan_trm`, in ASAP7 at 850 MHz, implemented with OpenROAD-flow-scripts and signed off with the installed `signoff` command.

![layout of the routed design: macros in grey, cells in blue, scan flip-flops in green, lane fronts in orange, the M9 supply columns in red (VDD) and black (VSS)](runs/final.png)

Targets
-------

Figures are from the second sign-off pass (`runs/second_pass.rst`): `make signoff SIGNOFF_FLAGS=--record` on the RTL of commit `907660a`, with stages up to detailed routing built from an empty `build/` and the ECO stage, GDS, sign-off run and own scripts at commit `5fe4c2e`. The design is **not signed off**: `signoff run` gives SIGNOFF OPEN, with slack, clocks and electrical open, and every miss stands in `signoff/pending`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | setup -22.9 ps at SS (TNS -56.1 ps, 8 endpoints: 5 west port paths, 3 T-stage paths of at most 7.8 ps) in func, capture, bist and tap; +96.6 ps at TT, +160.4 ps at FF; shift +4,461 ps | sign-off, slack |
| hold | every mode, SS to FF | registers +16.5 ps (FF) and up in every mode; output hold +58.9 ps (FF) and up | sign-off, slack |
| uncertainty, derates | 35 ps setup, 8 ps hold; 5% OCV, 10% on typical-only macros | in the SDC, sign-off sdc check 49 of 49 | sign-off, sdc |
| port budgets | west 530 ps, east 470 ps, ring 2 ns, TAP and scan 40% of the period | in the SDC, sign-off sdc check 49 of 49; port skew 133.0 ps at SS, limit 58.8 ps | sign-off, sdc and clocks |
| verdict latency | fixed, 12 cycles at most | 12 cycles for every verdict of every bench run | sign-off, bench |
| throughput | 40 bytes a cycle | 48 bytes a cycle (six lanes, tokens of 16 bytes or more at every offset) | sign-off, bench |
| lanes and size | 4 to 6 lanes, nearest 50,000 placed cells | 6 lanes, 44,322 synthesized and 50,321 placed cells (taps and fill aside) | sign-off, size |
| utilization and outline | 54%, about 1.5:1 | 54.1%; die 402.732 x 223.29 um (1.8:1), standard cells 6,938.5 um2, macros 40,643.7 um2 | sign-off, placement |
| SLVT share | at most 25% of cells | 17.2% | `check_floorplan` |
| scan chains | 12, within 1% of the mean, no hop over 50 um | 434 to 435 scan cells (0.2%), longest hop 47.2 um | `check_floorplan` |
| scan and BIST on the final netlist | chains flush, every macro passes BIST | 12 chains (5,213 flip-flops) flushed from the TAP's test mode; 12 macros pass, and a stuck bit in each raises its own flag alone | `make gate` |
| four-state run | no control output unknown after reset | none unknown, six lanes | `make gate` |
| static IR drop | under 3% per rail at 1.25 times peak draw | traffic load 54.92 mW: VDD 2.14%, VSS 2.17% (limit 2.4% at the load); BIST load 39.67 mW: 1.76%; at 1.25 times the worse load (traffic) 2.71% | sign-off, ir; `make peak-ir` |
| DRC, LVS | no class of error beyond a stock block's | DRC 0 (258 rules), LVS pass by tracing (no LVS deck for ASAP7), 0 router markers | sign-off |
| clock-domain crossings | every crossing synchronized or qualified | 13 of 13 items | sign-off, crossings |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | sign-off, coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 19 of 20 | sign-off, mutants |

Status
------

The specification, model, RTL, testbench, constraints and the flow to GDS are done, and two full sign-off passes have run in every mode. **RTL freeze is declared at commit `907660a`**, and the outline is fixed at 402.732 x 223.29 um. From here an RTL change needs a reason from a report, a review or a failing test.

The block is **not signed off**. Setup misses by 22.9 ps at SS on five west port paths, which cross the block or carry hold buffers of the ECO, and by at most 7.8 ps on three T-stage paths. A first ECO had missed by 36.3 ps, where its hold repair put buffers on port inputs that its estimate allowed and the routed wires did not, and the hold repair now keeps 30 ps of estimated setup slack. The rotate select that missed by 69.9 ps in the first pass is off the worst paths since the rotate's state has a register set for each quarter of the data. Port skew misses by 74 ps at the ungated `u_front.discarding` registers of the west band, which hang far from their leaf of the register tree, and 85 pins miss the 320 ps slew limit. The ECO stage now runs to the end and restarts its detailed routing when a pin loses its access point (DRT-1231).

Power and IR drop rest on the macros' typical-only Liberty and are estimates. The block is one flat level, so flat timing across a hierarchy does not apply. The specification's clock-tree slew script applies only where the SDC limits clock-path slew, which it does not; sign-off's clock pin slew check passed at 59.5 ps (limit 60).

Known weaknesses and listed misses:

- Two mutants survive. A transition macro's chip enable stuck at 1 only adds reads that nothing uses, so no port shows it. Bit 19 of a TOKENS counter needs 524,288 token ends on one lane, beyond the bench's time budget. Both are listed in `tb/README.rst`.
- One branch is not covered (`rtl/ring_node.sv`, an acknowledge that arrives in the confirming cycle). With a core reset of at least its minimum length it cannot be reached in a simulation without delays; `tb/README.rst` gives the cycle count, and only a simulation with delays could cover it.
- Tokens longer than 8 bytes can share a fold and so alias under every seed, as the specification states. The dictionary's capacity of 192 tokens holds for random tokens; some structured token sets need far more seeds, or none within the search bound.
- One macro row of six slices fixes the outline at about 1.8:1 rather than the 1.5:1 of the requirements, to keep the 54% utilization (specification, Floorplan).
- The locked limit `cells = 100000` states twice the estimate of 50,000 placed cells, so it is listed in `signoff/pending`.
- The sign-off DRC deck ran on one draw of windows; other draws (`--seed`) were not run.
- Which logic synthesis gathers onto the 101-load net that still feeds the rotate (run record *Second sign-off pass*) was not traced.
- The ECO's restart on DRT-1231 has run only as far as its second round, on the first pass's database; in the second pass no pin lost its access.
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
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench`, coverage and mutants, the flow through global placement with its checks, and `signoff run --early` on that database; about 13 minutes from a clean clone with an empty HOME (commit `fdb8cae`) |
| `make place` | synthesis, floorplan, scan and placement |
| `make signoff` | the whole flow to GDS (ECO stage included), `make handoff`, the sign-off run, the BIST load's power and IR run, and the project's own scripts: peak IR, `check_floorplan` on the final database, the gate-level scan, four-state and BIST runs, and the fault runs of each |
| `make test-access` | the test access description (TAP, sequences, chains with their cell order, BIST procedure) from the final database, in `build/test_access/`; the gate-level runs read it |
| `make handoff` | from the final database: GDS, netlists with and without physical cells, SPEF, abstract LEF, and for each mode its SDC and timing models at the slow, typical and fast corners, in `build/handoff/`; then the checks of the LEF against the database and the GDS, of every model against the flat timing of the delivered netlist, and of the chip-style top in `tests/cases/chip_top`. `HANDOFF_AFTER=` runs it on the database as it stands, without the flow's stages |
| `make handoff-faults` | each hand-off check on a broken input (a moved pin, a moved supply strap, a model without derates, a model of the wrong corner, a top port without a delay, an unlinked instance), each of which must fail |
| `make handoff-release` | copies the abstract LEF and the fifteen timing models of the last `make handoff` into `handoff/` and names their database in `handoff/run.txt` |
| `make picture CHECK_AT=final PICTURE=...` | the small layout picture of the final database |
| `make cases` | regenerates `tests/cases` from the model |
