{
  "top": "jet_builder",
  "files": ["build/flags/src/rtl/jet_pkg.sv", "build/flags/src/rtl/common/*.sv", "build/flags/src/rtl/tile/*.sv", "build/flags/src/rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "jet_builder_tb",
    "files": ["build/flags/src/tb/models/fakeregfile_64x64.sv", "build/flags/src/tb/models/fakeregfile_128x64.sv", "build/flags/src/tb/jet_model_pkg.sv",
              "build/flags/src/tb/jet_builder_tb_pkg.sv", "build/flags/src/tb/jet_builder_tb.sv"],
    "inc": ["build/flags/src/tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=corners +seed=2",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ring_reset +seed=4",
      "+test=config +seed=5",
      "+test=protocol +seed=6",
      "+test=review +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=handshake_core +seed=10",
      "+test=handshake_ring +seed=11",
      "+test=numbers +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/flags/src/tb/jet_model_pkg.sv",
  "macros": ["jet_tile", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/jet_builder.sdc"]},
  "goal": {"figure": "bench_latency_max_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
