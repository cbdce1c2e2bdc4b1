{
  "top": "kahala_sched",
  "files": [
    "rtl/sched_sync.sv",
    "rtl/sched_reset_sync.sv",
    "rtl/sched_clock_gate.sv",
    "rtl/sched_sram_256x128.sv",
    "rtl/sched_regfile_128x64.sv",
    "rtl/sched_sram_64x28.sv",
    "rtl/sched_ingress.sv",
    "rtl/sched_bank.sv",
    "rtl/sched_rebalancer.sv",
    "rtl/sched_sequencer.sv",
    "rtl/sched_crossbar.sv",
    "rtl/sched_lowest_set.sv",
    "rtl/sched_rail.sv",
    "rtl/sched_tracker.sv",
    "rtl/sched_ledger.sv",
    "rtl/sched_regs_core.sv",
    "rtl/sched_regs.sv",
    "rtl/kahala_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    }
  ],
  "bench": {
    "top": "kahala_sched_tb",
    "files": [
      "tb/kahala_sched_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ready_stall",
      "+test=idle_credits",
      "+test=completion_burst",
      "+test=rebalance",
      "+test=move_pool",
      "+test=one_destination",
      "+test=core_reset,core_reset_edge",
      "+test=drain,ready_in_run",
      "+test=resets,fabric_reset_edge",
      "+test=errors,fabric_reset_taken,fabric_reset_data_phase,fabric_reset_abandon",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kahala_sched_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rail_issue_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
