{
  "top": "rfi_partition",
  "files": [
    "rtl/common/rfi_pkg.sv",
    "rtl/common/rfi_clock_gate.sv",
    "rtl/common/rfi_reset_sync.sv",
    "rtl/common/rfi_sram_512x64.sv",
    "rtl/partition/rfi_input.sv",
    "rtl/partition/rfi_correlator.sv",
    "rtl/partition/rfi_updater.sv",
    "rtl/partition/rfi_canceller.sv",
    "rtl/partition/rfi_memory_port.sv",
    "rtl/partition/rfi_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.474,
      "target_ns": 8.474
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gastropod_rfi_tb",
    "files": [
      "rtl/common/rfi_sram_256x32.sv",
      "rtl/top/rfi_axi_slave.sv",
      "rtl/top/rfi_control_bridge.sv",
      "rtl/top/rfi_registers.sv",
      "rtl/top/rfi_reciprocal.sv",
      "rtl/top/rfi_sequencer.sv",
      "rtl/top/rfi_fetch_router.sv",
      "rtl/top/rfi_vis_corrector.sv",
      "rtl/top/gastropod_rfi.sv",
      "tb/rfi_stimulus_pkg.sv",
      "tb/gastropod_rfi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=late_dump",
      "+test=start_skew",
      "+test=wrong_step",
      "+test=errors",
      "+test=stalls",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=resets",
      "+test=framing",
      "+test=missed",
      "+test=queues"
    ],
    "instance": "dut.u_partition0"
  },
  "spec": "doc/specification.rst",
  "model": "model/rfi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rfi_partition/config.mk",
    "sdc": [
      "constraints/rfi_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_band_mhz",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
