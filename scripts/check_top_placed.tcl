# Placed top gate

# Read the partition's slow view ahead of the partition gate, which reads
# only the kit's cells and memories
read_liberty $::env(TILE_LIB)
source [file join [file dirname [info script]] check_placed.tcl]

# Report timing again with scan held off, as in the functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "functional mode:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -format full -digits 1 -fields {fanout} > $out_dir/paths_functional.txt
