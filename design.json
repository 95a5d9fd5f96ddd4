{
  "top": "forestay_rbp",
  "files": [
    "rtl/forestay_rbp.v",
    "rtl/rbp_clock_gate.v",
    "rtl/rbp_compare_exchange.v",
    "rtl/rbp_config_crossing.v",
    "rtl/rbp_degree_bank.v",
    "rtl/rbp_degree_counters.v",
    "rtl/rbp_ingest.v",
    "rtl/rbp_offset_histogram.v",
    "rtl/rbp_order_queue.v",
    "rtl/rbp_output_crossbar.v",
    "rtl/rbp_output_formatter.v",
    "rtl/rbp_readout.v",
    "rtl/rbp_ready_gate.v",
    "rtl/rbp_regfile_64x64.v",
    "rtl/rbp_register_file.v",
    "rtl/rbp_reset_sync.v",
    "rtl/rbp_sort_network.v",
    "rtl/rbp_sort_rank.v",
    "rtl/rbp_sorter.v",
    "rtl/rbp_sram_256x128.v",
    "rtl/rbp_status_counters.v",
    "rtl/rbp_status_crossing.v",
    "rtl/rbp_sync.v",
    "rtl/rbp_tile_buffer.v",
    "rtl/rbp_tile_planner.v",
    "rtl/rbp_window_store.v"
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
      "model/rbp_reference_model.sv",
      "tb/forestay_rbp_tb.sv"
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
  "model": "model/rbp_reference_model.sv",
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