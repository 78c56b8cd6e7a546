{
  "top": "leduc_ulu",
  "files": [
    "rtl/common/ulu_sync.sv",
    "rtl/common/ulu_test_bypass.sv",
    "rtl/common/ulu_reset_sync.sv",
    "rtl/common/ulu_clock_gate.sv",
    "rtl/mem/ulu_sram_256x128.sv",
    "rtl/mem/ulu_sram_256x34.sv",
    "rtl/mem/ulu_rf_128x64.sv",
    "rtl/mem/ulu_rf_64x64.sv",
    "rtl/ingress/ulu_ingress_queue.sv",
    "rtl/ingress/ulu_ingress_freelist.sv",
    "rtl/ingress/ulu_ingress_lookup.sv",
    "rtl/ingress/ulu_ingress.sv",
    "rtl/tracker/ulu_tracker.sv",
    "rtl/tracker/ulu_tracker_media.sv",
    "rtl/record/ulu_record.sv",
    "rtl/buffers/ulu_buffers_queue.sv",
    "rtl/buffers/ulu_buffers_ring.sv",
    "rtl/buffers/ulu_buffers_sched.sv",
    "rtl/buffers/ulu_buffers.sv",
    "rtl/epoch/ulu_epoch.sv",
    "rtl/regs/ulu_regs_counter.sv",
    "rtl/regs/ulu_regs_front.sv",
    "rtl/regs/ulu_regs_core.sv",
    "rtl/regs/ulu_regs.sv",
    "rtl/top/leduc_ulu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulu_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/ulu_tb_pkg.sv",
      "tb/ulu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fence_ack",
      "+test=same_line",
      "+test=header_lines",
      "+test=fences",
      "+test=late_persist",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=malformed",
      "+test=log_full",
      "+test=resets",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ulu_tb_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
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
    "figure": "bench_write_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}