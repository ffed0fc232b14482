# Placement repair

# Buffer long wires and mend slew, load and fanout on the estimated wires
estimate_parasitics -placement
repair_design

# Repair setup with scan held off, as in the functional mode
# Left free, scan_en reaches the partitions' own scan enable trees, whose
# setup of about 335 ps leaves no path from the port that repair could mend.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0
unset_case_analysis [get_ports {scan_en test_mode}]

# Buffer scan_en and test_mode again, which held constant lost their buffers
estimate_parasitics -placement
repair_design
