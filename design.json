{
  "top": "roi_hub",
  "files": [
    "rtl/roi_sync.sv",
    "rtl/roi_reset_sync.sv",
    "rtl/roi_config_rx.sv",
    "rtl/roi_status_tx.sv",
    "rtl/roi_gated_status_tx.sv",
    "rtl/roi_crc32_step.sv",
    "rtl/roi_block_sync.sv",
    "rtl/roi_descrambler.sv",
    "rtl/roi_frame_parser.sv",
    "rtl/roi_lane_status.sv",
    "rtl/roi_elastic_fifo.sv",
    "rtl/roi_entry_splitter.sv",
    "rtl/roi_deskew.sv",
    "rtl/roi_lane.sv",
    "rtl/roi_clock_gate.sv",
    "rtl/roi_sram_256x64.sv",
    "rtl/roi_sram_128x64.sv",
    "rtl/roi_release_fifo.sv",
    "rtl/roi_release_merge.sv",
    "rtl/roi_crossbar.sv",
    "rtl/roi_bank.sv",
    "rtl/roi_index.sv",
    "rtl/roi_store.sv",
    "rtl/roi_slot_arbiter.sv",
    "rtl/roi_record_buffer.sv",
    "rtl/roi_bank_port.sv",
    "rtl/roi_output_queue.sv",
    "rtl/roi_scrambler.sv",
    "rtl/roi_framer.sv",
    "rtl/roi_request_slot.sv",
    "rtl/roi_readout.sv",
    "rtl/roi_core_reset.sv",
    "rtl/roi_status_rx.sv",
    "rtl/roi_ring_registers.sv",
    "rtl/roi_ring_node.sv",
    "rtl/roi_statistics.sv",
    "rtl/roi_hub.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.998,
      "target_ns": 0.998
    },
    {
      "port": "lane0_clk",
      "period_ns": 1.996,
      "target_ns": 1.996
    },
    {
      "port": "lane1_clk",
      "period_ns": 1.996,
      "target_ns": 1.996
    },
    {
      "port": "lane2_clk",
      "period_ns": 1.996,
      "target_ns": 1.996
    },
    {
      "port": "lane3_clk",
      "period_ns": 1.996,
      "target_ns": 1.996
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "roi_hub_tb",
    "files": [
      "model/roi_model_pkg.sv",
      "tb/roi_ring_master.sv",
      "tb/roi_hub_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=lane_errors",
      "+test=deskew",
      "+test=triggers",
      "+test=banks",
      "+test=review",
      "+test=gap",
      "+test=merge",
      "+test=age"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/roi_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "roi_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/roi_hub/config.mk",
    "sdc": [
      "flow/constraints/roi_hub_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RD53 pixel readout chips in 65 nm CMOS (reference slides): Pixel digital architecture, Data-flow architecture"
    ]
  }
}
