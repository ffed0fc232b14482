# Flat timing across the partitions

source [file join [file dirname [info script]] load_level.tcl]
set mode $::env(CHECK_MODE)
set out_dir $::env(CHECK_DIR)
set least [expr {[info exists ::env(FLAT_LEAST_SLACK_PS)] ? $::env(FLAT_LEAST_SLACK_PS) : 0}]
set failures 0

proc fail {text} {
  upvar #0 failures failures
  puts "FAIL: $text"
  incr failures
}

# Name the register that each clock's port budgets count from
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set reference [lsearch -exact $words -reference_pin]
  if {$reference >= 0} {
    puts "flat $mode $corner: [get_name $clock] port budgets count from [get_full_name [lindex $words $reference+1]]"
  }
}

# Check that every net with a load carries parasitics
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare 0
set reading 0
foreach line [split $text "\n"] {
  if {[string match "Found * unannotated drivers*" $line]} {
    set reading 1
    continue
  }
  if {[string match "Found *" $line]} {
    set reading 0
    continue
  }
  set name [string trim $line]
  if {!$reading || $name eq ""} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $driver] || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter {direction == input}]])} {
    incr bare
    if {$bare <= 5} {
      puts "no parasitics: $name"
    }
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "$mode $corner: report_parasitic_annotation gave no count"
  set partial 0
}
if {$bare || $partial} {
  fail "$mode $corner: $bare loaded nets without parasitics, $partial partly annotated"
} else {
  puts "ok: $mode $corner: every loaded net carries parasitics"
}

# Return 1 where the timer holds a pin at a constant
proc held {pin} {
  sta::with_output_to_variable text {report_constant $pin}
  return [regexp {\s[01]\s*$} [string trim $text]]
}

# Check that every register is clocked and every end constrained. The top
# holds some partition inputs constant, which stops a few clocks. Those
# registers and the ends that only they reach are left out and counted.
sta::with_output_to_variable text {check_setup -verbose -no_clock -unconstrained_endpoints}
set kind ""
set unclocked {}
set open_ends {}
foreach line [split $text "\n"] {
  if {[regexp {unclocked register} $line]} {
    set kind unclocked
  } elseif {[regexp {unconstrained endpoints} $line]} {
    set kind open_ends
  } elseif {[regexp {^\S} $line]} {
    fail "$mode $corner: check_setup: $line"
    set kind ""
  } elseif {$kind ne "" && [string trim $line] ne ""} {
    lappend $kind [get_pins [string trim $line]]
  }
}
set stopped 0
foreach pin $unclocked {
  if {[held $pin]} {
    incr stopped
  } else {
    fail "$mode $corner: [get_full_name $pin] has no clock"
  }
}
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set behind 0
foreach pin $open_ends {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set reached 0
  if {![dict exists $clock_pins $cell] || ![held [dict get $clock_pins $cell]]} {
    foreach start [get_fanin -to $pin -startpoints_only] {
      set cell [get_full_name [get_cells -of_objects $start]]
      set source [expr {[dict exists $clock_pins $cell] ? [dict get $clock_pins $cell] : $start}]
      if {![held $source]} {
        set reached 1
      }
    }
  }
  if {$reached} {
    fail "$mode $corner: [get_full_name $pin] is not constrained"
  } else {
    incr behind
  }
}
puts "flat $mode $corner: $stopped registers with a clock held constant, $behind ends reached only from them"

# Report the worst paths that cross a partition boundary
set boundary [get_pins -of_objects [get_cells -filter {ref_name == seam_tile} *]]
set paths $out_dir/crossing_${mode}_$corner.txt
file delete $paths
foreach {side name} {max setup min hold} {
  sta::with_output_to_variable text {
    report_checks -path_delay $side -through $boundary -group_path_count 8 -endpoint_path_count 1 -format summary -digits 1
  }
  puts "worst $name paths across a partition boundary, $mode at $corner:"
  puts -nonewline $text
  set worst [lsearch -inline -regexp [split $text "\n"] {\s-?[0-9.]+\s*$}]
  if {$worst eq ""} {
    fail "$mode $corner: no $name path across a partition boundary"
  } else {
    puts "flat $mode $corner $name across a boundary: [regsub -all {\s+} [string trim $worst] { }]"
  }
  report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {net fanout} -digits 1 >> $paths
}

# Keep the worst paths of the whole design
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $out_dir/setup_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $out_dir/hold_${mode}_$corner.txt

# Report worst and total negative slack on both sides
foreach {side name} {max setup min hold} {
  sta::with_output_to_variable worst_text {report_worst_slack -$side -digits 1}
  sta::with_output_to_variable total_text {report_tns -$side -digits 1}
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $worst_text -> worst] || ![regexp {tns \S+ (-?[0-9.]+)} $total_text -> total]} {
    fail "$mode $corner $name: no slack read from '[string trim $worst_text]' '[string trim $total_text]'"
    continue
  }
  puts [format "flat %s %s %s: wns %.1f ps, tns %.1f ps" $mode $corner $name $worst $total]
  if {$worst < $least} {
    fail [format "flat %s %s %s slack %.1f ps, below %s ps" $mode $corner $name $worst $least]
  }
}

if {$failures} {
  puts "flat timing $mode $corner: $failures failures"
  exit 1
}
puts "flat timing $mode $corner: clean"
