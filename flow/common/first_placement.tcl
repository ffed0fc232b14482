# First placement, spares and scan chains

# Place once without timing, so that spares and chains can go by location
global_placement -density $::env(PLACE_DENSITY)

source $::env(PROJECT_ROOT)/flow/common/spare_cells.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
