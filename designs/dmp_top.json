{
  "top": "dmp_top",
  "files": [
    "rtl/common/cell_sync2.sv",
    "rtl/common/cell_reset_sync.sv",
    "rtl/common/cell_clock_gate.sv",
    "rtl/common/cell_clock_mux.sv",
    "rtl/common/ram_128x64.sv",
    "rtl/common/ram_64x64.sv",
    "rtl/lane/lane_word_aligner.sv",
    "rtl/lane/lane_marker_lock.sv",
    "rtl/lane/lane_bip_check.sv",
    "rtl/lane/lane_elastic_buffer.sv",
    "rtl/lane/lane_deskew_write.sv",
    "rtl/lane/dmp_lane.sv",
    "rtl/core/core_deskew_control.sv",
    "rtl/core/core_lane_reorder.sv",
    "rtl/core/core_ts_demux.sv",
    "rtl/core/core_gmp_demapper.sv",
    "rtl/core/core_block_extractor.sv",
    "rtl/core/back_slot_lists.sv",
    "rtl/core/back_place_window.sv",
    "rtl/core/back_write_queue.sv",
    "rtl/core/core_rate_adapter.sv",
    "rtl/core/core_block_buffer.sv",
    "rtl/core/core_output_calendar.sv",
    "rtl/core/core_config_sync.sv",
    "rtl/regs/ahb_registers.sv",
    "rtl/dmp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "lane_rxclk[0]",
      "period_ns": 1.216,
      "target_ns": 1.216
    },
    {
      "port": "lane_rxclk[1]",
      "period_ns": 1.216,
      "target_ns": 1.216
    },
    {
      "port": "lane_rxclk[2]",
      "period_ns": 1.216,
      "target_ns": 1.216
    },
    {
      "port": "lane_rxclk[3]",
      "period_ns": 1.216,
      "target_ns": 1.216
    },
    {
      "port": "lane_rxclk[4]",
      "period_ns": 1.216,
      "target_ns": 1.216
    },
    {
      "port": "lane_rxclk[5]",
      "period_ns": 1.216,
      "target_ns": 1.216
    },
    {
      "port": "lane_rxclk[6]",
      "period_ns": 1.216,
      "target_ns": 1.216
    },
    {
      "port": "lane_rxclk[7]",
      "period_ns": 1.216,
      "target_ns": 1.216
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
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
      "port": "lane_rst_n[0]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[1]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[2]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[3]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[4]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[5]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[6]",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n[7]",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dmp_top_tb",
    "files": [
      "tb/dmp_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=ppm_plus",
      "+test=ppm_minus",
      "+test=worst_calendar",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_ahb",
      "+test=cal_switch",
      "+test=line_errors",
      "+test=registers",
      "+test=idle_insert",
      "+test=clock_stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demapper.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "dmp_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmp_top/config.mk",
    "sdc": [
      "constraints/dmp_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
