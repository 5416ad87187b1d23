{
  "top": "rast_top",
  "files": [
    "rtl/rast_sync.sv",
    "rtl/rast_reset_sync.sv",
    "rtl/rast_clock_gate.sv",
    "rtl/rast_sram_2p.sv",
    "rtl/rast_bank.sv",
    "rtl/rast_part_sort.sv",
    "rtl/rast_part_frame.sv",
    "rtl/rast_part.sv",
    "rtl/rast_sample_fifo.sv",
    "rtl/rast_slope_divider.sv",
    "rtl/rast_segment_setup.sv",
    "rtl/rast_lane_dispatch.sv",
    "rtl/rast_lane.sv",
    "rtl/rast_update_xbar.sv",
    "rtl/rast_spine_stage.sv",
    "rtl/rast_frame_ctrl.sv",
    "rtl/rast_ctrl_port.sv",
    "rtl/rast_regs.sv",
    "rtl/rast_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ctrl_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rast_tb",
    "files": [
      "tb/rast_tb_model.sv",
      "tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=partial_load",
      "+test=idle",
      "+test=random_trace",
      "+test=frame_latency",
      "+test=hazards",
      "+test=core_reset",
      "+test=core_reset_read",
      "+test=ctrl_reset",
      "+test=registers",
      "+test=backpressure",
      "+test=golden"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rast_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "rast_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rast_top/config.mk",
    "sdc": [
      "constraints/rast_top_func.sdc",
      "constraints/rast_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of Signatures in Transactional Memory Systems"
    ]
  }
}
