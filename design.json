{
  "top": "bfn_engine",
  "files": [
    "rtl/bfn_sync.v",
    "rtl/bfn_reset_sync.v",
    "rtl/bfn_clock_gate.v",
    "rtl/bfn_sram_64x256.v",
    "rtl/bfn_sram_256x128.v",
    "rtl/bfn_sram_256x64.v",
    "rtl/bfn_tile.v",
    "rtl/bfn_beam_in.v",
    "rtl/bfn_corner_in.v",
    "rtl/bfn_weight_store.v",
    "rtl/bfn_spine.v",
    "rtl/bfn_sequencer.v",
    "rtl/bfn_scale.v",
    "rtl/bfn_channel_regs.v",
    "rtl/bfn_corner_out.v",
    "rtl/bfn_feed_port.v",
    "rtl/bfn_feed_out.v",
    "rtl/bfn_core_regs.v",
    "rtl/bfn_cdc_reset.v",
    "rtl/bfn_cdc_regbus.v",
    "rtl/bfn_ahb_slave.v",
    "rtl/bfn_engine.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fabric_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "bfn_engine_tb",
    "files": ["tb/bfn_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=ones +phase_ns=1.11",
      "+test=swap +seed=3",
      "+test=hold +seed=4 +phase_ns=0.83",
      "+test=gaps +seed=5",
      "+test=stall +seed=6 +phase_ns=1.62",
      "+test=framing +seed=7",
      "+test=regs +seed=8 +phase_ns=0.05",
      "+test=core_reset +seed=9",
      "+test=fabric_reset +seed=10 +phase_ns=1.47",
      "+test=reset_entry +seed=11 +phase_ns=0.71",
      "+test=mixed +seed=12 +phase_ns=1.29 +fabric_ns=1.987"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bfn_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram_256x64", "bfn_tile"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
