# Top timing after the clock tree

# Balance the taps of the trunk
source [file join [file dirname [info script]] clock_balance.tcl]

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup with scan held off, as in the functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0
unset_case_analysis [get_ports {scan_en test_mode}]

# Repair hold with scan free, so that shift paths are mended as well
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Mend the slew and load that the hold buffers left on long wires
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Show the result in the functional mode
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 1
