# Top clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set ::trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set tap_master [$db findMaster $::env(CLOCK_TAP_BUFFER)]
set tap_cell [expr {round($::env(CLOCK_TAP_CELL_UM) * $dbu)}]
set ::repeater_reach [expr {round($::env(CLOCK_REPEATER_UM) * $dbu)}]
set gate_reach [expr {round($::env(CLOCK_GATE_SPAN_UM) * $dbu)}]
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]

# Partition outlines with their halo, which trunk buffers must stay out of
set ::partition_boxes {}
set halo [expr {round(2.2 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::partition_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Move a point out of any partition, to the nearest edge of its box
proc free_point {x y} {
  foreach box $::partition_boxes {
    lassign $box x1 y1 x2 y2
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
    set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
      [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a new cell and return it
proc new_cell {master name point} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [free_point {*}$point] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Name a new net after the cell that drives it. The suffix keeps the two names
# apart, because an extracted net that shares its driver's name loses its
# parasitics when sign-off reads them back.
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

# Connect a load to a trunk net, with repeaters every reach along an L route
set ::trunk_index 0
proc repeat {net load from to name} {
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set stages [expr {max(0, ($length - 1) / $::repeater_reach)}]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set along [expr {double($stage) * $length / ($stages + 1)}]
    if {$along <= abs($x2 - $x1)} {
      set point [list [expr {round($x1 + ($x2 > $x1 ? 1 : -1) * $along)}] $y1]
    } else {
      set point [list $x2 [expr {round($y1 + ($y2 > $y1 ? 1 : -1) * ($along - abs($x2 - $x1)))}]]
    }
    set repeater [new_cell $::trunk_master "${name}_repeater_$::trunk_index" $point]
    set repeated [new_net "${name}_repeater_$::trunk_index"]
    incr ::trunk_index
    [$repeater findITerm Y] connect $repeated
    $load connect $repeated
    set load [$repeater findITerm A]
  }
  $load connect $net
}

# Place a trunk buffer with its output net, driven from a net at a point
proc trunk_buffer {name point from_net from_point} {
  set buffer [new_cell $::trunk_master $name $point]
  set net [new_net $name]
  [$buffer findITerm Y] connect $net
  repeat $from_net [$buffer findITerm A] $from_point $point $name
  return $net
}

# Drive {x y iterm} ends from a node, at most the fanout a buffer, through
# extra buffers at the node where there are more
proc drive_ends {net point ends name} {
  set fanout $::env(CLOCK_TRUNK_FANOUT)
  if {[llength $ends] <= $fanout} {
    foreach end $ends {
      repeat $net [lindex $end 2] $point [lrange $end 0 1] $name
    }
    return
  }
  set ends [lsort -integer -index 0 $ends]
  set parts [expr {([llength $ends] + $fanout - 1) / $fanout}]
  for {set part 0} {$part < $parts} {incr part} {
    set members [lrange $ends [expr {$part * $fanout}] [expr {($part + 1) * $fanout - 1}]]
    set part_net [trunk_buffer "${name}_part$part" [centroid $members] $net $point]
    foreach end $members {
      repeat $part_net [lindex $end 2] [centroid $members] [lrange $end 0 1] "${name}_part$part"
    }
  }
}

# Lay a fishbone: a spine from the root along the channel between the rows,
# with a rib up and down each vertical channel, and hang each end on the
# nearest rib node. The head buffer beside the root takes any delay that the
# whole trunk shares.
proc fishbone {ends name root_net root_point columns spine_y} {
  set reach $::repeater_reach
  set by_column [dict create]
  foreach end $ends {
    lassign $end x y
    set best 0
    for {set column 1} {$column < [llength $columns]} {incr column} {
      if {abs([lindex $columns $column] - $x) < abs([lindex $columns $best] - $x)} {
        set best $column
      }
    }
    set offset [expr {$y - $spine_y}]
    set node [expr {int(round(double(abs($offset)) / $reach))}]
    set side [expr {$node == 0 ? "local" : ($offset > 0 ? "north" : "south")}]
    dict lappend by_column $best [list $side $node $end]
  }

  set net [trunk_buffer "${name}_head" $root_point $root_net $root_point]
  set point $root_point
  foreach column [lsort -integer [dict keys $by_column]] {
    set column_x [lindex $columns $column]
    set spine_point [list $column_x $spine_y]
    set net [trunk_buffer "${name}_spine_$column" $spine_point $net $point]
    set point $spine_point
    foreach side {local north south} {
      set nodes [dict create]
      foreach member [dict get $by_column $column] {
        lassign $member member_side node end
        if {$member_side eq $side} {
          dict lappend nodes $node $end
        }
      }
      if {![dict size $nodes]} continue
      set rib_net $net
      set rib_point $spine_point
      set first [expr {$side eq "local" ? 0 : 1}]
      set last [tcl::mathfunc::max {*}[dict keys $nodes]]
      set sign [expr {$side eq "south" ? -1 : 1}]
      for {set node $first} {$node <= $last} {incr node} {
        set node_point [list $column_x [expr {$spine_y + $sign * $node * $reach}]]
        set node_name "${name}_column${column}_${side}_$node"
        set rib_net [trunk_buffer $node_name $node_point $rib_net $rib_point]
        set rib_point $node_point
        if {[dict exists $nodes $node]} {
          drive_ends $rib_net $node_point [dict get $nodes $node] $node_name
        }
      }
    }
  }
}

# Find the channel columns from the partitions of the upper row: the west
# margin, the gaps between neighbours and the east margin
set die [$block getDieArea]
set top_edge 0
foreach box $::partition_boxes {
  set top_edge [expr {max($top_edge, [lindex $box 3])}]
}
set upper_row {}
foreach box $::partition_boxes {
  if {[lindex $box 3] == $top_edge} {
    lappend upper_row $box
  }
}
set upper_row [lsort -integer -index 0 $upper_row]
set columns [list [expr {([$die xMin] + [lindex $upper_row 0 0]) / 2}]]
for {set index 1} {$index < [llength $upper_row]} {incr index} {
  lappend columns [expr {([lindex $upper_row [expr {$index - 1}] 2] + [lindex $upper_row $index 0]) / 2}]
}
lappend columns [expr {([lindex $upper_row end 2] + [$die xMax]) / 2}]
puts "clock trunk: channel columns at [lmap x $columns {expr {$x / $dbu}}] um"

# Give each clock port its own trunk and taps
set tap_nets {}
set gated_nets {}
set ::tap_index 0
set ::gate_copies 0
foreach port $::env(CLOCK_TRUNK_PORTS) {
  set root_net [[$block findBTerm $port] getNet]
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set port_point [list [$port_box xMax] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

  # Sort the sinks into partition pins, clock gates and registers
  set partition_pins {}
  set gate_pins {}
  set register_pins {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend partition_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gate_pins $iterm
    } else {
      lappend register_pins $iterm
    }
  }
  puts [format "clock trunk: %d partition pins, %d clock gates, %d registers on %s" \
    [llength $partition_pins] [llength $gate_pins] [llength $register_pins] $port]

  # Split each clock gate among square cells of its registers, with a copy at
  # the centre of each share. The stronger gate drives its share with one
  # buffer level less.
  set split_pins {}
  set copies 0
  foreach gate_pin $gate_pins {
    set gate [$gate_pin getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getInst] ne $gate} {
        lappend loads [list {*}[pin_point $iterm] $iterm]
      }
    }
    set cells [dict create]
    foreach load $loads {
      lassign $load x y
      dict lappend cells "[expr {$x / $gate_reach}]_[expr {$y / $gate_reach}]" $load
    }
    set share 0
    foreach members [dict values $cells] {
      set point [centroid $members]
      if {$share == 0} {
        set copy $gate
        set net $gated_net
        lassign [free_point {*}$point] x y
        $gate setLocation $x $y
      } else {
        set copy [new_cell [$gate getMaster] "clock_gate_copy_$::gate_copies" $point]
        set net [new_net "clock_gate_copy_$::gate_copies"]
        incr ::gate_copies
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        foreach member $members {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $copy swapMaster $gate_master
      lappend gated_nets [$net getName]
      lappend split_pins [$copy findITerm CLK]
      incr share
    }
  }
  set gate_pins $split_pins
  puts "clock trunk: [llength $gate_pins] clock gates after $copies copies"

  # Group the gates and the registers in square cells, each under a tap
  set taps {}
  foreach {kind pins} [list gates $gate_pins registers $register_pins] {
    set cells [dict create]
    foreach iterm $pins {
      lassign [pin_point $iterm] x y
      dict lappend cells "[expr {$x / $tap_cell}]_[expr {$y / $tap_cell}]" [list $x $y $iterm]
    }
    dict for {cell members} $cells {
      lappend taps [list $kind $cell $members]
    }
  }
  foreach iterm $partition_pins {
    set box [$iterm getBBox]
    set point [list [expr {[$box xMin] - round(3 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend taps [list partition [[$iterm getInst] getName] [list [list {*}$point $iterm]]]
  }

  # Give each tap a buffer at the centre of its sinks
  set partition_ends {}
  set register_ends {}
  foreach tap $taps {
    lassign $tap kind cell members
    set buffer [new_cell $tap_master "clock_tap_$::tap_index" [centroid $members]]
    set net [new_net "clock_tap_$::tap_index"]
    incr ::tap_index
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
    }
    set end [list {*}[pin_point [$buffer findITerm A]] [$buffer findITerm A]]
    if {$kind eq "partition"} {
      lappend partition_ends $end
    } else {
      lappend register_ends $end
      lappend tap_nets [$net getName]
    }
  }
  puts "clock trunk: [llength $partition_ends] partition taps, [llength $register_ends] register taps"

  # Build one trunk for the partitions and one for the top's registers from a
  # root buffer beside the port, so that the registers' extra delay can be
  # shared at the head of their own trunk
  set root [new_cell $::trunk_master clock_root_$port $port_point]
  set root_out [new_net clock_root_$port]
  [$root findITerm A] connect $root_net
  [$root findITerm Y] connect $root_out
  set spine_y [lindex $port_point 1]
  if {[llength $partition_ends]} {
    fishbone $partition_ends clock_${port}_partition_trunk $root_out $port_point $columns $spine_y
  }
  fishbone $register_ends clock_${port}_register_trunk $root_out $port_point $columns $spine_y
}
puts "clock trunk: [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_*_trunk_*]] trunk buffers"

# Leave the tree builder the taps and the gated nets
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [concat $tap_nets $gated_nets]]]
detailed_placement
