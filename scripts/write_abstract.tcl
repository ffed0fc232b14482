# Partition abstract views

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER_NAME)
set out_dir $::env(ABSTRACT_DIR)

# Read the placed partition and one corner's cells
read_db $::env(PLACED_DB)
set design [[ord::get_db_block] getName]
source [file join [file dirname [info script]] kit_libs.tcl]
read_cell_libs [dict get {slow SS fast FF typical TT} $corner]
read_memory_libs

# Read the constraints with scan free, so that the views also carry the
# arcs of scan_in, scan_en and test_mode for the top's shift mode
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
set ::env(SCAN_FREE) 1
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)

# Extract the routed metal, or estimate wires from the placement
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $out_dir/${design}_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# Write the timing view, and the outline with the slow corner
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
puts "abstract: $design at the $corner corner"
