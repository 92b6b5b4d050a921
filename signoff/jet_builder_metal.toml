include = "signoff/jet_builder_1g2.limits.toml"
design = "designs/jet_builder_metal.json"
name = "jet_builder_metal"
patience = 3

# Release 1.3's metal-only change on the base's top: the truncation flags' patched copy of the
# sources, synthesised in build/flags at a core period of 833 ps, on the spares of the base's
# final layout as the metal ECO stage wires them
[files]
synth = "build/flags/synth/jet_builder.synth.v"
def = "build/metal/jet_builder_metal.def"
gds = "build/1g2/spare/top/orfs/results/asap7/jet_builder/metal/6_final.gds"

# The base's final top. The change rewires spares alone, so every cell keeps its master and
# place, and its wires lie on M1 to M3 with the vias V1 and V2. Every other mask is held.
[frozen]
start = "build/1g2/spare/top/jet_builder_7_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# Ceilings of the metal-only change, derived from its plan in the specification
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 110

[[mode]]
name = "func"
sdc = ["constraints/jet_builder.sdc"]
vars = { JET_MODE = "func", JET_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/jet_builder.sdc"]
vars = { JET_MODE = "shift", JET_PERIOD = "833" }

# Ports without a budget of the specification's: scan and the resets
[[timing.port]]
name = "*"
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "jet_tile"
lef = "build/1g2/spare/tile/views/jet_tile.lef"
gds = "build/1g2/spare/tile/orfs/results/asap7/jet_tile/base/6_final.gds"
lib = { slow = "build/1g2/spare/tile/views/jet_tile_SS.lib", typical = "build/1g2/spare/tile/views/jet_tile_TT.lib", fast = "build/1g2/spare/tile/views/jet_tile_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Feed points at the chip's bumps. Each rail has a 16 um pad every 50 um along three rows,
# with VDD and VSS pads alternating every 25 um, and a pad feeds each M9 strap of its net
# that it covers at five points along the strap.
[power]
sources.VDD = [
    ["M9", 12.93, 26.10], ["M9", 12.93, 29.30], ["M9", 12.93, 32.50], ["M9", 12.93, 35.70], ["M9", 12.93, 38.90], ["M9", 19.18, 26.10], ["M9", 19.18, 29.30], ["M9", 19.18, 32.50], ["M9", 19.18, 35.70], ["M9", 19.18, 38.90], ["M9", 25.43, 26.10], ["M9", 25.43, 29.30], ["M9", 25.43, 32.50], ["M9", 25.43, 35.70], ["M9", 25.43, 38.90],
    ["M9", 62.93, 26.10], ["M9", 62.93, 29.30], ["M9", 62.93, 32.50], ["M9", 62.93, 35.70], ["M9", 62.93, 38.90], ["M9", 69.18, 26.10], ["M9", 69.18, 29.30], ["M9", 69.18, 32.50], ["M9", 69.18, 35.70], ["M9", 69.18, 38.90], ["M9", 75.43, 26.10], ["M9", 75.43, 29.30], ["M9", 75.43, 32.50], ["M9", 75.43, 35.70], ["M9", 75.43, 38.90],
    ["M9", 112.93, 26.10], ["M9", 112.93, 29.30], ["M9", 112.93, 32.50], ["M9", 112.93, 35.70], ["M9", 112.93, 38.90], ["M9", 119.18, 26.10], ["M9", 119.18, 29.30], ["M9", 119.18, 32.50], ["M9", 119.18, 35.70], ["M9", 119.18, 38.90], ["M9", 125.43, 26.10], ["M9", 125.43, 29.30], ["M9", 125.43, 32.50], ["M9", 125.43, 35.70], ["M9", 125.43, 38.90],
    ["M9", 162.93, 26.10], ["M9", 162.93, 29.30], ["M9", 162.93, 32.50], ["M9", 162.93, 35.70], ["M9", 162.93, 38.90], ["M9", 169.18, 26.10], ["M9", 169.18, 29.30], ["M9", 169.18, 32.50], ["M9", 169.18, 35.70], ["M9", 169.18, 38.90], ["M9", 175.43, 26.10], ["M9", 175.43, 29.30], ["M9", 175.43, 32.50], ["M9", 175.43, 35.70], ["M9", 175.43, 38.90],
    ["M9", 212.93, 26.10], ["M9", 212.93, 29.30], ["M9", 212.93, 32.50], ["M9", 212.93, 35.70], ["M9", 212.93, 38.90], ["M9", 219.18, 26.10], ["M9", 219.18, 29.30], ["M9", 219.18, 32.50], ["M9", 219.18, 35.70], ["M9", 219.18, 38.90], ["M9", 225.43, 26.10], ["M9", 225.43, 29.30], ["M9", 225.43, 32.50], ["M9", 225.43, 35.70], ["M9", 225.43, 38.90],
    ["M9", 262.93, 26.10], ["M9", 262.93, 29.30], ["M9", 262.93, 32.50], ["M9", 262.93, 35.70], ["M9", 262.93, 38.90], ["M9", 269.18, 26.10], ["M9", 269.18, 29.30], ["M9", 269.18, 32.50], ["M9", 269.18, 35.70], ["M9", 269.18, 38.90], ["M9", 275.43, 26.10], ["M9", 275.43, 29.30], ["M9", 275.43, 32.50], ["M9", 275.43, 35.70], ["M9", 275.43, 38.90],
    ["M9", 312.93, 26.10], ["M9", 312.93, 29.30], ["M9", 312.93, 32.50], ["M9", 312.93, 35.70], ["M9", 312.93, 38.90], ["M9", 319.18, 26.10], ["M9", 319.18, 29.30], ["M9", 319.18, 32.50], ["M9", 319.18, 35.70], ["M9", 319.18, 38.90], ["M9", 325.43, 26.10], ["M9", 325.43, 29.30], ["M9", 325.43, 32.50], ["M9", 325.43, 35.70], ["M9", 325.43, 38.90],
    ["M9", 37.93, 76.10], ["M9", 37.93, 79.30], ["M9", 37.93, 82.50], ["M9", 37.93, 85.70], ["M9", 37.93, 88.90], ["M9", 44.18, 76.10], ["M9", 44.18, 79.30], ["M9", 44.18, 82.50], ["M9", 44.18, 85.70], ["M9", 44.18, 88.90], ["M9", 50.43, 76.10], ["M9", 50.43, 79.30], ["M9", 50.43, 82.50], ["M9", 50.43, 85.70], ["M9", 50.43, 88.90],
    ["M9", 87.93, 76.10], ["M9", 87.93, 79.30], ["M9", 87.93, 82.50], ["M9", 87.93, 85.70], ["M9", 87.93, 88.90], ["M9", 94.18, 76.10], ["M9", 94.18, 79.30], ["M9", 94.18, 82.50], ["M9", 94.18, 85.70], ["M9", 94.18, 88.90], ["M9", 100.43, 76.10], ["M9", 100.43, 79.30], ["M9", 100.43, 82.50], ["M9", 100.43, 85.70], ["M9", 100.43, 88.90],
    ["M9", 137.93, 76.10], ["M9", 137.93, 79.30], ["M9", 137.93, 82.50], ["M9", 137.93, 85.70], ["M9", 137.93, 88.90], ["M9", 144.18, 76.10], ["M9", 144.18, 79.30], ["M9", 144.18, 82.50], ["M9", 144.18, 85.70], ["M9", 144.18, 88.90], ["M9", 150.43, 76.10], ["M9", 150.43, 79.30], ["M9", 150.43, 82.50], ["M9", 150.43, 85.70], ["M9", 150.43, 88.90],
    ["M9", 187.93, 76.10], ["M9", 187.93, 79.30], ["M9", 187.93, 82.50], ["M9", 187.93, 85.70], ["M9", 187.93, 88.90], ["M9", 194.18, 76.10], ["M9", 194.18, 79.30], ["M9", 194.18, 82.50], ["M9", 194.18, 85.70], ["M9", 194.18, 88.90], ["M9", 200.43, 76.10], ["M9", 200.43, 79.30], ["M9", 200.43, 82.50], ["M9", 200.43, 85.70], ["M9", 200.43, 88.90],
    ["M9", 237.93, 76.10], ["M9", 237.93, 79.30], ["M9", 237.93, 82.50], ["M9", 237.93, 85.70], ["M9", 237.93, 88.90], ["M9", 244.18, 76.10], ["M9", 244.18, 79.30], ["M9", 244.18, 82.50], ["M9", 244.18, 85.70], ["M9", 244.18, 88.90], ["M9", 250.43, 76.10], ["M9", 250.43, 79.30], ["M9", 250.43, 82.50], ["M9", 250.43, 85.70], ["M9", 250.43, 88.90],
    ["M9", 287.93, 76.10], ["M9", 287.93, 79.30], ["M9", 287.93, 82.50], ["M9", 287.93, 85.70], ["M9", 287.93, 88.90], ["M9", 294.18, 76.10], ["M9", 294.18, 79.30], ["M9", 294.18, 82.50], ["M9", 294.18, 85.70], ["M9", 294.18, 88.90], ["M9", 300.43, 76.10], ["M9", 300.43, 79.30], ["M9", 300.43, 82.50], ["M9", 300.43, 85.70], ["M9", 300.43, 88.90],
    ["M9", 12.93, 126.10], ["M9", 12.93, 129.30], ["M9", 12.93, 132.50], ["M9", 12.93, 135.70], ["M9", 12.93, 138.90], ["M9", 19.18, 126.10], ["M9", 19.18, 129.30], ["M9", 19.18, 132.50], ["M9", 19.18, 135.70], ["M9", 19.18, 138.90], ["M9", 25.43, 126.10], ["M9", 25.43, 129.30], ["M9", 25.43, 132.50], ["M9", 25.43, 135.70], ["M9", 25.43, 138.90],
    ["M9", 62.93, 126.10], ["M9", 62.93, 129.30], ["M9", 62.93, 132.50], ["M9", 62.93, 135.70], ["M9", 62.93, 138.90], ["M9", 69.18, 126.10], ["M9", 69.18, 129.30], ["M9", 69.18, 132.50], ["M9", 69.18, 135.70], ["M9", 69.18, 138.90], ["M9", 75.43, 126.10], ["M9", 75.43, 129.30], ["M9", 75.43, 132.50], ["M9", 75.43, 135.70], ["M9", 75.43, 138.90],
    ["M9", 112.93, 126.10], ["M9", 112.93, 129.30], ["M9", 112.93, 132.50], ["M9", 112.93, 135.70], ["M9", 112.93, 138.90], ["M9", 119.18, 126.10], ["M9", 119.18, 129.30], ["M9", 119.18, 132.50], ["M9", 119.18, 135.70], ["M9", 119.18, 138.90], ["M9", 125.43, 126.10], ["M9", 125.43, 129.30], ["M9", 125.43, 132.50], ["M9", 125.43, 135.70], ["M9", 125.43, 138.90],
    ["M9", 162.93, 126.10], ["M9", 162.93, 129.30], ["M9", 162.93, 132.50], ["M9", 162.93, 135.70], ["M9", 162.93, 138.90], ["M9", 169.18, 126.10], ["M9", 169.18, 129.30], ["M9", 169.18, 132.50], ["M9", 169.18, 135.70], ["M9", 169.18, 138.90], ["M9", 175.43, 126.10], ["M9", 175.43, 129.30], ["M9", 175.43, 132.50], ["M9", 175.43, 135.70], ["M9", 175.43, 138.90],
    ["M9", 212.93, 126.10], ["M9", 212.93, 129.30], ["M9", 212.93, 132.50], ["M9", 212.93, 135.70], ["M9", 212.93, 138.90], ["M9", 219.18, 126.10], ["M9", 219.18, 129.30], ["M9", 219.18, 132.50], ["M9", 219.18, 135.70], ["M9", 219.18, 138.90], ["M9", 225.43, 126.10], ["M9", 225.43, 129.30], ["M9", 225.43, 132.50], ["M9", 225.43, 135.70], ["M9", 225.43, 138.90],
    ["M9", 262.93, 126.10], ["M9", 262.93, 129.30], ["M9", 262.93, 132.50], ["M9", 262.93, 135.70], ["M9", 262.93, 138.90], ["M9", 269.18, 126.10], ["M9", 269.18, 129.30], ["M9", 269.18, 132.50], ["M9", 269.18, 135.70], ["M9", 269.18, 138.90], ["M9", 275.43, 126.10], ["M9", 275.43, 129.30], ["M9", 275.43, 132.50], ["M9", 275.43, 135.70], ["M9", 275.43, 138.90],
    ["M9", 312.93, 126.10], ["M9", 312.93, 129.30], ["M9", 312.93, 132.50], ["M9", 312.93, 135.70], ["M9", 312.93, 138.90], ["M9", 319.18, 126.10], ["M9", 319.18, 129.30], ["M9", 319.18, 132.50], ["M9", 319.18, 135.70], ["M9", 319.18, 138.90], ["M9", 325.43, 126.10], ["M9", 325.43, 129.30], ["M9", 325.43, 132.50], ["M9", 325.43, 135.70], ["M9", 325.43, 138.90],
]
sources.VSS = [
    ["M9", 35.33, 26.10], ["M9", 35.33, 29.30], ["M9", 35.33, 32.50], ["M9", 35.33, 35.70], ["M9", 35.33, 38.90], ["M9", 41.58, 26.10], ["M9", 41.58, 29.30], ["M9", 41.58, 32.50], ["M9", 41.58, 35.70], ["M9", 41.58, 38.90], ["M9", 47.83, 26.10], ["M9", 47.83, 29.30], ["M9", 47.83, 32.50], ["M9", 47.83, 35.70], ["M9", 47.83, 38.90],
    ["M9", 85.33, 26.10], ["M9", 85.33, 29.30], ["M9", 85.33, 32.50], ["M9", 85.33, 35.70], ["M9", 85.33, 38.90], ["M9", 91.58, 26.10], ["M9", 91.58, 29.30], ["M9", 91.58, 32.50], ["M9", 91.58, 35.70], ["M9", 91.58, 38.90], ["M9", 97.83, 26.10], ["M9", 97.83, 29.30], ["M9", 97.83, 32.50], ["M9", 97.83, 35.70], ["M9", 97.83, 38.90],
    ["M9", 135.33, 26.10], ["M9", 135.33, 29.30], ["M9", 135.33, 32.50], ["M9", 135.33, 35.70], ["M9", 135.33, 38.90], ["M9", 141.58, 26.10], ["M9", 141.58, 29.30], ["M9", 141.58, 32.50], ["M9", 141.58, 35.70], ["M9", 141.58, 38.90], ["M9", 147.83, 26.10], ["M9", 147.83, 29.30], ["M9", 147.83, 32.50], ["M9", 147.83, 35.70], ["M9", 147.83, 38.90],
    ["M9", 185.33, 26.10], ["M9", 185.33, 29.30], ["M9", 185.33, 32.50], ["M9", 185.33, 35.70], ["M9", 185.33, 38.90], ["M9", 191.58, 26.10], ["M9", 191.58, 29.30], ["M9", 191.58, 32.50], ["M9", 191.58, 35.70], ["M9", 191.58, 38.90], ["M9", 197.83, 26.10], ["M9", 197.83, 29.30], ["M9", 197.83, 32.50], ["M9", 197.83, 35.70], ["M9", 197.83, 38.90],
    ["M9", 235.33, 26.10], ["M9", 235.33, 29.30], ["M9", 235.33, 32.50], ["M9", 235.33, 35.70], ["M9", 235.33, 38.90], ["M9", 241.58, 26.10], ["M9", 241.58, 29.30], ["M9", 241.58, 32.50], ["M9", 241.58, 35.70], ["M9", 241.58, 38.90], ["M9", 247.83, 26.10], ["M9", 247.83, 29.30], ["M9", 247.83, 32.50], ["M9", 247.83, 35.70], ["M9", 247.83, 38.90],
    ["M9", 285.33, 26.10], ["M9", 285.33, 29.30], ["M9", 285.33, 32.50], ["M9", 285.33, 35.70], ["M9", 285.33, 38.90], ["M9", 291.58, 26.10], ["M9", 291.58, 29.30], ["M9", 291.58, 32.50], ["M9", 291.58, 35.70], ["M9", 291.58, 38.90], ["M9", 297.83, 26.10], ["M9", 297.83, 29.30], ["M9", 297.83, 32.50], ["M9", 297.83, 35.70], ["M9", 297.83, 38.90],
    ["M9", 10.33, 76.10], ["M9", 10.33, 79.30], ["M9", 10.33, 82.50], ["M9", 10.33, 85.70], ["M9", 10.33, 88.90], ["M9", 16.58, 76.10], ["M9", 16.58, 79.30], ["M9", 16.58, 82.50], ["M9", 16.58, 85.70], ["M9", 16.58, 88.90], ["M9", 22.83, 76.10], ["M9", 22.83, 79.30], ["M9", 22.83, 82.50], ["M9", 22.83, 85.70], ["M9", 22.83, 88.90],
    ["M9", 60.33, 76.10], ["M9", 60.33, 79.30], ["M9", 60.33, 82.50], ["M9", 60.33, 85.70], ["M9", 60.33, 88.90], ["M9", 66.58, 76.10], ["M9", 66.58, 79.30], ["M9", 66.58, 82.50], ["M9", 66.58, 85.70], ["M9", 66.58, 88.90], ["M9", 72.83, 76.10], ["M9", 72.83, 79.30], ["M9", 72.83, 82.50], ["M9", 72.83, 85.70], ["M9", 72.83, 88.90],
    ["M9", 110.33, 76.10], ["M9", 110.33, 79.30], ["M9", 110.33, 82.50], ["M9", 110.33, 85.70], ["M9", 110.33, 88.90], ["M9", 116.58, 76.10], ["M9", 116.58, 79.30], ["M9", 116.58, 82.50], ["M9", 116.58, 85.70], ["M9", 116.58, 88.90], ["M9", 122.83, 76.10], ["M9", 122.83, 79.30], ["M9", 122.83, 82.50], ["M9", 122.83, 85.70], ["M9", 122.83, 88.90],
    ["M9", 160.33, 76.10], ["M9", 160.33, 79.30], ["M9", 160.33, 82.50], ["M9", 160.33, 85.70], ["M9", 160.33, 88.90], ["M9", 166.58, 76.10], ["M9", 166.58, 79.30], ["M9", 166.58, 82.50], ["M9", 166.58, 85.70], ["M9", 166.58, 88.90], ["M9", 172.83, 76.10], ["M9", 172.83, 79.30], ["M9", 172.83, 82.50], ["M9", 172.83, 85.70], ["M9", 172.83, 88.90],
    ["M9", 210.33, 76.10], ["M9", 210.33, 79.30], ["M9", 210.33, 82.50], ["M9", 210.33, 85.70], ["M9", 210.33, 88.90], ["M9", 216.58, 76.10], ["M9", 216.58, 79.30], ["M9", 216.58, 82.50], ["M9", 216.58, 85.70], ["M9", 216.58, 88.90], ["M9", 222.83, 76.10], ["M9", 222.83, 79.30], ["M9", 222.83, 82.50], ["M9", 222.83, 85.70], ["M9", 222.83, 88.90],
    ["M9", 260.33, 76.10], ["M9", 260.33, 79.30], ["M9", 260.33, 82.50], ["M9", 260.33, 85.70], ["M9", 260.33, 88.90], ["M9", 266.58, 76.10], ["M9", 266.58, 79.30], ["M9", 266.58, 82.50], ["M9", 266.58, 85.70], ["M9", 266.58, 88.90], ["M9", 272.83, 76.10], ["M9", 272.83, 79.30], ["M9", 272.83, 82.50], ["M9", 272.83, 85.70], ["M9", 272.83, 88.90],
    ["M9", 310.33, 76.10], ["M9", 310.33, 79.30], ["M9", 310.33, 82.50], ["M9", 310.33, 85.70], ["M9", 310.33, 88.90], ["M9", 316.58, 76.10], ["M9", 316.58, 79.30], ["M9", 316.58, 82.50], ["M9", 316.58, 85.70], ["M9", 316.58, 88.90], ["M9", 322.83, 76.10], ["M9", 322.83, 79.30], ["M9", 322.83, 82.50], ["M9", 322.83, 85.70], ["M9", 322.83, 88.90],
    ["M9", 35.33, 126.10], ["M9", 35.33, 129.30], ["M9", 35.33, 132.50], ["M9", 35.33, 135.70], ["M9", 35.33, 138.90], ["M9", 41.58, 126.10], ["M9", 41.58, 129.30], ["M9", 41.58, 132.50], ["M9", 41.58, 135.70], ["M9", 41.58, 138.90], ["M9", 47.83, 126.10], ["M9", 47.83, 129.30], ["M9", 47.83, 132.50], ["M9", 47.83, 135.70], ["M9", 47.83, 138.90],
    ["M9", 85.33, 126.10], ["M9", 85.33, 129.30], ["M9", 85.33, 132.50], ["M9", 85.33, 135.70], ["M9", 85.33, 138.90], ["M9", 91.58, 126.10], ["M9", 91.58, 129.30], ["M9", 91.58, 132.50], ["M9", 91.58, 135.70], ["M9", 91.58, 138.90], ["M9", 97.83, 126.10], ["M9", 97.83, 129.30], ["M9", 97.83, 132.50], ["M9", 97.83, 135.70], ["M9", 97.83, 138.90],
    ["M9", 135.33, 126.10], ["M9", 135.33, 129.30], ["M9", 135.33, 132.50], ["M9", 135.33, 135.70], ["M9", 135.33, 138.90], ["M9", 141.58, 126.10], ["M9", 141.58, 129.30], ["M9", 141.58, 132.50], ["M9", 141.58, 135.70], ["M9", 141.58, 138.90], ["M9", 147.83, 126.10], ["M9", 147.83, 129.30], ["M9", 147.83, 132.50], ["M9", 147.83, 135.70], ["M9", 147.83, 138.90],
    ["M9", 185.33, 126.10], ["M9", 185.33, 129.30], ["M9", 185.33, 132.50], ["M9", 185.33, 135.70], ["M9", 185.33, 138.90], ["M9", 191.58, 126.10], ["M9", 191.58, 129.30], ["M9", 191.58, 132.50], ["M9", 191.58, 135.70], ["M9", 191.58, 138.90], ["M9", 197.83, 126.10], ["M9", 197.83, 129.30], ["M9", 197.83, 132.50], ["M9", 197.83, 135.70], ["M9", 197.83, 138.90],
    ["M9", 235.33, 126.10], ["M9", 235.33, 129.30], ["M9", 235.33, 132.50], ["M9", 235.33, 135.70], ["M9", 235.33, 138.90], ["M9", 241.58, 126.10], ["M9", 241.58, 129.30], ["M9", 241.58, 132.50], ["M9", 241.58, 135.70], ["M9", 241.58, 138.90], ["M9", 247.83, 126.10], ["M9", 247.83, 129.30], ["M9", 247.83, 132.50], ["M9", 247.83, 135.70], ["M9", 247.83, 138.90],
    ["M9", 285.33, 126.10], ["M9", 285.33, 129.30], ["M9", 285.33, 132.50], ["M9", 285.33, 135.70], ["M9", 285.33, 138.90], ["M9", 291.58, 126.10], ["M9", 291.58, 129.30], ["M9", 291.58, 132.50], ["M9", 291.58, 135.70], ["M9", 291.58, 138.90], ["M9", 297.83, 126.10], ["M9", 297.83, 129.30], ["M9", 297.83, 132.50], ["M9", 297.83, 135.70], ["M9", 297.83, 138.90],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first placement"

# Word fields that the formats leave empty
[[allow]]
what = "constant_output"
names = ["jet_tdata[54]", "jet_tdata[55]", "jet_tdata[56]", "jet_tdata[57]", "jet_tdata[58]", "jet_tdata[59]", "jet_tdata[60]", "jet_tdata[61]", "jet_tdata[62]", "jet_tdata[63]"]
reason = "a jet word has 44 bits, the event number 8 and the truncation flags 2, and the jet lane carries bits 63 to 54 as zero"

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
