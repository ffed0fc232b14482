# Top floorplan: keep-outs and pins

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die_width [microns [[$block getDieArea] dx]]
set die_height [microns [[$block getDieArea] dy]]
lassign [notch_corner] notch_x notch_y
puts "Outline: $die_width x $die_height um, notch east of x = $notch_x um and south of y = $notch_y um"

# Keep the notch free of cells and wires
create_blockage -region [list $notch_x 0 $die_width $notch_y]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($notch_x * $dbu)}] 0 [expr {round($die_width * $dbu)}] [expr {round($notch_y * $dbu)}]
}

# Pin placement
proc on_track {layer value} {
  if {![dict exists $::track_patterns $layer]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] == "VERTICAL"} {
      set lines [$grid getGridX]
    } else {
      set lines [$grid getGridY]
    }
    dict set ::track_patterns $layer [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
  }
  lassign [dict get $::track_patterns $layer] origin step
  set origin [microns $origin]
  set step [microns $step]
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}
set ::track_patterns {}

# Place one pin on an edge, its shape inside the die
# The router counts the notch as an obstruction, so a pin that touches the
# notch's edges is a short. Those pins stand back by the spacing to a wide
# shape (0.072 um) and the serializer's wires cross that gap at chip level.
proc place_edge_pin {port edge position} {
  set width 0.024
  set depth 0.168
  set clearance 0.072
  set block [ord::get_db_block]
  lassign [notch_corner] notch_x notch_y
  switch $edge {
    north {
      set location [list [on_track M5 $position] [expr {[microns [[$block getDieArea] yMax]] - $depth / 2}]]
      place_pin -pin_name $port -layer M5 -location $location -pin_size [list $width $depth]
    }
    notch_top {
      set location [list [on_track M5 $position] [expr {$notch_y + $clearance + $depth / 2}]]
      place_pin -pin_name $port -layer M5 -location $location -pin_size [list $width $depth]
    }
    notch_side {
      set location [list [expr {$notch_x - $clearance - $depth / 2}] [on_track M4 $position]]
      place_pin -pin_name $port -layer M4 -location $location -pin_size [list $depth $width]
    }
    west {
      set location [list [expr {$depth / 2}] [on_track M4 $position]]
      place_pin -pin_name $port -layer M4 -location $location -pin_size [list $depth $width]
    }
  }
}

# Spread pins evenly from one position to another along an edge
proc spread_pins {ports edge from to} {
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    place_edge_pin $port $edge [expr {$from + $index * $step}]
    incr index
  }
  puts [format "Pins: %d on the %s edge from %.2f to %.2f um" $count $edge $from $to]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Tile inputs of the north row above their partitions' input pins
set slots [partition_slots]
set input_span {}
foreach tile {0 1 2 3 7} {
  set slot_x [lindex [dict get $slots $tile] 0]
  set master [[$block findInst u_tile$tile] getMaster]
  set xs {}
  foreach port [ports_matching "tile${tile}_*"] {
    set mterm [$master findMTerm [string map [list "tile${tile}_t" s_axis_t] $port]]
    if {$mterm == "NULL"} {
      error "port $port has no partition pin to line up with"
    }
    set x [expr {$slot_x + [microns [[$mterm getBBox] xCenter]]}]
    place_edge_pin $port north $x
    lappend xs $x
  }
  dict set input_span $tile [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
puts "Pins: tile inputs 0 to 3 and 7 above their partitions"

# Tile inputs of the west row above the north row's channels
foreach tile {4 5 6} {
  set from [expr {[lindex [dict get $input_span [expr {$tile - 4}]] 1] + 2.0}]
  set to [expr {[lindex [dict get $input_span [expr {$tile - 3}]] 0] - 2.0}]
  spread_pins [ports_matching "tile${tile}_*"] north $from $to
}

# Upper outputs along the notch's horizontal edge from the inner corner
set corner_gap 8.0
spread_pins [ports_matching "upper_*"] notch_top [expr {$notch_x + $corner_gap}] [expr {$die_width - $corner_gap}]

# Lower outputs on the notch's vertical edge south of the west row
# The lower merge sits south of tile 6. The strip between tile 6 and the notch
# can't carry part of its output bus north as well: with the pins spread
# 40 um up the strip, global routing overflowed at the strip's south end.
set west_row_y [lindex [dict get $slots 4] 1]
spread_pins [ports_matching "lower_*"] notch_side $corner_gap [expr {$west_row_y - $corner_gap}]

# Core clock into the channel between the rows
set north_y [lindex [dict get $slots 0] 1]
set west_top [expr {[lindex [dict get $slots 4] 1] + [microns [[[$block findInst u_tile4] getMaster] getHeight]]}]
place_edge_pin clk west [expr {($north_y + $west_top) / 2}]

# Register port, resets and scan on the west edge below the west row
set west_ports {}
foreach pattern {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*
                 rst_n test_mode scan_en scan_in* scan_out*} {
  lappend west_ports {*}[ports_matching $pattern]
}
spread_pins $west_ports west 4.0 [expr {[lindex [dict get $slots 4] 1] - 4.0}]

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place in the floorplan"
  }
}
