{
  "top": "dqp_top",
  "files": [
    "rtl/dqp_sram_256x128.sv",
    "rtl/dqp_sram_256x64.sv",
    "rtl/dqp_sram_256x32.sv",
    "rtl/dqp_regfile_64x64.sv",
    "rtl/dqp_clock_gate.sv",
    "rtl/dqp_clock_mux2.sv",
    "rtl/dqp_sync.sv",
    "rtl/dqp_reset_sync.sv",
    "rtl/dqp_clock_switch.sv",
    "rtl/dqp_command_intake.sv",
    "rtl/dqp_counters.sv",
    "rtl/dqp_extension_tracker.sv",
    "rtl/dqp_decoder.sv",
    "rtl/dqp_select_read.sv",
    "rtl/dqp_find_first.sv",
    "rtl/dqp_round_robin.sv",
    "rtl/dqp_line_cache.sv",
    "rtl/dqp_notice_intake.sv",
    "rtl/dqp_queue_entry.sv",
    "rtl/dqp_queue_table.sv",
    "rtl/dqp_read_crossing.sv",
    "rtl/dqp_read_issue.sv",
    "rtl/dqp_refill_scheduler.sv",
    "rtl/dqp_reorder.sv",
    "rtl/dqp_response.sv",
    "rtl/dqp_return_crossing.sv",
    "rtl/dqp_ring_station.sv",
    "rtl/dqp_walker.sv",
    "rtl/dqp_walker_pool.sv",
    "rtl/dqp_core.sv",
    "rtl/dqp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_fast",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "core_slow",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "mem_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dqp_tb",
    "files": [
      "tb/dqp_tb_pkg.sv",
      "tb/dqp_memory_model.sv",
      "tb/dqp_ring_driver.sv",
      "tb/dqp_model.sv",
      "tb/dqp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seeds=2",
      "+test=burst",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_mem",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=clock_switch",
      "+test=backpressure",
      "+test=model_cases",
      "+test=fairness +seed=9 +seeds=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dqp_model.sv",
  "macros": [
    "sim/macros/fakeram_256x128.v",
    "sim/macros/fakeram_256x64.v",
    "sim/macros/fakeram7_256x32.v",
    "sim/macros/fakeregfile_64x64.v"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dqp_fast.sdc",
      "constraints/dqp_slow.sdc",
      "constraints/dqp_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
