# Weser-TSC top respin A1 sign-off
#
# The A1 top is the routed A0 top with the A1 partition's views and GDS. Its
# design and bench files are the copies that make sources-seam_tile_a1
# patches from eco/.

include = ["signoff/weser_tsc.limits.toml", "signoff/weser_tsc.sources.toml"]
design = "designs/weser_tsc_a1.json"

[files]
synth = "build/weser_tsc/synth/weser_tsc.v"
def = "build/weser_tsc_a1/final/weser_tsc.def"
gds = "build/weser_tsc_a1/final/weser_tsc.gds"

# Metal-only change inside the partitions: the top's own layout stays A0's
[frozen]
start = "build/weser_tsc/final/weser_tsc.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
reason = "A1 changes only the partition's metal, and the top keeps A0's placement, wires and pins"

[[mode]]
name = "func"
sdc = ["constraints/weser_tsc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/weser_tsc_shift.sdc"]

# Supply feed points, renewed from the routed top by make power-sources-weser_tsc
[[rebuilt]]
committed = "signoff/weser_tsc.sources.toml"
built = "build/weser_tsc/sources.toml"

# Hardened partition, placed eight times, judged by its own A1 run
[[macro]]
name = "seam_tile"
lef = "build/seam_tile_a1/views/seam_tile.lef"
gds = "build/seam_tile_a1/final/seam_tile.gds"
lib = { slow = "build/seam_tile_a1/views/seam_tile_slow.lib", typical = "build/seam_tile_a1/views/seam_tile_typical.lib", fast = "build/seam_tile_a1/views/seam_tile_fast.lib" }
report = "build/signoff/seam_tile_a1/report.json"

# Memories inside the partition
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Resets: each enters only its own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, asserted at once and released through two-stage reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the resets are held static during shift"

# Register bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level*"]
to = ["u_register_bridge.u_request_sync.stage_0*"]
reason = "request level of the four-phase handshake into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.acknowledge_level*"]
to = ["u_register_port.u_acknowledge_sync.stage_0*"]
reason = "acknowledge level of the four-phase handshake back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write*", "u_register_port.request_addr*", "u_register_port.request_wdata*"]
reason = "request words held from the request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.response_data*"]
reason = "answer held from the acknowledge until the next request"

# Scan is swapped in and the top's flops are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL chains the partitions from scan_in[i] through tiles 4, 5, 6, 7, 3, 2, 1 and 0 to scan_out[i] and ties scan_out[8] low; the layout swaps in scan flops and inserts the top's own by location between tile 0 and scan_out[i], with the reg_clk flops alone in chain 8"

# Output bytes that every beat carries
[[allow]]
what = "constant_output"
names = ["upper_tkeep[0]", "upper_tkeep[1]", "upper_tkeep[2]", "upper_tkeep[3]", "upper_tkeep[4]", "upper_tkeep[5]", "upper_tkeep[6]", "upper_tkeep[7]", "upper_tkeep[8]", "upper_tkeep[9]", "upper_tkeep[10]", "upper_tkeep[11]", "lower_tkeep[0]", "lower_tkeep[1]", "lower_tkeep[2]", "lower_tkeep[3]", "lower_tkeep[4]", "lower_tkeep[5]", "lower_tkeep[6]", "lower_tkeep[7]", "lower_tkeep[8]", "lower_tkeep[9]", "lower_tkeep[10]", "lower_tkeep[11]"]
reason = "bytes 0 to 11 of every output beat are valid, the gap beat's six gap pixels included, so only tkeep[15:12] can be low (Weser-TSC interface, section Outputs)"
