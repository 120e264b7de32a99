{
  "top": "dmp_lane",
  "files": [
    "rtl/common/cell_sync2.sv",
    "rtl/common/cell_reset_sync.sv",
    "rtl/common/cell_clock_gate.sv",
    "rtl/common/cell_clock_mux.sv",
    "rtl/common/ram_128x64.sv",
    "rtl/lane/lane_word_aligner.sv",
    "rtl/lane/lane_marker_lock.sv",
    "rtl/lane/lane_bip_check.sv",
    "rtl/lane/lane_elastic_buffer.sv",
    "rtl/lane/lane_deskew_write.sv",
    "rtl/lane/dmp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "lane_rxclk",
      "period_ns": 1.216,
      "target_ns": 1.216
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
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmp_lane_tb",
    "files": [
      "tb/dmp_lane_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=lock",
      "+test=resets",
      "+test=overflow",
      "+test=offsets",
      "+test=lane_reset",
      "+test=fill",
      "+test=verify",
      "+test=buffer_overflow",
      "+test=clock_stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demapper.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmp_lane/config.mk",
    "sdc": [
      "constraints/dmp_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
