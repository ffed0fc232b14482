# Layout stage report

set platform $::env(PLATFORM_DIR)
set out_dir $::env(STAGE_DIR)
set stage $::env(STAGE_NAME)

# Read both corners and the stage's database
puts "stage $stage: reading [file tail $::env(STAGE_DB)]"
define_corners slow fast
source [file join [file dirname [info script]] kit_libs.tcl]
foreach {corner process} {slow SS fast FF} {
  read_cell_libs $process $corner
  if {[info exists ::env(TILE_VIEWS)]} {
    read_liberty -corner $corner $::env(TILE_VIEWS)/seam_tile_$corner.lib
  } else {
    read_memory_libs $corner
  }
}
read_db $::env(STAGE_DB)
set ::env(SCAN_FREE) 1
read_sdc $::env(STAGE_SDC)
source $::env(PROJECT_ROOT)/flow/common/wire_rc.tcl

# Take wires from the placement, the global routes or the extracted metal
puts "stage $stage: timing on $::env(STAGE_WIRES) wires"
switch $::env(STAGE_WIRES) {
  placement {
    estimate_parasitics -placement
  }
  global {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/$stage.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $out_dir/$stage.spef
    }
  }
}

# Hold scan off for setup where asked, as in the functional mode, and leave it
# free for hold, so that shift paths are counted there
set hold_scan [expr {[info exists ::env(STAGE_SCAN_HELD)] && $::env(STAGE_SCAN_HELD)}]
proc scan_held {held} {
  if {!$::hold_scan} {
    return
  }
  if {$held} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  } else {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
}

# Sum the ends of one side at one corner
proc corner_slack {corner side} {
  sta::with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -format end -digits 2
  }
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text "\n"] {
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $worst $total $failing
}

# Report area, timing and the clock
report_design_area
set worst_slack [dict create]
foreach corner {slow fast} {
  foreach {side name held} {max setup 1 min hold 0} {
    scan_held $held
    lassign [corner_slack $corner $side] worst total failing
    dict set worst_slack $corner $name $worst
    puts [format "%s %s: wns %.1f ps, tns %.1f ps, %d failing ends" $corner $name $worst $total $failing]
  }
}
if {$stage ne "detail"} {
  foreach corner {slow fast} {
    puts "clock at $corner:"
    report_clock_skew -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
  }
}
scan_held 1
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $out_dir/setup_paths.txt
scan_held 0
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $out_dir/hold_paths.txt

# Stop a stage whose worst setup or hold slack lies below the least given
if {$::env(STAGE_LEAST_SLACK) ne ""} {
  lassign $::env(STAGE_LEAST_SLACK) least_setup least_hold
  set failures 0
  foreach corner {slow fast} {
    foreach {name least} [list setup $least_setup hold $least_hold] {
      set worst [dict get $worst_slack $corner $name]
      if {$worst < $least} {
        puts "FAIL: $corner $name slack $worst ps is below $least ps"
        incr failures
      }
    }
  }
  if {$failures} {
    exit 1
  }
  puts "stage $stage: timing within reach"
}
