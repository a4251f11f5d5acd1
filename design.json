{
  "top": "stc_top",
  "files": [
    "rtl/stc_pkg.sv",
    "rtl/stc_sync.sv",
    "rtl/stc_clock_gate.sv",
    "rtl/stc_ring_node.sv",
    "rtl/stc_bist.sv",
    "rtl/stc_sram_plane.sv",
    "rtl/stc_sram_tag.sv",
    "rtl/stc_pixel_lane.sv",
    "rtl/stc_bank_fifo.sv",
    "rtl/stc_bank_tag.sv",
    "rtl/stc_bank_fwd.sv",
    "rtl/stc_bank_miss.sv",
    "rtl/stc_bank.sv",
    "rtl/stc_sram_utt.sv",
    "rtl/stc_spine_slice.sv",
    "rtl/stc_handshake_slice.sv",
    "rtl/stc_link_reg.sv",
    "rtl/stc_control_reg.sv",
    "rtl/stc_ingress.sv",
    "rtl/stc_xbar.sv",
    "rtl/stc_return.sv",
    "rtl/stc_utt.sv",
    "rtl/stc_axi.sv",
    "rtl/stc_ring_regs.sv",
    "rtl/stc_ctrl.sv",
    "rtl/stc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stc_tb",
    "files": [
      "tb/stc_tb_pkg.sv",
      "tb/stc_l2_model.sv",
      "tb/stc_req_agent.sv",
      "tb/stc_ring_agent.sv",
      "tb/stc_depth_agent.sv",
      "tb/stc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=stream",
      "+test=peak",
      "+test=virus",
      "+test=miss",
      "+test=depth",
      "+test=ring",
      "+test=reset",
      "+test=handshake",
      "+test=fault +fakeram7_128x64_stuck=\"stc_tb.dut.u_bank2.g_plane[5].u_sram.u_macro 127 63 1\" +fakeram_32x46_stuck=\"stc_tb.dut.u_bank0.u_tag.u_sram.u_macro 31 45 1\" +fakeram7_2048x39_stuck=\"stc_tb.dut.u_utt.g_macro[1].u_table.u_macro 2047 12 0\""
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stc_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_32x46",
    "fakeram7_2048x39",
    "stc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/stc_top/func.sdc"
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
