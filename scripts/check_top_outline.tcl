# Top outline check

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow weser_tsc outline.tcl]
source [file join $root flow weser_tsc links.tcl]

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

set block [ord::get_db_block]
set passed 0
set failed 0
proc verdict {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Return 1 if a box in microns reaches into the notch
proc in_notch {box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x2 > $::notch_x + 0.001 && $y1 < $::notch_y - 0.001}]
}

# Outline
set die_width [microns [[$block getDieArea] dx]]
set die_height [microns [[$block getDieArea] dy]]
set vertices [llength [die_vertices]]
if {[catch {notch_corner} corner]} {
  verdict 0 outline $corner
  set corner [list $die_width $die_height]
}
lassign $corner notch_x notch_y
set ratio [expr {$die_width / $die_height}]
verdict [expr {$vertices == 6 && abs($ratio - 1.5) < 0.001}] outline \
  [format "%d vertices, %.2f x %.2f um, width over height %.4f" $vertices $die_width $die_height $ratio]
set notch_width [expr {$die_width - $notch_x}]
verdict [expr {abs($notch_width - 0.4 * $die_width) < 0.5 && abs($notch_y - 0.6 * $die_height) < 0.5}] notch \
  [format "%.2f x %.2f um at the south-east corner, for 40%% and 60%%" $notch_width $notch_y]

# Nothing in the notch, no wire above M7
set intruders {}
foreach inst [$block getInsts] {
  if {[in_notch [box_microns [$inst getBBox]]]} {
    lappend intruders [$inst getName]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch [box_microns $box]]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}

set top_layers {}
set decoder [odb::dbWireDecoder]
set point_code 4
set extended_point_code 5
set end_of_wire 12
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[in_notch [box_microns $sbox]]} {
        lappend intruders "supply wire of [$net getName]"
      }
      set layer [$sbox getTechLayer]
      if {$layer != "NULL" && [$layer getRoutingLevel] > 7} {
        lappend top_layers [$layer getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }

  # Walk the routed points; a wire into the notch has a point inside it
  $decoder begin $wire
  while {[set code [$decoder next]] != $end_of_wire} {
    if {$code != $point_code && $code != $extended_point_code} {
      continue
    }
    lassign [$decoder getPoint] x y
    set layer [$decoder getLayer]
    if {[in_notch [list [microns $x] [microns $y] [microns $x] [microns $y]]]} {
      lappend intruders "wire of [$net getName]"
    }
    if {[$layer getRoutingLevel] > 7} {
      lappend top_layers [$layer getName]
    }
  }
}
verdict [expr {[llength $intruders] == 0}] notch_free \
  "[llength $intruders] objects in the notch [lrange $intruders 0 4]"
verdict [expr {[llength $top_layers] == 0}] layers "no wire above M7 [lsort -unique $top_layers]"

# Routing layers in the flow's settings
set config [open [file join $root flow weser_tsc config.mk]]
set settings [read $config]
close $config
set top_setting ""
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $settings -> top_setting
verdict [expr {$top_setting == "M7"}] layer_setting "the router's top layer is '$top_setting', for M7"

# Partition slots and orientations
set outline {}
foreach tile {0 1 2 3 4 5 6 7} {
  set inst [$block findInst u_tile$tile]
  if {$inst == "NULL"} {
    verdict 0 partitions "u_tile$tile is missing"
    continue
  }
  dict set outline $tile [box_microns [$inst getBBox]]
  dict set orientation $tile [$inst getOrient]
}
if {[dict size $outline] == 8} {
  set wrong {}
  foreach tile {0 1 2 3 7} {
    if {[dict get $orientation $tile] != "R0"} {
      lappend wrong "u_tile$tile [dict get $orientation $tile]"
    }
  }
  foreach tile {4 5 6} {
    if {[dict get $orientation $tile] != "MX"} {
      lappend wrong "u_tile$tile [dict get $orientation $tile]"
    }
  }
  verdict [expr {[llength $wrong] == 0}] orientation "north row N, west row FS; wrong: $wrong"

  # Channels along the north row and the west row, and between the rows
  set widest 0.0
  set order_ok 1
  foreach {west east} {0 1 1 2 2 3 3 7 4 5 5 6} {
    lassign [dict get $outline $west] - south_w - north_w
    lassign [dict get $outline $east] - south_e - north_e
    set gap [expr {[lindex [dict get $outline $east] 0] - [lindex [dict get $outline $west] 2]}]
    set widest [expr {max($widest, $gap)}]
    if {$gap <= 0 || abs($south_w - $south_e) > 0.001} {
      set order_ok 0
    }
  }
  foreach {north south} {0 4 1 5 2 6} {
    set gap [expr {[lindex [dict get $outline $north] 1] - [lindex [dict get $outline $south] 3]}]
    set widest [expr {max($widest, $gap)}]
    if {$gap <= 0 || abs([lindex [dict get $outline $north] 0] - [lindex [dict get $outline $south] 0]) > 0.001} {
      set order_ok 0
    }
  }
  verdict $order_ok slots "north row 0 1 2 3 7 west to east, west row 4 5 6 under the first three"
  verdict [expr {$widest <= 12.0}] channels [format "widest channel %.2f um, at most 12" $widest]
  verdict [expr {[lindex [dict get $outline 3] 1] >= $notch_y && [lindex [dict get $outline 6] 2] <= $notch_x}] \
    beside_notch "north row above the notch, west row west of it"
}

