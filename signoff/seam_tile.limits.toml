# Seam tile partition limits

kind = "block"
kit = "asap7"

# Ceiling: twice the partition's planned 26,000 cells
cells = 52000

# Partition share of the 3% static drop budget
[limits]
ir_drop_pct = 1.0

# Partition routing layers M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power for the drop analysis
[power]
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram_256x128 = 8.0
macro_mw.fakeregfile_128x64 = 4.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Two pixels a cycle, 512 cycles a row
[[goal]]
figure = "bench_row_cycles"
min = 512
max = 512

# Outline at 54% utilization: cells, taps and macros over the core, with the
# core margins; the band covers the floorplan's figure from synthesis and the
# final layout's
[[goal]]
figure = "die_area_um2"
min = 18000
max = 19500
