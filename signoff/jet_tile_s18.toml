# Release 2.0 tile: the 18-slot derivative at 943 ps, built in build/s18 from its own sources
include = "signoff/jet_tile_s18.limits.toml"
design = "designs/jet_tile_s18.json"

[files]
synth = "build/s18/tile/synth/jet_tile.synth.v"
def = "build/s18/tile/jet_tile_6_final.def"
gds = "build/s18/tile/orfs/results/asap7/jet_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jet_tile.sdc"]
vars = { JET_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/jet_tile.sdc"]
vars = { JET_MODE = "shift" }

[[timing.port]]
name = "*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first placement"

[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "tile_id is tied at the top to the tile's number"

[[crossing]]
scheme = "other"
from = ["u_ring_node.reg_g[*].committed_q"]
to = ["pending"]
reason = "the pending set loads the committed set only on cfg_take, which the top raises after synchronising the commit's request, and the set then stays unchanged until the handshake completes"
