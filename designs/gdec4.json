{
  "top": "gdec4",
  "files": [
    "build/gdec4/src/rtl/gdec_pkg.sv",
    "build/gdec4/src/rtl/gdec4.sv",
    "build/gdec4/src/rtl/gdec_axi_master.sv",
    "build/gdec4/src/rtl/gdec_beat_fifo.sv",
    "build/gdec4/src/rtl/gdec_clock_gate.sv",
    "build/gdec4/src/rtl/gdec_cmd_cdc.sv",
    "build/gdec4/src/rtl/gdec_context_ram.sv",
    "build/gdec4/src/rtl/gdec_divider.sv",
    "build/gdec4/src/rtl/gdec_fifo.sv",
    "build/gdec4/src/rtl/gdec_isqrt.sv",
    "build/gdec4/src/rtl/gdec_lane.sv",
    "build/gdec4/src/rtl/gdec_lane_adapt.sv",
    "build/gdec4/src/rtl/gdec_lane_bounds.sv",
    "build/gdec4/src/rtl/gdec_lane_check.sv",
    "build/gdec4/src/rtl/gdec_lane_chunks.sv",
    "build/gdec4/src/rtl/gdec_lane_issue.sv",
    "build/gdec4/src/rtl/gdec_lane_raw.sv",
    "build/gdec4/src/rtl/gdec_lane_renorm.sv",
    "build/gdec4/src/rtl/gdec_lane_select.sv",
    "build/gdec4/src/rtl/gdec_lane_update.sv",
    "build/gdec4/src/rtl/gdec_lane_vertices.sv",
    "build/gdec4/src/rtl/gdec_merge.sv",
    "build/gdec4/src/rtl/gdec_recon.sv",
    "build/gdec4/src/rtl/gdec_regfile.sv",
    "build/gdec4/src/rtl/gdec_reset.sv",
    "build/gdec4/src/rtl/gdec_skid.sv",
    "build/gdec4/src/rtl/gdec4_slice.sv",
    "build/gdec4/src/rtl/gdec_splitter.sv",
    "build/gdec4/src/rtl/gdec_station.sv",
    "build/gdec4/src/rtl/gdec_status_cdc.sv",
    "build/gdec4/src/rtl/gdec_stream_buffer.sv",
    "build/gdec4/src/rtl/gdec_stream_ram.sv",
    "build/gdec4/src/rtl/gdec_sync.sv"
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
      "build/gdec4/src/tb/gdec_tb_ahb.sv",
      "build/gdec4/src/tb/gdec_tb_memory.sv",
      "build/gdec4/src/tb/gdec_tb_vertex.sv",
      "build/gdec4/src/tb/gdec_tb_irq.sv",
      "build/gdec4/src/tb/gdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/gdec4/src/tests/cases/gdec4"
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
  "model": "build/gdec4/src/model/gdec_model.py",
  "macros": [
    "gdec4_slice",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gdec4_func.sdc"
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
