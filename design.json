{
  "top": "mvf_fitter",
  "files": [
    "rtl/mvf_pkg.sv",
    "rtl/mvf_sync.sv",
    "rtl/mvf_reset_sync.sv",
    "rtl/mvf_clock_gate.sv",
    "rtl/mvf_sram_track.sv",
    "rtl/mvf_sram_weight.sv",
    "rtl/mvf_async_fifo.sv",
    "rtl/mvf_config.sv",
    "rtl/mvf_ingest.sv",
    "rtl/mvf_track_store.sv",
    "rtl/mvf_exp.sv",
    "rtl/mvf_divider.sv",
    "rtl/mvf_track_delay.sv",
    "rtl/mvf_lane.sv",
    "rtl/mvf_reciprocal.sv",
    "rtl/mvf_normalizer.sv",
    "rtl/mvf_sequencer.sv",
    "rtl/mvf_weight_store.sv",
    "rtl/mvf_output.sv",
    "rtl/mvf_fitter.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "clk_rx", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_rx_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mvf_tb",
    "files": ["tb/mvf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=config +seed=3",
      "+test=formats +seed=4",
      "+test=overflow +seed=5",
      "+test=cap +seed=6",
      "+test=resets_core +seed=7",
      "+test=resets_rx +seed=8",
      "+test=resets_both +seed=9",
      "+test=config_burst +seed=10",
      "+test=config_steady +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mvf_model.py",
  "macros": ["fakeram7_256x34", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mvf_fitter_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
