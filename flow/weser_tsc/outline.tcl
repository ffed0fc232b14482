# Top outline and partition slots

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Return the die's vertices as {x y} pairs in database units
# The router hands the points over as a list of pairs and OpenROAD as a
# vector object, so both forms are read.
proc die_vertices {} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set vertices {}
  if {[llength $points] == 1 && [llength [lindex $points 0]] == 1} {
    for {set index 0} {$index < [$points size]} {incr index} {
      set point [$points get $index]
      lappend vertices [list [$point getX] [$point getY]]
    }
  } else {
    foreach point $points {
      lappend vertices [lrange $point 0 1]
    }
  }
  if {[llength $vertices] > 1 && [lindex $vertices 0] == [lindex $vertices end]} {
    set vertices [lrange $vertices 0 end-1]
  }
  return $vertices
}

# Find the inner corner of the L, which is the notch's north-west corner
proc notch_corner {} {
  set die [[ord::get_db_block] getDieArea]
  set points [die_vertices]
  foreach point $points {
    lassign $point x y
    if {$x == [$die xMin] || $x == [$die xMax] || $y == [$die yMin] || $y == [$die yMax]} {
      continue
    }
    if {[lsearch -exact $points [list $x [$die yMin]]] < 0 || [lsearch -exact $points [list [$die xMax] $y]] < 0} {
      error "the die's inner corner ([microns $x], [microns $y]) is not the corner of a south-east notch"
    }
    return [list [microns $x] [microns $y]]
  }
  error "the die has no notch: it must be an L"
}

# Place the partitions on a grid that keeps their edge pins on the routing
# tracks and their outlines on the row and site grid, also when mirrored
set ::partition_grid_x 0.432
set ::partition_grid_y 2.16
set ::max_channel 12.0

# Leave at least 14 um between the notch and the north row for the upper
# output registers and the links of tiles 3, 6 and 7
set ::notch_strip 14.0

# Return the offset from the grid that puts a mirrored partition's M4 pins
# on the M4 tracks. Mirrored, a pin comes to the origin plus the height less
# its own offset, and the height is no whole number of M4 pitches.
set ::m4_pitch 0.048
set ::m4_offset 0.012
set ::row_height 0.27

proc mirrored_offset_y {height} {
  for {set rows 0} {$rows * $::row_height < $::partition_grid_y} {incr rows} {
    set offset [expr {$rows * $::row_height}]
    set track [expr {($offset + $height - 2 * $::m4_offset) / $::m4_pitch}]
    if {abs($track - round($track)) < 1e-3} {
      return $offset
    }
  }
  error "no row offset puts the mirrored partition's pins on the M4 tracks"
}

# Return each tile's slot as {x y orientation}, lower left corner in microns
proc partition_slots {} {
  set block [ord::get_db_block]
  set master [[$block findInst u_tile0] getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set die_width [microns [[$block getDieArea] dx]]
  set die_height [microns [[$block getDieArea] dy]]
  lassign [notch_corner] notch_x notch_y

  # North row of five, centred in the die
  set pitch [snap_down [expr {$width + $::max_channel}] $::partition_grid_x]
  set row_width [expr {5 * $pitch - ($pitch - $width)}]
  set west [snap_down [expr {($die_width - $row_width) / 2.0}] $::partition_grid_x]
  set north_y [snap_up [expr {$notch_y + $::notch_strip}] $::partition_grid_y]
  if {$west < 2.0 || $north_y + $height > $die_height - 2.0} {
    error "the north row ($row_width x $height um above y = $north_y) does not fit in the die"
  }

  # West row of three, one channel below
  set mirror_y [mirrored_offset_y $height]
  set west_y [expr {[snap_up [expr {$north_y - $::max_channel - $height - $mirror_y}] $::partition_grid_y] + $mirror_y}]
  if {$west + 2 * $pitch + $width > $notch_x - 2.0 || $west_y < 2.0} {
    error "the west row does not fit beside the notch"
  }

  set slots {}
  foreach tile {0 1 2 3 7} column {0 1 2 3 4} {
    dict set slots $tile [list [expr {$west + $column * $pitch}] $north_y R0]
  }
  foreach tile {4 5 6} column {0 1 2} {
    dict set slots $tile [list [expr {$west + $column * $pitch}] $west_y MX]
  }
  return $slots
}
