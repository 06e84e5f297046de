{
  "top": "wba_top",
  "files": [
    "rtl/wba_alloc.sv",
    "rtl/wba_beat_packer.sv",
    "rtl/wba_clock_gate.sv",
    "rtl/wba_clock_mux.sv",
    "rtl/wba_core.sv",
    "rtl/wba_crc32_check.sv",
    "rtl/wba_descrambler.sv",
    "rtl/wba_descriptor_queue.sv",
    "rtl/wba_elastic_buffer.sv",
    "rtl/wba_event_queue.sv",
    "rtl/wba_event_sync.sv",
    "rtl/wba_frame_store.sv",
    "rtl/wba_framer.sv",
    "rtl/wba_gctx_server.sv",
    "rtl/wba_guard_check.sv",
    "rtl/wba_header_parser.sv",
    "rtl/wba_lane.sv",
    "rtl/wba_lane_capture.sv",
    "rtl/wba_merge_center.sv",
    "rtl/wba_merge_pair.sv",
    "rtl/wba_merge_queue.sv",
    "rtl/wba_read_engine.sv",
    "rtl/wba_regs.sv",
    "rtl/wba_release.sv",
    "rtl/wba_reset_sync.sv",
    "rtl/wba_rf_128x64.sv",
    "rtl/wba_rf_64x64.sv",
    "rtl/wba_sram_256x64.sv",
    "rtl/wba_stats.sv",
    "rtl/wba_sync.sv",
    "rtl/wba_write_path.sv",
    "rtl/wba_xrdy_gen.sv",
    "rtl/wba_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "rx_clk4",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "rx_clk5",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "rx_clk6",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "rx_clk7",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wba_tb",
    "files": [
      "tb/wba_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=3",
      "+test=resets +seed=4",
      "+test=apb +seed=5",
      "+test=latency +seed=6",
      "+test=errors",
      "+test=guard",
      "+test=lanes",
      "+test=tail",
      "+test=models",
      "+test=overflow"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/wba_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "wba_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wba_top/config.mk",
    "sdc": [
      "constraints/wba_top.func.sdc",
      "constraints/wba_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
