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
sources.VDD = [["M9", 19.18, 32.5], ["M9", 19.18, 82.5], ["M9", 19.18, 132.5], ["M9", 69.18, 32.5], ["M9", 69.18, 82.5], ["M9", 69.18, 132.5], ["M9", 119.18, 32.5], ["M9", 119.18, 82.5], ["M9", 119.18, 132.5], ["M9", 169.18, 32.5], ["M9", 169.18, 82.5], ["M9", 169.18, 132.5], ["M9", 219.18, 32.5], ["M9", 219.18, 82.5], ["M9", 219.18, 132.5], ["M9", 269.18, 32.5], ["M9", 269.18, 82.5], ["M9", 269.18, 132.5], ["M9", 319.18, 32.5], ["M9", 319.18, 82.5], ["M9", 319.18, 132.5]]
sources.VSS = [["M9", 16.58, 32.5], ["M9", 16.58, 82.5], ["M9", 16.58, 132.5], ["M9", 66.58, 32.5], ["M9", 66.58, 82.5], ["M9", 66.58, 132.5], ["M9", 116.58, 32.5], ["M9", 116.58, 82.5], ["M9", 116.58, 132.5], ["M9", 166.58, 32.5], ["M9", 166.58, 82.5], ["M9", 166.58, 132.5], ["M9", 216.58, 32.5], ["M9", 216.58, 82.5], ["M9", 216.58, 132.5], ["M9", 266.58, 32.5], ["M9", 266.58, 82.5], ["M9", 266.58, 132.5], ["M9", 316.58, 32.5], ["M9", 316.58, 82.5], ["M9", 316.58, 132.5]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first placement"

# Word fields that the formats leave empty
[[allow]]
what = "constant_output"
names = ["jet_tdata[44]", "jet_tdata[45]", "jet_tdata[46]", "jet_tdata[47]", "jet_tdata[48]", "jet_tdata[49]", "jet_tdata[50]", "jet_tdata[51]", "jet_tdata[52]", "jet_tdata[53]", "jet_tdata[54]", "jet_tdata[55]", "jet_tdata[56]", "jet_tdata[57]", "jet_tdata[58]", "jet_tdata[59]", "jet_tdata[60]", "jet_tdata[61]", "jet_tdata[62]", "jet_tdata[63]"]
reason = "a jet word has 44 bits, and the jet lane carries bits 63 to 44 as zero"

[[allow]]
what = "unread_input"
names = ["lane_tdata[47]", "lane_tdata[48]", "lane_tdata[49]", "lane_tdata[50]", "lane_tdata[51]", "lane_tdata[52]", "lane_tdata[53]", "lane_tdata[54]", "lane_tdata[55]", "lane_tdata[56]", "lane_tdata[57]", "lane_tdata[58]", "lane_tdata[59]", "lane_tdata[60]", "lane_tdata[61]", "lane_tdata[62]", "lane_tdata[111]", "lane_tdata[112]", "lane_tdata[113]", "lane_tdata[114]", "lane_tdata[115]", "lane_tdata[116]", "lane_tdata[117]", "lane_tdata[118]", "lane_tdata[119]", "lane_tdata[120]", "lane_tdata[121]", "lane_tdata[122]", "lane_tdata[123]", "lane_tdata[124]", "lane_tdata[125]", "lane_tdata[126]", "lane_tdata[175]", "lane_tdata[176]", "lane_tdata[177]", "lane_tdata[178]", "lane_tdata[179]", "lane_tdata[180]", "lane_tdata[181]", "lane_tdata[182]", "lane_tdata[183]", "lane_tdata[184]", "lane_tdata[185]", "lane_tdata[186]", "lane_tdata[187]", "lane_tdata[188]", "lane_tdata[189]", "lane_tdata[190]", "lane_tdata[239]", "lane_tdata[240]", "lane_tdata[241]", "lane_tdata[242]", "lane_tdata[243]", "lane_tdata[244]", "lane_tdata[245]", "lane_tdata[246]", "lane_tdata[247]", "lane_tdata[248]", "lane_tdata[249]", "lane_tdata[250]", "lane_tdata[251]", "lane_tdata[252]", "lane_tdata[253]", "lane_tdata[254]"]
reason = "bits 62 to 47 of a candidate word are reserved and ignored"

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
