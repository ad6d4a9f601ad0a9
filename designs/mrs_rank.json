{
  "top": "mrs_rank",
  "files": [
    "rtl/mrs_pkg.sv",
    "rtl/mrs_clock_gate.sv",
    "rtl/mrs_clock_mux.sv",
    "rtl/mrs_param_commit.sv",
    "rtl/mrs_rank.sv",
    "rtl/mrs_rank_dfi.sv",
    "rtl/mrs_rank_launch.sv",
    "rtl/mrs_rank_params.sv",
    "rtl/mrs_rank_picker.sv",
    "rtl/mrs_rank_queue.sv",
    "rtl/mrs_rank_read.sv",
    "rtl/mrs_rank_read_capture.sv",
    "rtl/mrs_rank_read_check.sv",
    "rtl/mrs_rank_read_fifo.sv",
    "rtl/mrs_rank_read_recovery.sv",
    "rtl/mrs_rank_restart.sv",
    "rtl/mrs_rank_timer.sv",
    "rtl/mrs_rank_timers.sv",
    "rtl/mrs_rank_write_buffer.sv",
    "rtl/mrs_reset_sync.sv",
    "rtl/mrs_ring_node.sv",
    "rtl/mrs_sram_64x64.sv",
    "rtl/mrs_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rd_clk",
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
      "period_ns": 10.0,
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
      "port": "rd_rst_n",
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
    "top": "mrs_tb",
    "files": [
      "rtl/mrs_top.sv",
      "rtl/mrs_top_command.sv",
      "rtl/mrs_top_loopback.sv",
      "rtl/mrs_top_merge.sv",
      "rtl/mrs_top_read_fifo.sv",
      "rtl/mrs_top_ring.sv",
      "rtl/mrs_top_write_steer.sv",
      "tb/mrs_bench_pkg.sv",
      "tb/mrs_ddr5_monitor.sv",
      "tb/mrs_dram_phy.sv",
      "tb/mrs_ring_driver.sv",
      "tb/mrs_tb.sv",
      "tb/models/fakeregfile_64x64.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=rd_reset",
      "+test=ring",
      "+test=phy_faults",
      "+test=credits",
      "+test=refresh",
      "+test=loopback",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_rank0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/mrs_bench_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/orfs_mrs_rank.mk",
    "sdc": [
      "constraints/mrs_rank.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
