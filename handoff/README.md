# Hand-off views

The abstract LEF (`handan_trm.lef`) and the timing models (`handan_trm_MODE_CORNER.lib`, for the
modes func, shift, capture, bist and tap at the slow, typical and fast corners) of `handan_trm`.
`make handoff` builds them from the final database of a run, with `flow/handoff_layout.tcl`,
`flow/handoff_sdc.tcl`, `flow/handoff.tcl` and `scripts/handoff/fold_derates.py`, and checks them;
`make handoff-release` copies them here and writes `run.txt`, which names the database, the GDS
and the commit they were built from. Sign-off compares these copies with the ones just built
(`[[rebuilt]]` in `signoff/handan_trm.toml`). Their use is given in *Handan-TRM integration*.
