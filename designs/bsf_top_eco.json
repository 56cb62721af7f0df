{
  "top": "bsf_top",
  "files": [
    "build/bsf_top_eco/rtl/bsf_sync.v",
    "build/bsf_top_eco/rtl/bsf_clock_gate.v",
    "build/bsf_top_eco/rtl/bsf_clock_mux.v",
    "build/bsf_top_eco/rtl/bsf_sram_256x64.v",
    "build/bsf_top_eco/rtl/bsf_regfile_128x64.v",
    "build/bsf_top_eco/rtl/bsf_dose_path.v",
    "build/bsf_top_eco/rtl/bsf_dead_beam.v",
    "build/bsf_top_eco/rtl/bsf_corner_turn.v",
    "build/bsf_top_eco/rtl/bsf_bitplane.v",
    "build/bsf_top_eco/rtl/bsf_tx_fifo.v",
    "build/bsf_top_eco/rtl/bsf_tx_link.v",
    "build/bsf_top_eco/rtl/bsf_lane.v",
    "build/bsf_top_eco/rtl/bsf_clock_reset.v",
    "build/bsf_top_eco/rtl/bsf_ingress.v",
    "build/bsf_top_eco/rtl/bsf_tile_buffer.v",
    "build/bsf_top_eco/rtl/bsf_cal_store.v",
    "build/bsf_top_eco/rtl/bsf_axi_slave.v",
    "build/bsf_top_eco/rtl/bsf_regs.v",
    "build/bsf_top_eco/rtl/bsf_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_tx0", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "clk_tx1", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "clk_tx2", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "clk_tx3", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "clk_tx4", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "clk_tx5", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "clk_tx6", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "clk_tx7", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "clk_scan", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_clk_n", "active": "low", "sync": false},
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_tx0_n", "active": "low", "sync": false},
    {"port": "rst_tx1_n", "active": "low", "sync": false},
    {"port": "rst_tx2_n", "active": "low", "sync": false},
    {"port": "rst_tx3_n", "active": "low", "sync": false},
    {"port": "rst_tx4_n", "active": "low", "sync": false},
    {"port": "rst_tx5_n", "active": "low", "sync": false},
    {"port": "rst_tx6_n", "active": "low", "sync": false},
    {"port": "rst_tx7_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bsf_tb",
    "files": ["models/fakeram_256x64.v", "models/fakeregfile_128x64.v", "build/bsf_top_eco/tb/bsf_phy_model.sv", "build/bsf_top_eco/tb/bsf_tb.sv"],
    "inc": ["build/bsf_top_eco/tb"],
    "data": ["tests/cases"],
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
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "bsf_lane"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
