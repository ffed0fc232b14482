# Top die from the partition

source [file join [file dirname [info script]] outline.tcl]

# Bar the cells that repair must not use, from the floorplan's first repair on
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set master [[$block findInst u_tile0] getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]

# Size the box for the north row of five, with a side margin of 6 um
set row_width [expr {5 * $width + 4 * $::max_channel}]
set die_height [expr {($row_width + 12.0) / 1.5}]

# Grow the height until the north row clears the notch's strip and leaves
# 8 um at the north edge for the input slices of tiles 4 to 6
# The height steps by 10.8 um, so that the notch's corner and the die's
# corners fall on the row and site grid.
set step 10.8
set north_margin 8.0
set die_height [snap_up $die_height $step]
while {[snap_up [expr {0.6 * $die_height + $::notch_strip}] $::partition_grid_y] + $height > $die_height - $north_margin} {
  set die_height [expr {$die_height + $step}]
}
set die_width [expr {1.5 * $die_height}]
set notch_x [expr {0.6 * $die_width}]
set notch_y [expr {0.6 * $die_height}]

# Keep the core 1.08 um inside every edge of the L
proc corners {x1 y1 x2 y2 x3 y3} {
  return [lmap value [list $x1 $y1 $x2 $y1 $x2 $y2 $x3 $y2 $x3 $y3 $x1 $y3] {format %.3f $value}]
}
set margin 1.08
set ::env(DIE_AREA) [corners 0 0 $notch_x $notch_y $die_width $die_height]
set ::env(CORE_AREA) [corners $margin $margin [expr {$notch_x - $margin}] [expr {$notch_y + $margin}] \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "die: partition %.3f x %.3f um, die %.2f x %.2f um, notch east of x = %.2f um and south of y = %.2f um" \
  $width $height $die_width $die_height $notch_x $notch_y]
