{
  "top": "bsf_lane",
  "files": [
    "rtl/bsf_sync.v",
    "rtl/bsf_dose_path.v",
    "rtl/bsf_dead_beam.v",
    "rtl/bsf_corner_turn.v",
    "rtl/bsf_bitplane.v",
    "rtl/bsf_tx_fifo.v",
    "rtl/bsf_tx_link.v",
    "rtl/bsf_lane.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_tx", "period_ns": 1.6, "target_ns": 1.6}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_link_core_n", "active": "low", "sync": true},
    {"port": "rst_tx_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bsf_tb",
    "files": [
      "build/bsf_top_eco/rtl/bsf_clock_gate.v",
      "build/bsf_top_eco/rtl/bsf_clock_mux.v",
      "build/bsf_top_eco/rtl/bsf_sram_256x64.v",
      "build/bsf_top_eco/rtl/bsf_regfile_128x64.v",
      "build/bsf_top_eco/rtl/bsf_clock_reset.v",
      "build/bsf_top_eco/rtl/bsf_ingress.v",
      "build/bsf_top_eco/rtl/bsf_tile_buffer.v",
      "build/bsf_top_eco/rtl/bsf_cal_store.v",
      "build/bsf_top_eco/rtl/bsf_axi_slave.v",
      "build/bsf_top_eco/rtl/bsf_regs.v",
      "build/bsf_top_eco/rtl/bsf_top.v",
      "models/fakeram_256x64.v",
      "models/fakeregfile_128x64.v",
      "build/bsf_top_eco/tb/bsf_phy_model.sv",
      "build/bsf_top_eco/tb/bsf_tb.sv"
    ],
    "inc": ["build/bsf_top_eco/tb"],
    "data": ["tests/cases"],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=capture",
      "+test=deadbeams",
      "+test=saturate",
      "+test=malformed",
      "+test=onepass",
      "+test=eightpass",
      "+test=starve",
      "+test=linkreset",
      "+test=gates"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bsf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
