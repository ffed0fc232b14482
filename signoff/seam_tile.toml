# Seam tile partition sign-off

include = "signoff/seam_tile.limits.toml"
design = "designs/seam_tile.json"

[files]
synth = "build/seam_tile/synth/seam_tile.v"
def = "build/seam_tile/final/seam_tile.def"
gds = "build/seam_tile/final/seam_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/seam_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seam_tile_shift.sdc"]

# Memories: the kit's views with the project's models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Partition bench of the link transmit ports, which the top cannot see
[[extra_bench]]
top = "seam_tile_link_tb"
files = ["tests/seam_tile_link_tb.sv"]
plusargs = ["+seam_open=3 +hold_percent=5 +seed=1", "+seam_open=0"]

# Port budgets: 400 ps inside the tile, the rest of the cycle to the top's wire and register
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.57]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Scan is swapped in after the floorplan and stitched after the first placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low, and the layout swaps in scan flops and stitches eight chains by location"

# Register bus bits that no tile register holds
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register bus carries 32-bit words, and every tile register is 16 bits wide or less"
