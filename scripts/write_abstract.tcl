# Abstract views of a level

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER_NAME)
set out_dir $::env(ABSTRACT_DIR)

# Read the placed level and one corner's cells, with the partition's view
# of that corner at the top
read_db $::env(PLACED_DB)
set design [[ord::get_db_block] getName]
source [file join [file dirname [info script]] kit_libs.tcl]
read_cell_libs [dict get {slow SS fast FF typical TT} $corner]
if {[info exists ::env(TILE_VIEWS)]} {
  read_liberty $::env(TILE_VIEWS)/seam_tile_$corner.lib
} else {
  read_memory_libs
}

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

# Cut the abstract's whole-box obstructions down to the die, so that the
# notch of an L-shaped die stays free for the cells that the chip puts there.
# The die is taken in horizontal slabs, each one span wide.
source [file join [file dirname [info script]] .. flow weser_tsc outline.tcl]

proc cover_die_only {lef} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [die_vertices]
  set die [$block getDieArea]
  if {[llength $points] <= 4} {
    return
  }

  set levels [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set rects {}
  foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
      lassign $start x0 y0
      lassign $end x1 y1
      if {$x0 == $x1 && min($y0, $y1) < $middle && $middle < max($y0, $y1)} {
        lappend crossings $x0
      }
    }
    set crossings [lsort -integer $crossings]
    lappend rects [format "RECT  %g %g %g %g ;" [expr {[lindex $crossings 0] / double($dbu)}] [expr {$low / double($dbu)}] \
      [expr {[lindex $crossings end] / double($dbu)}] [expr {$high / double($dbu)}]]
  }

  set whole [format "RECT  0 0 %g %g ;" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set file [open $lef w]
  foreach line $lines {
    if {[string trim $line] eq $whole} {
      set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
      foreach rect $rects {
        puts $file "$indent$rect"
      }
    } else {
      puts $file $line
    }
  }
  close $file
  puts "abstract: obstructions cut to the die's [llength $rects] slabs"
}

# Give each supply strap as overlapping pieces. The drop analysis joins a
# block's current to the centre of each pin shape, so a whole strap takes it
# all in at the block's centre line. A piece is at least one top strap pitch
# plus one width long, and neighbours overlap by one width, so a top strap of
# its rail lands whole on some piece wherever the block is placed.
proc cut_supply_pins {pitch_um width_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set min_length [expr {round(($pitch_um + $width_um) * $dbu)}]
  set half_overlap [expr {round($width_um * $dbu / 2.0)}]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set shapes [lmap box [$bpin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
        set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
        set pieces [expr {max(1, $length / $min_length)}]
        for {set i 0} {$i < $pieces} {incr i} {
          set start [expr {max(0, round(double($length) * $i / $pieces) - $half_overlap)}]
          set end [expr {min($length, round(double($length) * ($i + 1) / $pieces) + $half_overlap)}]
          if {$horizontal} {
            odb::dbBox_create $bpin $layer [expr {$x0 + $start}] $y0 [expr {$x0 + $end}] $y1
          } else {
            odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $start}] $x1 [expr {$y0 + $end}]
          }
          incr count
        }
      }
      $bpin setPlacementStatus $status
    }
  }
  puts "abstract: supply pins in $count pieces for top straps of $width_um um every $pitch_um um"
}

# Write the registers' mean clock arrival and their count beside the timing
# view, because the view gives only the earliest and latest clock paths, and
# the top balances its registers against this level's mean
proc write_register_insertion {file_name} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    sta::with_output_to_variable text {report_arrival -digits 3 [get_pins [$inst getName]/CLK]}
    if {[regexp {\(\w+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 960 "no register clock arrival to write"
  }
  set file [open $file_name w]
  puts $file [format "%.1f %d" [expr {$sum / $count}] $count]
  close $file
  puts [format "abstract: %d registers, mean clock arrival %.1f ps" $count [expr {$sum / $count}]]
}

# Write the timing view, and the outline with the slow corner
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {$routed} {
  write_register_insertion $out_dir/${design}_$corner.insertion
}
if {$corner eq "slow"} {
  if {[info exists ::env(TOP_STRAP_PITCH_UM)]} {
    cut_supply_pins $::env(TOP_STRAP_PITCH_UM) $::env(TOP_STRAP_WIDTH_UM)
  }
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  cover_die_only $out_dir/$design.lef
}
puts "abstract: $design at the $corner corner"
