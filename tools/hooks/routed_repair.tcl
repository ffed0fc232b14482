# Repair on routed wires

# Mend setup and hold on extracted wires, rerouting only what changed. Only
# ends that miss the hold margin are padded: without -hold_missed_only the
# router also pads ends that meet it narrowly, some 3,950 buffers for 181 ends
# at the top. Slew and load repair is skipped (-skip_design).
proc repair_on_routes {rules setup_margin hold_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args {-hold_missed_only} -skip_design
}
