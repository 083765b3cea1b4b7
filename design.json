{
  "top": "handan_trm",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/test_buffer.sv",
    "rtl/sram_2048x39.sv",
    "rtl/bist_collar.sv",
    "rtl/lane_front.sv",
    "rtl/lane_tokenizer.sv",
    "rtl/lane_lookup.sv",
    "rtl/lane_automaton.sv",
    "rtl/lane_verdict.sv",
    "rtl/lane_counters.sv",
    "rtl/trm_lane.sv",
    "rtl/ring_node.sv",
    "rtl/config_hub.sv",
    "rtl/mbist_controller.sv",
    "rtl/jtag_tap.sv",
    "rtl/handan_trm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "handan_trm_tb",
    "files": [
      "tb/handan_trm_tb_pkg.sv",
      "tb/ring_master.sv",
      "tb/jtag_driver.sv",
      "tb/handan_trm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dense +seed=1",
      "+test=dense +seed=11",
      "+test=resets +seed=2",
      "+test=resets +seed=13",
      "+test=reset_sweep +seed=3",
      "+test=ring +seed=4",
      "+test=reload +seed=5",
      "+test=bist +seed=6",
      "+test=bist_fault +fault_macro=gen_lane[2].u_lane.u_transition +fault_bit=17",
      "+test=tap +seed=7",
      "+test=overlap +seed=8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/trm_model.py",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/handan_trm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
