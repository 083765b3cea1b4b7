include = ["signoff/handan_trm.limits.toml", "flow/bumps.toml", "signoff/power_$load.toml"]
design = "design.json"

# peak draw is the worse of two loads: signoff run ... -D load=bist
[vars]
load = "traffic"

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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request", "u_config_hub.access_acknowledge", "u_core_reset.stage2", "u_tap.bist_start",
        "u_mbist.bist_running", "u_mbist.bist_done", "u_mbist.bist_refused",
        "gen_lane[*].u_lane.u_dictionary_collar.fail", "gen_lane[*].u_lane.u_transition_collar.fail"]
reason = "request and acknowledge of the register handshake, the core reset state seen by the ring node, the BIST start and the BIST status and fail flags read by the TAP; each is a level held until the other side answers, through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "trst_n"]
reason = "each reset input enters its own domain through reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address", "u_ring_node.access_write", "u_ring_node.access_write_data"]
to = ["u_config_hub.*"]
gated_by = ["u_config_hub.u_request_sync.*"]
reason = "address and write data are held from before the request until the acknowledge is seen, and the hub reads them only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_config_hub.access_read_data", "u_config_hub.access_status"]
to = ["u_ring_node.response_data", "u_ring_node.response_status"]
gated_by = ["u_ring_node.u_acknowledge_sync.*"]
reason = "read data and status are held from before the acknowledge until the request falls, and the ring node loads them only once the synchronized acknowledge is high"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode_raw"]
modes = ["tap"]
reason = "the test mode bit changes only while clk and ring_clk are stopped"

# hand-off views: make handoff builds them, make handoff-release commits them
[[rebuilt]]
committed = "handoff/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/handan_trm.lef"
built = "build/handoff/handan_trm.lef"
