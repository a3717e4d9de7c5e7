{
  "top": "garmisch_frm",
  "files": [
    "build/eco/src/rtl/frm_pkg.sv",
    "build/eco/src/rtl/frm_sync.sv",
    "build/eco/src/rtl/frm_reset_sync.sv",
    "build/eco/src/rtl/frm_cdc_handshake.sv",
    "build/eco/src/rtl/frm_clock_gate.sv",
    "build/eco/src/rtl/frm_sram_256x64.sv",
    "build/eco/src/rtl/frm_regfile_128x64.sv",
    "build/eco/src/rtl/frm_pass_through.sv",
    "build/eco/src/rtl/frm_oh_table.sv",
    "build/eco/src/rtl/frm_apb_regs.sv",
    "build/eco/src/rtl/frm_ingress.sv",
    "build/eco/src/rtl/frm_frame_counter.sv",
    "build/eco/src/rtl/frm_oh_insert.sv",
    "build/eco/src/rtl/frm_bip8.sv",
    "build/eco/src/rtl/frm_scrambler.sv",
    "build/eco/src/rtl/frm_lane_dist.sv",
    "build/eco/src/rtl/frm_lane_buffer.sv",
    "build/eco/src/rtl/frm_lane_map.sv",
    "build/eco/src/rtl/garmisch_frm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_tx", "period_ns": 1.215, "target_ns": 1.215},
    {"port": "clk_pt", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_apb", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_tx_n", "active": "low", "sync": false},
    {"port": "rst_apb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "garmisch_frm_tb",
    "files": ["build/eco/src/tb/garmisch_frm_tb.sv"],
    "inc": [],
    "data": ["tb/vectors/*"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=reset_core",
      "+test=reset_tx",
      "+test=reset_apb",
      "+test=reset_edges",
      "+test=reset_access",
      "+test=lane_swap",
      "+test=table",
      "+test=sof_errors",
      "+test=multiframe",
      "+test=underflow"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/frm_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/garmisch_frm_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
