# Top timing ECO on the routed database

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

# Take the repair on routed wires from the tools layer
source $::env(ROUTED_REPAIR_HOOK)

# Keep the routed database ahead of the ECO
write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# Keep the flow's cell choice, which this stage does not load by itself
set_dont_use $::env(DONT_USE_CELLS)

# Drop the placement regions, which served placement alone. Kept, they took in
# the ECO's new buffers, which legalization left outside them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Balance the taps again on the extracted wires, tap by tap and gate by gate.
# The global routes time the trunk's long M6 and M7 runs up to 80 ps slower
# than extraction at the east end, so the east taps come out early without it.
global_route -start_incremental
set ::clock_balance_wires extracted
set ::clock_balance_first_round 3
source [file join [file dirname [info script]] clock_balance.tcl]
global_route -end_incremental

# Read the constraints again, so that port budgets count from the mean
# arrival on the extracted wires and not from the register chosen on the
# global routes
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Mend hold on the scan paths with the chains shifting
# Scan held on times the shift paths without the scan enable's own path from
# the port, which no repair can mend at the functional period.
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_on_routes $rules 0 $::env(ECO_HOLD_MARGIN)
unset_case_analysis [get_ports {scan_en test_mode}]

# Mend setup and hold in the functional mode
# Slew and load are left to the repair after the tree: on routed wires the
# repair buffered some 1,100 nets that cross the partitions, for edge rates
# that no limit asks for, and the router then did not converge.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_on_routes $rules $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)

# Move port branches and pad the last hold ends on OpenROAD's parasitics
source [file join [file dirname [info script]] route_final.tcl]

# Show the result
check_placement -verbose
extract_parasitics -ext_model_file $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
unset_case_analysis [get_ports {scan_en test_mode}]
