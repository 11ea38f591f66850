{
  "top": "iprx",
  "files": [
    "build/eco1/src/rtl/iprx_sync.sv",
    "build/eco1/src/rtl/iprx_reset_sync.sv",
    "build/eco1/src/rtl/iprx_clock_gate.sv",
    "build/eco1/src/rtl/iprx_clock_mux.sv",
    "build/eco1/src/rtl/iprx_occ.sv",
    "build/eco1/src/rtl/iprx_lane_decode.sv",
    "build/eco1/src/rtl/iprx_phase_loop.sv",
    "build/eco1/src/rtl/iprx_adapt.sv",
    "build/eco1/src/rtl/iprx_lane.sv",
    "build/eco1/src/rtl/iprx_marker_search.sv",
    "build/eco1/src/rtl/iprx_lane_fifo.sv",
    "build/eco1/src/rtl/iprx_deskew.sv",
    "build/eco1/src/rtl/iprx_descrambler.sv",
    "build/eco1/src/rtl/iprx_crc16.sv",
    "build/eco1/src/rtl/iprx_packet_parser.sv",
    "build/eco1/src/rtl/iprx_line_map.sv",
    "build/eco1/src/rtl/iprx_line_writer.sv",
    "build/eco1/src/rtl/iprx_sram.sv",
    "build/eco1/src/rtl/iprx_line_store.sv",
    "build/eco1/src/rtl/iprx_latch_fill.sv",
    "build/eco1/src/rtl/iprx_ring_node.sv",
    "build/eco1/src/rtl/iprx_regfile.sv",
    "build/eco1/src/rtl/iprx_cfg_bridge.sv",
    "build/eco1/src/rtl/iprx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "rxclk", "period_ns": 12.121, "target_ns": 12.121},
    {"port": "lclk", "period_ns": 15.151, "target_ns": 15.151},
    {"port": "cfg_clk", "period_ns": 100.0, "target_ns": 100.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rxclk_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lclk_rst_n", "active": "low", "sync": false},
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "iprx_tb",
    "files": ["build/eco1/src/tb/iprx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": [
      "+test=workload +verilator+error+limit+1000",
      "+test=map +verilator+error+limit+1000",
      "+test=decode +verilator+error+limit+1000",
      "+test=piloop +verilator+error+limit+1000",
      "+test=resets +verilator+error+limit+1000",
      "+test=config +verilator+error+limit+1000",
      "+test=deskew +verilator+error+limit+1000",
      "+test=lclkstop +verilator+error+limit+1000",
      "+test=crc +verilator+error+limit+1000",
      "+test=ring +verilator+error+limit+1000",
      "+test=adapt +verilator+error+limit+1000",
      "+test=capture +verilator+error+limit+1000"
    ]
  },

  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/iprx_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/iprx_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
