{
  "top": "forestay_rbp",
  "files": [
    "build/eco/src/rtl/forestay_rbp.v",
    "build/eco/src/rtl/rbp_clock_gate.v",
    "build/eco/src/rtl/rbp_compare_exchange.v",
    "build/eco/src/rtl/rbp_config_crossing.v",
    "build/eco/src/rtl/rbp_degree_bank.v",
    "build/eco/src/rtl/rbp_degree_counters.v",
    "build/eco/src/rtl/rbp_ingest.v",
    "build/eco/src/rtl/rbp_offset_histogram.v",
    "build/eco/src/rtl/rbp_order_queue.v",
    "build/eco/src/rtl/rbp_output_crossbar.v",
    "build/eco/src/rtl/rbp_output_formatter.v",
    "build/eco/src/rtl/rbp_readout.v",
    "build/eco/src/rtl/rbp_regfile_64x64.v",
    "build/eco/src/rtl/rbp_register_file.v",
    "build/eco/src/rtl/rbp_reset_sync.v",
    "build/eco/src/rtl/rbp_sort_network.v",
    "build/eco/src/rtl/rbp_sort_rank.v",
    "build/eco/src/rtl/rbp_sorter.v",
    "build/eco/src/rtl/rbp_sram_256x128.v",
    "build/eco/src/rtl/rbp_status_counters.v",
    "build/eco/src/rtl/rbp_status_crossing.v",
    "build/eco/src/rtl/rbp_sync.v",
    "build/eco/src/rtl/rbp_tile_buffer.v",
    "build/eco/src/rtl/rbp_tile_planner.v",
    "build/eco/src/rtl/rbp_window_store.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "forestay_rbp_tb",
    "files": [
      "build/eco/src/model/rbp_reference_model.sv",
      "build/eco/src/tb/forestay_rbp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=records",
      "+test=tiles",
      "+test=tiles +seed=2",
      "+test=config",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=both_resets",
      "+test=reserved",
      "+test=reserved +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/rbp_reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