# Pin sides
proc pin_boxes {pattern} {
  set boxes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      foreach bpin [$bterm getBPins] {
        lappend boxes [box_microns [lindex [$bpin getBoxes] 0]]
      }
    }
  }
  return $boxes
}
proc pins_on {boxes test} {
  set count 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {![expr $test]} {
      return 0
    }
    incr count
  }
  return [expr {$count > 0}]
}
verdict [pins_on [pin_boxes tile*] {abs($y2 - $::die_height) < 0.001}] tile_pins "tile inputs on the north edge"
set west_ok 1
foreach pattern {reg_* clk reg_clk rst_n reg_rst_n scan_* test_mode} {
  if {![pins_on [pin_boxes $pattern] {abs($x1) < 0.001}]} {
    set west_ok 0
  }
}
verdict $west_ok west_pins "register port, clocks, resets and scan on the west edge"

set upper [pin_boxes upper_*]
set lower [pin_boxes lower_*]
set upper_ok [pins_on $upper {$y1 >= $::notch_y && $y1 - $::notch_y < 0.1 && $x1 >= $::notch_x}]
set lower_ok [pins_on $lower {$x2 <= $::notch_x && $::notch_x - $x2 < 0.1 && $y2 <= $::notch_y}]
set upper_span [expr {[llength $upper] ? [tcl::mathfunc::max {*}[lmap box $upper {lindex $box 0}]] - [tcl::mathfunc::min {*}[lmap box $upper {lindex $box 0}]] : 0}]
set lower_span [expr {[llength $lower] ? [tcl::mathfunc::max {*}[lmap box $lower {lindex $box 1}]] - [tcl::mathfunc::min {*}[lmap box $lower {lindex $box 1}]] : 0}]
verdict [expr {$upper_ok && $upper_span >= 150.0}] upper_pins [format "on the notch's horizontal edge over %.1f um, at least 150" $upper_span]
verdict [expr {$lower_ok && $lower_span >= 100.0}] lower_pins [format "on the notch's vertical edge over %.1f um, at least 100" $lower_span]

# Output registers beside their pins
set row_depth 6.0
set row_offset 15.0
foreach {bus side} {upper notch_top lower notch_side} {
  set pairs [output_registers $bus]
  set astray {}
  foreach pair $pairs {
    lassign $pair chain bterm
    set register [lindex $chain 0]
    lassign [box_microns [$register getBBox]] x1 y1 x2 y2
    lassign [box_microns [$bterm getBBox]] pin_x1 pin_y1 pin_x2 pin_y2
    if {$side == "notch_top"} {
      set depth [expr {$y2 - $notch_y}]
      set offset [expr {abs(($x1 + $x2) / 2 - ($pin_x1 + $pin_x2) / 2)}]
    } else {
      set depth [expr {$notch_x - $x1}]
      set offset [expr {abs(($y1 + $y2) / 2 - ($pin_y1 + $pin_y2) / 2)}]
    }
    if {$depth < 0 || $depth > $row_depth || $offset > $row_offset} {
      lappend astray [$register getName]
    }
  }
  verdict [expr {[llength $pairs] > 0 && [llength $astray] == 0}] ${bus}_registers \
    "[llength $pairs] output registers, [llength $astray] more than $row_depth um from the edge or $row_offset um along it from their pin"
}

# Link stages spread along their channel segments
if {[dict size $outline] == 8} {
  if {[catch {link_registers} links]} {
    verdict 0 links $links
    set links {}
  }
  proc center {inst} {
    lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  }
  # Segment of each link: box {x1 y1 x2 y2} and the axis along it
  foreach tile {0 1 2} {
    lassign [dict get $outline $tile] x1 y1 x2 -
    set top_of_west [lindex [dict get $outline [expr {$tile + 4}]] 3]
    dict set segment row$tile [list $x1 $top_of_west $x2 $y1 x]
    dict set segment row[expr {$tile + 4}] [dict get $segment row$tile]
  }
  foreach {receiver sender} {0 1 1 2 2 3 4 5 5 6} {
    lassign [dict get $outline $receiver] - y1 x1 y2
    dict set segment col$receiver [list $x1 $y1 [lindex [dict get $outline $sender] 0] $y2 y]
  }
  lassign [dict get $outline 3] - north_row - -
  dict set segment row3 [list [lindex [dict get $outline 3] 2] $notch_y [lindex [dict get $outline 7] 2] $north_row x]
  dict set segment row7 [dict get $segment row3]
  dict set segment col6 [list $notch_x $notch_y [lindex [dict get $outline 3] 2] $north_row x]

  dict for {link registers} $links {
    if {![dict exists $segment $link]} {
      verdict 0 link_$link "no segment known for this link"
      continue
    }
    lassign [dict get $segment $link] x1 y1 x2 y2 axis
    set outside 0
    set positions {}
    foreach register $registers {
      lassign [center $register] x y
      if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
        incr outside
      }
      lappend positions [expr {$axis == "x" ? $x : $y}]
    }
    set length [expr {$axis == "x" ? $x2 - $x1 : $y2 - $y1}]
    set spread [expr {[tcl::mathfunc::max {*}$positions] - [tcl::mathfunc::min {*}$positions]}]
    verdict [expr {$outside == 0 && $spread >= 0.5 * $length}] link_$link \
      [format "%d registers, %d outside the segment, spread over %.1f of %.1f um" \
        [llength $registers] $outside $spread $length]
  }
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
