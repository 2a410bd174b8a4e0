{
  "top": "gdec",
  "files": [
    "rtl/gdec_pkg.sv",
    "rtl/gdec.sv",
    "rtl/gdec_axi_master.sv",
    "rtl/gdec_beat_fifo.sv",
    "rtl/gdec_clock_gate.sv",
    "rtl/gdec_cmd_cdc.sv",
    "rtl/gdec_context_ram.sv",
    "rtl/gdec_divider.sv",
    "rtl/gdec_fifo.sv",
    "rtl/gdec_isqrt.sv",
    "rtl/gdec_lane.sv",
    "rtl/gdec_lane_adapt.sv",
    "rtl/gdec_lane_bounds.sv",
    "rtl/gdec_lane_check.sv",
    "rtl/gdec_lane_chunks.sv",
    "rtl/gdec_lane_issue.sv",
    "rtl/gdec_lane_raw.sv",
    "rtl/gdec_lane_renorm.sv",
    "rtl/gdec_lane_select.sv",
    "rtl/gdec_lane_update.sv",
    "rtl/gdec_lane_vertices.sv",
    "rtl/gdec_merge.sv",
    "rtl/gdec_recon.sv",
    "rtl/gdec_regfile.sv",
    "rtl/gdec_reset.sv",
    "rtl/gdec_skid.sv",
    "rtl/gdec_slice.sv",
    "rtl/gdec_splitter.sv",
    "rtl/gdec_station.sv",
    "rtl/gdec_status_cdc.sv",
    "rtl/gdec_stream_buffer.sv",
    "rtl/gdec_stream_ram.sv",
    "rtl/gdec_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gdec_tb",
    "files": [
      "tb/gdec_tb_ahb.sv",
      "tb/gdec_tb_memory.sv",
      "tb/gdec_tb_vertex.sv",
      "tb/gdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=layouts",
      "+test=odd",
      "+test=stalls",
      "+test=latency",
      "+test=errors",
      "+test=faults",
      "+test=meet",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_min",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gdec_model.py",
  "macros": [
    "gdec_slice",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
