{
  "top": "ainslie_l2",
  "files": [
    "rtl/l2_pkg.sv",
    "rtl/ainslie_l2.sv",
    "rtl/l2_ahb.sv",
    "rtl/l2_boundary_in.sv",
    "rtl/l2_boundary_out.sv",
    "rtl/l2_clock_gate.sv",
    "rtl/l2_clock_mux.sv",
    "rtl/l2_core.sv",
    "rtl/l2_egress.sv",
    "rtl/l2_ingress.sv",
    "rtl/l2_lookup.sv",
    "rtl/l2_mbist.sv",
    "rtl/l2_mbist_march.sv",
    "rtl/l2_mshr.sv",
    "rtl/l2_mshr_entry.sv",
    "rtl/l2_qos_arbiter.sv",
    "rtl/l2_registers.sv",
    "rtl/l2_replay.sv",
    "rtl/l2_reset_sync.sv",
    "rtl/l2_sram_tag.sv",
    "rtl/l2_sram_target.sv",
    "rtl/l2_sram_victim.sv",
    "rtl/l2_sync.sv",
    "rtl/l2_tag_array.sv",
    "rtl/l2_targets.sv",
    "rtl/l2_test_clocks.sv",
    "rtl/l2_victim.sv",
    "rtl/l2_wrapper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "test_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "test_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ainslie_l2_tb",
    "files": [
      "tb/l2_fault_pkg.sv",
      "model/l2_ref_model.sv",
      "tb/l2_xbar_driver.sv",
      "tb/l2_partition_agent.sv",
      "tb/l2_memory_agent.sv",
      "tb/l2_ahb_master.sv",
      "tb/l2_tester.sv",
      "tb/ainslie_l2_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=merges",
      "+test=qos",
      "+test=ordering",
      "+test=resets",
      "+test=ahb",
      "+test=wrapper",
      "+test=mbist",
      "+test=random +seed=1",
      "+test=protocol",
      "+test=shift_power"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/l2_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
