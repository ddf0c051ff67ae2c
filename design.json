{
  "top": "dharana_qm",
  "files": [
    "rtl/qm_sync.sv",
    "rtl/qm_reset_sync.sv",
    "rtl/qm_clock_gate.sv",
    "rtl/qm_sram_512x32.sv",
    "rtl/qm_cell_in.sv",
    "rtl/qm_cdc_fifo.sv",
    "rtl/qm_hold_fifo.sv",
    "rtl/qm_depth.sv",
    "rtl/qm_max_tree.sv",
    "rtl/qm_free_list.sv",
    "rtl/qm_link_mem.sv",
    "rtl/qm_state_mem.sv",
    "rtl/qm_admit.sv",
    "rtl/qm_pushout.sv",
    "rtl/qm_dequeue.sv",
    "rtl/qm_mgmt.sv",
    "rtl/qm_east_out.sv",
    "rtl/dharana_qm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.0,
      "target_ns": 9.0
    },
    {
      "port": "clk_line",
      "period_ns": 12.86,
      "target_ns": 12.86
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_line_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dharana_qm_tb",
    "files": [
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/qm_bench_clock.sv",
      "tb/qm_bench_pkg.sv",
      "tb/qm_scoreboard_pkg.sv",
      "tb/qm_west_driver.sv",
      "tb/qm_east_controller.sv",
      "tb/qm_scheduler.sv",
      "tb/dharana_qm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=pushout",
      "+test=walk",
      "+test=link",
      "+test=circuits",
      "+test=contention",
      "+test=management",
      "+test=reset_line",
      "+test=reset_core",
      "+test=reset_random +seed=1",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dharana_qm.sdc"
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
