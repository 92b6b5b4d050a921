include = "signoff/jet_builder.limits.toml"
design = "designs/jet_builder.json"
patience = 3

[files]
synth = "build/top/synth/jet_builder.synth.v"
def = "build/top/jet_builder_6_final.def"
gds = "build/top/orfs/results/asap7/jet_builder/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jet_builder.sdc"]
vars = { JET_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/jet_builder.sdc"]
vars = { JET_MODE = "shift" }

# Ports without a budget of the specification's: scan and the resets
[[timing.port]]
name = "*"
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "jet_tile"
lef = "build/tile/views/jet_tile.lef"
gds = "build/tile/orfs/results/asap7/jet_tile/base/6_final.gds"
lib = { slow = "build/tile/views/jet_tile_SS.lib", typical = "build/tile/views/jet_tile_TT.lib", fast = "build/tile/views/jet_tile_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Feed points at the chip's bumps: one a rail every 50 um, on the M9 straps
[power]
sources.VDD = [["M9", 16.58, 32.5], ["M9", 16.58, 82.5], ["M9", 16.58, 132.5], ["M9", 66.58, 32.5], ["M9", 66.58, 82.5], ["M9", 66.58, 132.5], ["M9", 116.58, 32.5], ["M9", 116.58, 82.5], ["M9", 116.58, 132.5], ["M9", 166.58, 32.5], ["M9", 166.58, 82.5], ["M9", 166.58, 132.5], ["M9", 216.58, 32.5], ["M9", 216.58, 82.5], ["M9", 216.58, 132.5], ["M9", 266.58, 32.5], ["M9", 266.58, 82.5], ["M9", 266.58, 132.5], ["M9", 316.58, 32.5], ["M9", 316.58, 82.5], ["M9", 316.58, 132.5]]
sources.VSS = [["M9", 19.18, 32.5], ["M9", 19.18, 82.5], ["M9", 19.18, 132.5], ["M9", 69.18, 32.5], ["M9", 69.18, 82.5], ["M9", 69.18, 132.5], ["M9", 119.18, 32.5], ["M9", 119.18, 82.5], ["M9", 119.18, 132.5], ["M9", 169.18, 32.5], ["M9", 169.18, 82.5], ["M9", 169.18, 132.5], ["M9", 219.18, 32.5], ["M9", 219.18, 82.5], ["M9", 219.18, 132.5], ["M9", 269.18, 32.5], ["M9", 269.18, 82.5], ["M9", 269.18, 132.5], ["M9", 319.18, 32.5], ["M9", 319.18, 82.5], ["M9", 319.18, 132.5]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets are asynchronous at the pin; each domain that uses one takes it through its own two-flop synchroniser, and the core also sees the raw ring reset through one"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_handshake_ring.req", "u_config.u_handshake_core.ack"]
reason = "four-phase request and acknowledge of the configuration take"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_ring.u_node.reg_g[*].committed_q"]
reason = "the feeder's pending set loads the committed set only in the take cycle, which follows from the synchronised request, and the committed set holds still until the handshake completes"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_status.snapshot"]
reason = "the ring side loads the status snapshot only once the synchronised acknowledge is high, and the snapshot holds still until the acknowledge falls"
