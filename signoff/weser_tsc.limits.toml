# Weser-TSC top limits

kind = "block"
kit = "asap7"

# Ceiling: twice the top's own planned 14,000 cells
cells = 28000

# Top share of the 3% static drop budget
[limits]
ir_drop_pct = 2.0

# Top routing layers M1 to M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Register clock, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_rdata*", "reg_ack"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Tile inputs from the deserializers and outputs to the serializer
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Two pixels a cycle, 512 cycles a row
[[goal]]
figure = "bench_row_cycles"
min = 512
max = 512

# Bounding box of the L: five partitions in the north row with channels of at
# most 12 um, at 3:2
[[goal]]
figure = "die_area_um2"
min = 310000
max = 337000
