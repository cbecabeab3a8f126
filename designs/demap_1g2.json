{
  "top": "demap",
  "files": [
    "rtl/demap_pkg.sv",
    "rtl/demap_tables_pkg.sv",
    "rtl/ant_delay_line.sv",
    "rtl/ant_ingress.sv",
    "rtl/clock_gate.sv",
    "rtl/error_unit.sv",
    "rtl/store_read_group.sv",
    "rtl/estimate_store.sv",
    "rtl/gain_unit.sv",
    "rtl/loop_counter.sv",
    "rtl/matched_filter.sv",
    "rtl/predictor.sv",
    "rtl/segment_store.sv",
    "rtl/sram_256x128.sv",
    "rtl/update_unit.sv",
    "rtl/write_queue.sv",
    "rtl/antenna.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/handshake_crossing.sv",
    "rtl/register_file.sv",
    "rtl/config_banks.sv",
    "rtl/tag_control.sv",
    "rtl/combiner.sv",
    "rtl/slicer.sv",
    "rtl/dmrs_generator.sv",
    "rtl/normalizer.sv",
    "rtl/llr_unit.sv",
    "rtl/noise_estimator.sv",
    "rtl/llr_output.sv",
    "rtl/llr_buffer.sv",
    "rtl/llr_station.sv",
    "rtl/demap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8325,
      "target_ns": 0.833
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
      "tb/demap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=gaps",
      "+case=overflow +clear=saturated",
      "+case=config_change",
      "+case=slot_wrap",
      "+case=pilot_some",
      "+case=seq_error +clear=timing",
      "+case=core_reset",
      "+case=reg_reset",
      "+test=reset_core +clear=core_reset",
      "+test=reset_reg +clear=reg_reset",
      "+test=reset_both"
    ],
    "defines": {
      "DEMAP_1G2": "1"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/core.py",
  "macros": [
    "fakeram_256x128",
    "antenna"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/demap_1g2.sdc"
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
    "DEMAP_1G2": "1"
  }
}
