include = "signoff/handan_trm.limits.toml"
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after global placement; scan_out is tied low in the RTL"
