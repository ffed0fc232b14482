# Placed design gate

set out_dir $::env(PLACED_DIR)
set platform $::env(PLATFORM_DIR)
set failures 0

proc fail {text} {
  upvar #0 failures failures
  puts "FAIL: $text"
  incr failures
}

# Read the placed design and the slow corner
read_db $::env(PLACED_DB)
source [file join [file dirname [info script]] kit_libs.tcl]
read_cell_libs SS
read_memory_libs

# Read the constraints as the flow does and catch names that match nothing
puts "checking constraints"
set ::env(SCAN_FREE) 1
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {not found|matches nothing|no objects} $line]} {
    fail "constraint matches nothing: $line"
  }
}

# Look for unconstrained endpoints
puts "checking endpoints"
sta::with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
foreach line [split $text "\n"] {
  if {[string match Warning* $line]} {
    fail "[string trim $line]"
  }
}

# Check macro legality
puts "checking macros"
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    fail "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Check that every supply pin is on its net and each grid is whole
puts "checking supplies"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}

# Report timing at the slow corner with placement parasitics
source $platform/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -format full -digits 1 > $out_dir/paths.txt

# Count cells by threshold voltage
set total 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr total
  if {[string match *_SL [$master getName]]} {
    incr fast
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $total $fast [expr {100.0 * $fast / $total}]]

# Write the views for the later checks
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v

if {$failures > 0} {
  puts "placed design: $failures failures"
  exit 1
}
puts "placed design: clean"
