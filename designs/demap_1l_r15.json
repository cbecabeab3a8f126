{
  "top": "demap",
  "files": [
    "build/lanes1/demap_r15/src/rtl/demap_pkg.sv",
    "build/lanes1/demap_r15/src/rtl/demap_tables_pkg.sv",
    "build/lanes1/demap_r15/src/rtl/ant_delay_line.sv",
    "build/lanes1/demap_r15/src/rtl/ant_ingress.sv",
    "build/lanes1/demap_r15/src/rtl/clock_gate.sv",
    "build/lanes1/demap_r15/src/rtl/error_unit.sv",
    "build/lanes1/demap_r15/src/rtl/store_read_group.sv",
    "build/lanes1/demap_r15/src/rtl/estimate_store.sv",
    "build/lanes1/demap_r15/src/rtl/gain_unit.sv",
    "build/lanes1/demap_r15/src/rtl/loop_counter.sv",
    "build/lanes1/demap_r15/src/rtl/matched_filter.sv",
    "build/lanes1/demap_r15/src/rtl/predictor.sv",
    "build/lanes1/demap_r15/src/rtl/segment_store.sv",
    "build/lanes1/demap_r15/src/rtl/sram_256x128.sv",
    "build/lanes1/demap_r15/src/rtl/update_unit.sv",
    "build/lanes1/demap_r15/src/rtl/write_queue.sv",
    "build/lanes1/demap_r15/src/rtl/antenna.sv",
    "build/lanes1/demap_r15/src/rtl/sync_bit.sv",
    "build/lanes1/demap_r15/src/rtl/reset_sync.sv",
    "build/lanes1/demap_r15/src/rtl/handshake_crossing.sv",
    "build/lanes1/demap_r15/src/rtl/register_file.sv",
    "build/lanes1/demap_r15/src/rtl/config_banks.sv",
    "build/lanes1/demap_r15/src/rtl/tag_control.sv",
    "build/lanes1/demap_r15/src/rtl/combiner.sv",
    "build/lanes1/demap_r15/src/rtl/slicer.sv",
    "build/lanes1/demap_r15/src/rtl/dmrs_generator.sv",
    "build/lanes1/demap_r15/src/rtl/normalizer.sv",
    "build/lanes1/demap_r15/src/rtl/llr_unit.sv",
    "build/lanes1/demap_r15/src/rtl/noise_estimator.sv",
    "build/lanes1/demap_r15/src/rtl/llr_output.sv",
    "build/lanes1/demap_r15/src/rtl/llr_buffer.sv",
    "build/lanes1/demap_r15/src/rtl/demap.sv"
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
      "build/lanes1/demap_r15/src/tb/demap_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lanes1/demap_r15/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +cases=build/lanes1/demap_r15/src/tests/cases/lanes1",
      "+case=gaps +cases=build/lanes1/demap_r15/src/tests/cases/lanes1",
      "+case=overflow +clear=saturated +cases=build/lanes1/demap_r15/src/tests/cases/lanes1",
      "+case=config_change +cases=build/lanes1/demap_r15/src/tests/cases/lanes1",
      "+case=slot_wrap +cases=build/lanes1/demap_r15/src/tests/cases/lanes1",
      "+case=pilot_some +cases=build/lanes1/demap_r15/src/tests/cases/lanes1",
      "+case=seq_error +clear=timing +cases=build/lanes1/demap_r15/src/tests/cases/lanes1",
      "+case=core_reset +cases=build/lanes1/demap_r15/src/tests/cases/lanes1",
      "+case=reg_reset +cases=build/lanes1/demap_r15/src/tests/cases/lanes1",
      "+test=reset_core +clear=core_reset",
      "+test=reset_reg +clear=reg_reset",
      "+test=reset_both"
    ],
    "defines": {
      "DEMAP_LANES": "1"
    }
  },
  "spec": "doc/specification.rst",
  "model": "build/lanes1/demap_r15/src/model/core.py",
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
  },
  "defines": {
    "DEMAP_LANES": "1"
  }
}
