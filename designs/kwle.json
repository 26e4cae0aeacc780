{
  "top": "kwle",
  "files": [
    "rtl/kwle_pkg.sv",
    "rtl/kwle_log2_table.sv",
    "rtl/kwle_entropy_table.sv",
    "rtl/kwle_clock_gate.sv",
    "rtl/kwle_synchronizer.sv",
    "rtl/kwle_sram_64x64.sv",
    "rtl/kwle_sram_256x32.sv",
    "rtl/kwle_bank.sv",
    "rtl/kwle_bank_access.sv",
    "rtl/kwle_code_builder.sv",
    "rtl/kwle_cost.sv",
    "rtl/kwle_cross_color.sv",
    "rtl/kwle_predictor.sv",
    "rtl/kwle_link_receiver.sv",
    "rtl/kwle_tile_buffer.sv",
    "rtl/kwle_symbol_engine.sv",
    "rtl/kwle_partition_control.sv",
    "rtl/kwle_partition.sv",
    "rtl/kwle_register_file.sv",
    "rtl/kwle_control_crossing.sv",
    "rtl/kwle_distributor.sv",
    "rtl/kwle_link_branch.sv",
    "rtl/kwle_collector.sv",
    "rtl/kwle_grouping.sv",
    "rtl/kwle_through_bus_slice.sv",
    "rtl/kwle_through_bus.sv",
    "rtl/kwle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "xb_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "xb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kwle_tb",
    "files": [
      "rtl/sim/ICGx2_ASAP7_75t_L.sv",
      "rtl/sim/fakeregfile_64x64.sv",
      "rtl/sim/fakeram7_256x32.sv",
      "tb/kwle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=grouping",
      "+test=gaps +seed=3",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=ahb",
      "+test=xbus",
      "+test=backpressure +seed=4",
      "+test=probe",
      "+test=clusters",
      "+test=spread",
      "+test=mixed +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kwle_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "kwle_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/kwle.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
