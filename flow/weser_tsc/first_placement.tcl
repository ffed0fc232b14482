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

# Place clusters along the channels between the partitions of each row
# The grid's points seldom fall into a 12 um channel, which holds the link
# stages and the lanes' buffers. The strip between tile 6 and the notch gets
# none: it carries the lower output north, and clusters there made its south
# end overflow in global routing.
set first_channel_cluster $index
foreach left $partition_boxes {
  lassign $left left_x1 left_y1 left_x2 left_y2
  set nearest ""
  foreach right $partition_boxes {
    lassign $right right_x1 right_y1
    if {$right_y1 != $left_y1 || $right_x1 <= $left_x2} continue
    if {$nearest eq "" || $right_x1 < $nearest} {
      set nearest $right_x1
    }
  }
  if {$nearest eq ""} continue
  set x [expr {($left_x2 + $nearest) / 2}]
  for {set y [expr {$left_y1 + $pitch / 2}]} {$y < $left_y2} {incr y $pitch} {
    set spot [free_spot $x $y $cluster_width]
    if {$spot ne {} && [lindex $spot 0] <= $reach} {
      add_cluster $index $x $y
      incr index
    }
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
