{
  "top": "demap",
  "files": [
    "build/demap_r15/src/rtl/demap_pkg.sv",
    "build/demap_r15/src/rtl/demap_tables_pkg.sv",
    "build/demap_r15/src/rtl/ant_delay_line.sv",
    "build/demap_r15/src/rtl/ant_ingress.sv",
    "build/demap_r15/src/rtl/clock_gate.sv",
    "build/demap_r15/src/rtl/error_unit.sv",
    "build/demap_r15/src/rtl/store_read_group.sv",
    "build/demap_r15/src/rtl/estimate_store.sv",
    "build/demap_r15/src/rtl/gain_unit.sv",
    "build/demap_r15/src/rtl/loop_counter.sv",
    "build/demap_r15/src/rtl/matched_filter.sv",
    "build/demap_r15/src/rtl/predictor.sv",
    "build/demap_r15/src/rtl/segment_store.sv",
    "build/demap_r15/src/rtl/sram_256x128.sv",
    "build/demap_r15/src/rtl/update_unit.sv",
    "build/demap_r15/src/rtl/write_queue.sv",
    "build/demap_r15/src/rtl/antenna.sv",
    "build/demap_r15/src/rtl/sync_bit.sv",
    "build/demap_r15/src/rtl/reset_sync.sv",
    "build/demap_r15/src/rtl/handshake_crossing.sv",
    "build/demap_r15/src/rtl/register_file.sv",
    "build/demap_r15/src/rtl/config_banks.sv",
    "build/demap_r15/src/rtl/tag_control.sv",
    "build/demap_r15/src/rtl/combiner.sv",
    "build/demap_r15/src/rtl/slicer.sv",
    "build/demap_r15/src/rtl/dmrs_generator.sv",
    "build/demap_r15/src/rtl/normalizer.sv",
    "build/demap_r15/src/rtl/llr_unit.sv",
    "build/demap_r15/src/rtl/noise_estimator.sv",
    "build/demap_r15/src/rtl/llr_output.sv",
    "build/demap_r15/src/rtl/llr_buffer.sv",
    "build/demap_r15/src/rtl/demap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "demap_tb",
    "files": [
      "build/demap_r15/src/tb/demap_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/demap_r15/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +cases=build/demap_r15/src/tests/cases",
      "+case=gaps +cases=build/demap_r15/src/tests/cases",
      "+case=overflow +clear=saturated +cases=build/demap_r15/src/tests/cases",
      "+case=config_change +cases=build/demap_r15/src/tests/cases",
      "+case=slot_wrap +cases=build/demap_r15/src/tests/cases",
      "+case=pilot_some +cases=build/demap_r15/src/tests/cases",
      "+case=seq_error +clear=timing +cases=build/demap_r15/src/tests/cases",
      "+case=core_reset +cases=build/demap_r15/src/tests/cases",
      "+case=reg_reset +cases=build/demap_r15/src/tests/cases",
      "+test=reset_core +clear=core_reset",
      "+test=reset_reg +clear=reg_reset",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/demap_r15/src/model/core.py",
  "macros": [
    "fakeram_256x128",
    "antenna"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/demap.sdc"
    ]
  },
  "goal": {
    "figure": "bench_res_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
