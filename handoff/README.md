# Hand-off views

The abstract LEF (`handan_trm.lef`) and the timing models of `handan_trm`, for the modes func,
shift, capture, bist and tap at the slow, typical and fast corners. `make handoff` builds them
from the final database of a run, with `flow/handoff_layout.tcl`, `flow/handoff_sdc.tcl`,
`flow/handoff.tcl` and `scripts/handoff/fold_derates.py`, and checks them; `make handoff-release`
copies them here with the spare list and writes `run.txt`, which names the database, the GDS and
the commit they were built from. Sign-off compares these copies with the ones just built
(`[[rebuilt]]` in `signoff/handan_trm.toml`). Their use is given in *Handan-TRM integration*.

The views here are release 1.0's: a late model a mode and corner (`handan_trm_MODE_CORNER.lib`),
with clock-tree latency arcs that carry no derates. The flow now also writes an early model
beside each late one (`handan_trm_MODE_CORNER_early.lib`), derates the latency arcs and lists the
spare cells (`spare_cells.txt`); those are released with release 1.1's final database.
