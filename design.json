{
  "top": "laholm_tess",
  "files": [
    "rtl/tess_ahb_slave.sv",
    "rtl/tess_clock_gate.sv",
    "rtl/tess_event_counter.sv",
    "rtl/tess_factor_clamp.sv",
    "rtl/tess_factor_decode.sv",
    "rtl/tess_factor_unit.sv",
    "rtl/tess_index_ring.sv",
    "rtl/tess_lane_scale.sv",
    "rtl/tess_param_lane.sv",
    "rtl/tess_patch_intake.sv",
    "rtl/tess_ram_128x64.sv",
    "rtl/tess_ram_32x46.sv",
    "rtl/tess_rcp_rom.sv",
    "rtl/tess_read_bank_data.sv",
    "rtl/tess_read_port.sv",
    "rtl/tess_read_request.sv",
    "rtl/tess_read_xbar.sv",
    "rtl/tess_read_xbar_column.sv",
    "rtl/tess_reg_bridge.sv",
    "rtl/tess_registers.sv",
    "rtl/tess_reset_fanout.sv",
    "rtl/tess_reset_sync.sv",
    "rtl/tess_ring_ctrl.sv",
    "rtl/tess_segmented_scan.sv",
    "rtl/tess_span_multiplier.sv",
    "rtl/tess_sync.sv",
    "rtl/tess_tag_fifo.sv",
    "rtl/tess_topology.sv",
    "rtl/tess_vertex_ring.sv",
    "rtl/tess_write_xbar.sv",
    "rtl/laholm_tess.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "laholm_tess_tb",
    "files": [
      "sim/fakeregfile_128x64.v",
      "sim/fakeregfile_32x46.v",
      "tb/laholm_tess_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=banks",
      "+test=factors",
      "+test=index_backpressure",
      "+test=short_lines",
      "+test=watermark",
      "+test=bridge_resets",
      "+test=core_reset",
      "+test=conflicts",
      "+test=registers",
      "+test=tags",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/laholm_tess_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/laholm_tess_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vertices_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
