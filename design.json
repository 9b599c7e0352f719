{
  "top": "sheki_se",
  "files": [
    "rtl/se_pkg.sv",
    "rtl/se_apb_regs.sv",
    "rtl/se_cell_buffer.sv",
    "rtl/se_cell_phase.sv",
    "rtl/se_clock_gate.sv",
    "rtl/se_clock_mux.sv",
    "rtl/se_clock_or.sv",
    "rtl/se_clock_test_mux.sv",
    "rtl/se_descriptor_fifo.sv",
    "rtl/se_egress_port.sv",
    "rtl/se_ingress_port.sv",
    "rtl/se_occupancy_rank.sv",
    "rtl/se_output_scheduler.sv",
    "rtl/se_pointer_queue.sv",
    "rtl/se_rate_control.sv",
    "rtl/se_read_crossbar.sv",
    "rtl/se_reset_sync.sv",
    "rtl/se_route.sv",
    "rtl/se_slot_manager.sv",
    "rtl/se_sram_128x64.sv",
    "rtl/se_staging_lane.sv",
    "rtl/se_sync.sv",
    "rtl/se_write_crossbar.sv",
    "rtl/sheki_se.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_slow",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_reset_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_reset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sheki_se_tb",
    "files": [
      "model/sheki_se_model_pkg.sv",
      "tb/sheki_se_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=multicast",
      "+test=distribution",
      "+test=priority",
      "+test=hotspot",
      "+test=headers",
      "+test=credits",
      "+test=rateswitch",
      "+test=reset_core",
      "+test=reset_apb_marker",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sheki_se_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sheki_se.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a Gigabit ATM Switch",
      "Multicast ATM Switches: Survey and Performance Evaluation"
    ]
  }
}
