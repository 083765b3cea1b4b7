include = ["signoff/handan_trm.limits.toml", "flow/bumps.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/handan_trm/base/1_2_yosys.v"
odb = "build/flow/results/asap7/handan_trm/base/6_final.odb"
gds = "build/flow/results/asap7/handan_trm/base/6_final.gds"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[mode]]
name = "func"
sdc = ["constraints/handan_trm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/handan_trm.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/handan_trm.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/handan_trm.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/handan_trm.sdc"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and ring_clk domains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after global placement; scan_out is tied low in the RTL"
