# Top repair on the global routes

# Time the wires of the global routes
# repair_design is left out here: on these wires it buffered some 10,800 nets
# that cross the partitions for edge rates that no limit asks for, and the
# routes then overflowed.
global_route -start_incremental
estimate_parasitics -global_routing

# Balance the taps again on the global routes, tap by tap and gate by gate
set ::clock_balance_wires global_routing
set ::clock_balance_first_round 3
source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -global_routing

# Repair setup with scan held off, as in the functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0
unset_case_analysis [get_ports {scan_en test_mode}]

# Repair hold with scan free, so that shift paths are mended as well
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize and route the changed nets again
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Show the result in the functional mode
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 1
