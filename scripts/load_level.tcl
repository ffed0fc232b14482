# One level of the routed design at one corner

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set_thread_count $::env(CHECK_THREADS)

# Stop where an input is missing
set inputs [dict get {
  tile {CHECK_TILE_DB CHECK_TILE_SPEF}
  top {CHECK_TOP_DB CHECK_TOP_SPEF CHECK_TILE_VIEWS}
  flat {CHECK_TOP_NETLIST CHECK_TILE_NETLIST CHECK_TOP_SPEF CHECK_TILE_SPEF}
} $level]
foreach name [concat $inputs CHECK_SDC] {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: $level $corner: no input $name"
    exit 1
  }
}

# Read one corner's cells, memories and, for the top alone, the partition's view
source [file join [file dirname [info script]] kit_libs.tcl]
read_cell_libs [dict get {slow SS fast FF} $corner]
read_memory_libs
if {$level eq "top"} {
  read_liberty $::env(CHECK_TILE_VIEWS)/seam_tile_$corner.lib
}

# Read the level with its extracted parasitics, each partition copy under its own instance
switch $level {
  tile {
    read_db $::env(CHECK_TILE_DB)
    read_spef $::env(CHECK_TILE_SPEF)
  }
  top {
    read_db $::env(CHECK_TOP_DB)
    read_spef $::env(CHECK_TOP_SPEF)
  }
  flat {
    read_verilog $::env(CHECK_TOP_NETLIST)
    read_verilog $::env(CHECK_TILE_NETLIST)
    link_design -hier weser_tsc
    read_spef $::env(CHECK_TOP_SPEF)
    set partitions [get_cells -quiet -filter {ref_name == seam_tile} *]
    if {[llength $partitions] != 8} {
      puts "FAIL: flat $corner: [llength $partitions] partition copies linked, expected 8"
      exit 1
    }
    foreach partition $partitions {
      read_spef -path [get_full_name $partition] $::env(CHECK_TILE_SPEF)
    }
  }
}

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Give the partitions' memories the 10% derate of their typical views, as the
# partition's own constraints do, because the top's constraints name no memory
if {$level eq "flat"} {
  set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
}
puts "loaded: $level at the $corner corner, [file tail $::env(CHECK_SDC)]"
