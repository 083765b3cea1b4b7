Handan-TRM
==========

Handan-TRM is the token regex matcher of a DNS and URL filtering chip. Six AXI4-Stream lanes take host names and URL paths, fold and split them into tokens, hash each token into a dictionary of 2048 entries, step a table-driven automaton on the token identifiers and emit one verdict (flow tag, match, rule number) for each name exactly 12 cycles after its last beat. Each lane owns a dictionary macro and a transition macro (`fakeram7_2048x39`), so the block holds twelve macros. An 8-bit register ring loads the tables and reads the counters, and the block has full scan in twelve chains, a March C- memory BIST and an IEEE 1149.1 TAP. It is one flat level, `handan_trm`, in ASAP7 at 850 MHz, implemented with OpenROAD-flow-scripts and signed off with the installed `signoff` command.

![placed design](runs/placement.png)

Targets
-------

Figures are from the runs named in the last column, on the RTL of commit `c512ae6` and the flow of commit `b5abdce`. Timing is at placement, with ideal clocks, because no routed database exists yet, so none of these figures is signed off.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | slow-corner setup WNS -5.1 ps, TNS -25.0 ps at placement (limit for placement -59 ps) | `runs/placement.rst` |
| uncertainty | 35 ps setup, 8 ps hold, every mode | in the SDC; `signoff --early` sdc check 49 of 49 in all five modes | `make ci-flow` |
| port budgets | west 530 ps, east 470 ps, ring 2 ns, TAP and scan 40% of the period | in the SDC, same check | `make ci-flow` |
| verdict latency | fixed, 12 cycles at most | 12 cycles for every verdict of every bench run | `make bench` |
| throughput | 40 bytes a cycle | 48 bytes a cycle (six lanes, tokens of 16 bytes or more at every offset) | `make bench`, workload run |
| lanes and size | 4 to 6 lanes, nearest 50,000 placed cells | 6 lanes, 43,567 synthesized and 45,943 placed cells (before the clock tree and hold repair) | `runs/lane_count.rst`, `runs/placement.rst` |
| utilization | 54% | 53.4% | `runs/placement.rst` |
| SLVT share | at most 25% of cells | 17.8% at placement | `runs/placement.rst` |
| scan chains | 12, within 1% of the mean, no hop over 50 um | 419 to 420 flops (0.2%), longest hop 48.5 um | `runs/placement.rst` |
| scan and BIST on the netlist | chains flush, every macro passes BIST | on the placed netlist: 12 chains flushed from the TAP's test mode, 12 macros pass, a stuck bit in each macro raises its own flag alone | `make gate GATE_NETLIST=build/gate/placed.v` |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | `make mutants` |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 19 of 20 | `make mutants` |
| static IR drop | under 3% per rail at 1.25 times peak draw | not run yet | |
| DRC, LVS, timing in every mode | sign-off | not run yet | |

Status
------

The specification, reference model and rule compiler, the RTL at full size, the testbench, the constraints for the five modes and the flow through placement are done. `signoff run --only lock,design,bench`, coverage and mutants pass, and the placed design meets the placement target. The design is **not signed off**: routing, GDS and the full sign-off run in every mode are the next work, and every figure above that rests on placement is an estimate of the final one. The clock tree has been built on this RTL with the flow of commit `4487936`, with the macros' clock pins on the register tree: after repair, setup WNS is -1.4 ps and TNS -1.6 ps at the slow corner, and a hold miss of -52.8 ps is left (flow log of the clock-tree stage, not yet a run record).

The block is one flat level, so flat timing across a hierarchy does not apply. The macros have a typical timing view only, and the timing that rests on them carries the 10% derate of the specification.

Known weaknesses and listed misses:

- Two mutants survive. A transition macro's chip enable stuck at 1 only adds reads that nothing uses, so no port shows it. Bit 19 of a TOKENS counter needs 524,288 token ends on one lane, beyond the bench's time budget. Both are listed in `tb/README.rst`.
- One branch is not covered (`rtl/ring_node.sv`, an acknowledge that arrives in the confirming cycle), which the crossing delays may make unreachable from the ports.
- Tokens longer than 8 bytes can share a fold and so alias under every seed, as the specification states. The dictionary's capacity of 192 tokens holds for random tokens; some structured token sets need far more seeds, or none within the search bound.
- One macro row of six slices fixes the outline at about 1.8:1 rather than the 1.5:1 of the requirements, to keep the 54% utilization (specification, Floorplan).
- The locked limit `cells = 100000` states twice the estimate of 50,000 placed cells, so it is listed in `signoff/pending`.

Layout of the repository
------------------------

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface manual (`interface.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, rule compiler, case generator and their tests |
| `tests/cases/` | generated testbench cases (`make cases`) |
| `tb/` | self-checking testbench and the macro model |
| `constraints/` | SDC by clock and interface for the modes `func`, `shift`, `capture`, `bist` and `tap` |
| `flow/` | ORFS configuration and the floorplan, power grid, scan and placement hooks |
| `scripts/` | the flow's own checks and reports |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |

Tools and commands
------------------

The project needs the tools installed on the ASAP7 machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the `signoff` command, which is the project's sign-off. `build/` holds every result and is not committed.

| command | does |
| --- | --- |
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench`, coverage and mutants, the flow through global placement with its checks, and `signoff run --early` on that database; about 14 minutes from a clean clone (commit `9eef32a`) |
| `make place` | synthesis, floorplan, scan and placement |
| `make signoff` | the whole flow to GDS, the sign-off run and the project's own scripts |
| `make cases` | regenerates `tests/cases` from the model |
