{
  "top": "clu",
  "files": [
    "rtl/clu_pkg.sv",
    "rtl/clu_sync.sv",
    "rtl/clu_clock_gate.sv",
    "rtl/clu_tower_ram.sv",
    "rtl/clu_psum_ram.sv",
    "rtl/clu_share_unit.sv",
    "rtl/clu_lane.sv",
    "rtl/clu_centroid_table.sv",
    "rtl/clu_reducer.sv",
    "rtl/clu_divider.sv",
    "rtl/clu_loader.sv",
    "rtl/clu_seed_finder.sv",
    "rtl/clu_candidate_lister.sv",
    "rtl/clu_event_record.sv",
    "rtl/clu_output.sv",
    "rtl/clu_control.sv",
    "rtl/clu_apb_regs.sv",
    "rtl/clu_cdc.sv",
    "rtl/clu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "clu_tb",
    "files": ["tb/clu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=quarter +seed=3",
      "+test=border +seed=4",
      "+test=stalls +seed=5",
      "+test=stalls +seed=11",
      "+test=apb +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_apb +seed=8",
      "+test=reset_min +seed=9 +verilator+rand+reset+2",
      "+test=sharpness +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/clu_model.py",
  "macros": ["fakeram7_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_region_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
