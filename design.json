{
  "top": "pusch_combiner",
  "files": [
    "rtl/common/cmb_clamp.sv",
    "rtl/common/cmb_clock_gate.sv",
    "rtl/common/cmb_regfile_64x64.sv",
    "rtl/common/cmb_reset_sync.sv",
    "rtl/common/cmb_sizes.sv",
    "rtl/common/cmb_sram_256x128.sv",
    "rtl/common/cmb_sram_256x64.sv",
    "rtl/common/cmb_sync.sv",
    "rtl/lane/combiner_lane.sv",
    "rtl/lane/lane_accumulator.sv",
    "rtl/lane/lane_bank_port.sv",
    "rtl/lane/lane_bist.sv",
    "rtl/lane/lane_booth_encode.sv",
    "rtl/lane/lane_carry_out.sv",
    "rtl/lane/lane_context.sv",
    "rtl/lane/lane_correlator.sv",
    "rtl/lane/lane_csa_tree.sv",
    "rtl/lane/lane_delay.sv",
    "rtl/lane/lane_derotator.sv",
    "rtl/lane/lane_gated_register.sv",
    "rtl/lane/lane_output.sv",
    "rtl/lane/lane_phase.sv",
    "rtl/lane/lane_prefix_adder.sv",
    "rtl/lane/lane_product_rows.sv",
    "rtl/lane/lane_report.sv",
    "rtl/lane/lane_saturating_add.sv",
    "rtl/lane/lane_sincos.sv",
    "rtl/lane/lane_sine_table.sv",
    "rtl/lane/lane_touch.sv",
    "rtl/top/pusch_combiner.sv",
    "rtl/top/top_bist.sv",
    "rtl/top/top_config_parser.sv",
    "rtl/top/top_cordic.sv",
    "rtl/top/top_distributor.sv",
    "rtl/top/top_error_flags.sv",
    "rtl/top/top_ingress_fifo.sv",
    "rtl/top/top_lane_link.sv",
    "rtl/top/top_merge.sv",
    "rtl/top/top_reset.sv",
    "rtl/top/top_sched_fields.sv",
    "rtl/top/top_sched_scan.sv",
    "rtl/top/top_scheduler.sv",
    "rtl/top/top_sequencer.sv",
    "rtl/top/top_stall.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_fe",
      "period_ns": 1.017,
      "target_ns": 1.017
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pusch_combiner_tb",
    "files": [
      "tb/pusch_combiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bundles",
      "+test=config",
      "+test=backpressure",
      "+test=reset_fe",
      "+test=reset_core",
      "+test=sleep",
      "+test=bist",
      "+test=errors",
      "+test=realign",
      "+test=loop",
      "+test=short_symbols"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/combiner.py",
  "macros": [
    "combiner_lane",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pusch_combiner/config.mk",
    "sdc": [
      "flow/sdc/pusch_combiner_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subcarriers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
