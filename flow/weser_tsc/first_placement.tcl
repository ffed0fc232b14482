# First placement, spares and scan chains

source [file join [file dirname [info script]] outline.tcl]

# Place once without timing, so that spares and chains can go by location
global_placement -density $::env(PLACE_DENSITY)

# Build the clusters beside the focus units with the partition's script
# Its grid would pull the clusters of points over the partitions and the
# notch into the nearest channel, so it is given a pitch wider than the die
# and the top's grid below places clusters on free points only.
set spare_pitch $::env(SPARE_PITCH_UM)
set ::env(SPARE_PITCH_UM) 100000
source $::env(PROJECT_ROOT)/flow/common/spare_cells.tcl
set ::env(SPARE_PITCH_UM) $spare_pitch

# Return 1 if a point in database units lies on a partition, its halo or the notch
set halo [expr {round(1.08 * $dbu)}]
lassign [notch_corner] notch_x notch_y
set notch_x [expr {round($notch_x * $dbu)}]
set notch_y [expr {round($notch_y * $dbu)}]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partition_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc occupied {x y} {
  upvar partition_boxes partition_boxes notch_x notch_x notch_y notch_y
  if {$x >= $notch_x && $y <= $notch_y} {
    return 1
  }
  foreach box $partition_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Place clusters on a grid over the channels and margins
set pitch [expr {round($spare_pitch * $dbu)}]
set reach [expr {$pitch / 4}]
set first_cluster $index
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[occupied $x $y]} continue
    set spot [free_spot $x $y $cluster_width]
    if {$spot ne {} && [lindex $spot 0] <= $reach} {
      add_cluster $index $x $y
      incr index
    }
  }
}
puts "spare cells: [expr {$index - $first_cluster}] clusters on the top's free grid points"

# Return 1 where a spare flop lies within a distance of a point
proc cluster_within {x y distance} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_flop [$inst getName]]} continue
    lassign [$inst getLocation] flop_x flop_y
    if {abs($flop_x - $x) < $distance && abs($flop_y - $y) < $distance} {
      return 1
    }
  }
  return 0
}

# Add a cluster every pitch along a line, where a free row lies within reach
proc add_line {x1 y1 x2 y2 start} {
  upvar index index pitch pitch reach reach cluster_width cluster_width
  upvar block block db db spare_gates spare_gates clock_net clock_net enable_net enable_net taken taken rows rows
  set vertical [expr {$x1 == $x2}]
  set length [expr {$vertical ? $y2 - $y1 : $x2 - $x1}]
  for {set step $start} {$step < $length} {incr step $pitch} {
    set x [expr {$vertical ? $x1 - $cluster_width / 2 : $x1 + $step}]
    set y [expr {$vertical ? $y1 + $step : $y1}]
    if {[cluster_within $x $y [expr {$pitch / 2}]]} continue
    set spot [free_spot $x $y $cluster_width]
    if {$spot ne {} && [lindex $spot 0] <= $reach} {
      add_cluster $index $x $y
      incr index
    }
  }
}

# Place clusters along the channels between the partitions, along the strip
# between tile 6 and the notch and along the strip between the notch and the
# partitions above it. The grid's points seldom fall into a 12 um channel,
# which holds the link stages and the lanes' buffers. A cluster is centred
# across a vertical channel, because the rows beside tile 6 are narrower than
# two clusters. The strip's clusters start a pitch higher, clear of its south
# end, where the lower merge's wires turn east. Points within half a pitch of
# a cluster are skipped, to keep the spares' share of the area.
set first_channel_cluster $index
foreach box $partition_boxes {
  lassign $box x1 y1 x2 y2
  set east ""
  set north ""
  foreach other $partition_boxes {
    lassign $other other_x1 other_y1
    if {$other_y1 == $y1 && $other_x1 > $x2 && ($east eq "" || $other_x1 < $east)} {
      set east $other_x1
    }
    if {$other_x1 == $x1 && $other_y1 > $y2 && ($north eq "" || $other_y1 < $north)} {
      set north $other_y1
    }
  }
  if {$east ne ""} {
    add_line [expr {($x2 + $east) / 2}] $y1 [expr {($x2 + $east) / 2}] $y2 [expr {$pitch / 2}]
  } elseif {$y1 < $notch_y && $x2 < $notch_x} {
    add_line [expr {($x2 + $notch_x) / 2}] $y1 [expr {($x2 + $notch_x) / 2}] $y2 [expr {3 * $pitch / 2}]
  }
  if {$north ne ""} {
    add_line $x1 [expr {($y2 + $north) / 2}] $x2 [expr {($y2 + $north) / 2}] [expr {$pitch / 2}]
  }
  if {$x1 >= $notch_x && $y1 > $notch_y} {
    add_line $x1 [expr {($y1 + $notch_y) / 2}] $x2 [expr {($y1 + $notch_y) / 2}] [expr {$pitch / 2}]
  }
}
puts "spare cells: [expr {$index - $first_channel_cluster}] clusters along the channels"

# Clock the spare flops from the core clock's root
set clock_root [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $clock_root
  }
}
global_connect

source [file join [file dirname [info script]] scan_stitch.tcl]
