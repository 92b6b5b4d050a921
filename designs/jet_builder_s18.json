{
  "top": "jet_builder",
  "files": ["build/s18/src/rtl/jet_pkg.sv", "build/s18/src/rtl/common/*.sv", "build/s18/src/rtl/tile/*.sv", "build/s18/src/rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "jet_builder_tb",
    "files": ["build/s18/src/tb/models/fakeregfile_128x64.sv", "build/s18/src/tb/jet_model_pkg.sv",
              "build/s18/src/tb/jet_builder_tb_pkg.sv", "build/s18/src/tb/jet_builder_tb.sv"],
    "inc": ["build/s18/src/tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=pairs +seed=2",
      "+test=limits +seed=3",
      "+test=back_to_back +seed=4",
      "+test=last_close +seed=5",
      "+test=early_end +seed=6",
      "+test=config +seed=7",
      "+test=handshake +seed=8",
      "+test=resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=protocol +seed=10",
      "+test=random +seed=11",
      "+test=numbers +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/s18/src/tb/jet_model_pkg.sv",
  "macros": ["jet_tile", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config_s18.mk", "sdc": ["constraints/jet_builder.sdc"]},
  "goal": {"figure": "bench_latency_max_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
