{
  "top": "jet_tile",
  "files": ["build/s18/src/rtl/jet_pkg.sv", "build/s18/src/rtl/common/*.sv", "build/s18/src/rtl/tile/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "jet_tile_tb",
    "files": ["build/s18/src/tb/jet_model_pkg.sv", "build/s18/src/tb/jet_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=10 +tile=2",
      "+test=random +seed=1 +tile=0",
      "+test=random +seed=2 +tile=5",
      "+test=random +seed=3 +tile=3",
      "+test=ring +seed=4 +tile=6",
      "+test=directed +seed=1 +tile=1",
      "+test=directed +seed=2 +tile=6",
      "+test=config +seed=3 +tile=2",
      "+test=reset_core +seed=5 +tile=4",
      "+test=reset_ring +seed=6 +tile=1",
      "+test=reset_both +seed=7 +tile=7",
      "+test=random_start +seed=8 +tile=3 +verilator+rand+reset+2 +verilator+seed+8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/s18/src/tb/jet_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config_s18.mk", "sdc": ["constraints/jet_tile.sdc"]},
  "goal": {"figure": "bench_merge_iteration_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
