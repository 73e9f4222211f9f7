{
  "top": "mcrx_chip",
  "files": [
    "rtl/mcrx_pkg.sv",
    "rtl/mcrx_async_fifo.sv",
    "rtl/mcrx_bist_engine.sv",
    "rtl/mcrx_branch_power.sv",
    "rtl/mcrx_capture.sv",
    "rtl/mcrx_chip.sv",
    "rtl/mcrx_clock_gate.sv",
    "rtl/mcrx_clock_mux.sv",
    "rtl/mcrx_clock_reset.sv",
    "rtl/mcrx_coeff_rom.sv",
    "rtl/mcrx_combiner.sv",
    "rtl/mcrx_core.sv",
    "rtl/mcrx_correlator.sv",
    "rtl/mcrx_decision_loop.sv",
    "rtl/mcrx_demux.sv",
    "rtl/mcrx_discriminator.sv",
    "rtl/mcrx_jtag_tap.sv",
    "rtl/mcrx_lane.sv",
    "rtl/mcrx_lane_registers.sv",
    "rtl/mcrx_mbist_ctrl.sv",
    "rtl/mcrx_output_port.sv",
    "rtl/mcrx_regfile.sv",
    "rtl/mcrx_reset_sync.sv",
    "rtl/mcrx_slot_port.sv",
    "rtl/mcrx_slot_timer.sv",
    "rtl/mcrx_slot_writer.sv",
    "rtl/mcrx_spi_slave.sv",
    "rtl/mcrx_sram_512x32.sv",
    "rtl/mcrx_sram_512x64.sv",
    "rtl/mcrx_sram_64x64.sv",
    "rtl/mcrx_symbol_feed.sv",
    "rtl/mcrx_symbol_filter.sv",
    "rtl/mcrx_sync.sv",
    "rtl/mcrx_timing_tracker.sv",
    "rtl/mcrx_weight_divider.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.6806,
      "target_ns": 8.6806
    },
    {
      "port": "ddc_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcrx_tb",
    "files": [
      "tb/mcrx_tb_pkg.sv",
      "tb/mcrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=resets",
      "+test=spi",
      "+test=mbist",
      "+test=superframe",
      "+test=timeslots",
      "+test=timing",
      "+test=fade",
      "+test=dpmr",
      "+test=capture",
      "+test=late_strobe"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mcrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mcrx_chip.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_decision_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
