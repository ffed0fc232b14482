# Placement regions

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] links.tcl]

set block [ord::get_db_block]
lassign [notch_corner] notch_x notch_y
set halo 1.08

# Make a placement region of one box with one group of instances
proc make_region {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# Return the cells of one instance of the RTL that no region holds yet
proc cells_under {instance} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$instance\[./\]*" [$inst getName]] && [$inst getGroup] == "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

# Spread registers along a box in pin order, one region for each piece
proc spread_along {name box axis registers} {
  lassign $box x1 y1 x2 y2
  set length [expr {$axis == "x" ? $x2 - $x1 : $y2 - $y1}]
  set pieces [expr {max(1, int($length / $::piece_length))}]
  set step [expr {$length / $pieces}]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set members {}
    foreach direction $registers {
      set count [llength $direction]
      foreach inst [lrange $direction [expr {$piece * $count / $pieces}] [expr {($piece + 1) * $count / $pieces - 1}]] {
        lappend members $inst
      }
    }
    if {$axis == "x"} {
      set part [list [expr {$x1 + $piece * $step}] $y1 [expr {$x1 + ($piece + 1) * $step}] $y2]
    } else {
      set part [list $x1 [expr {$y1 + $piece * $step}] $x2 [expr {$y1 + ($piece + 1) * $step}]]
    }
    make_region "${name}_$piece" $part $members
  }
  puts [format "Regions: %s, %d registers in %d pieces of %.1f um" $name [llength [concat {*}$registers]] $pieces $step]
}
set ::piece_length 15.0

# Outlines of the placed partitions in microns
foreach tile {0 1 2 3 4 5 6 7} {
  set box [[$block findInst u_tile$tile] getBBox]
  dict set outline $tile [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc edge {outline tile side} {
  set index [dict get {west 0 south 1 east 2 north 3} $side]
  return [lindex [dict get $outline $tile] $index]
}

# Sort the exchange switch's registers by link and bit
set links [link_registers]
proc by_bit {links key} {
  if {![dict exists $links $key]} {
    error "no link stage found for $key"
  }
  return [dict get $links $key]
}

# Row links 0-4, 1-5 and 2-6 along the channel between the rows
# The stages take the middle of the channel so that buffers still fit beside them.
foreach tile {0 1 2} {
  set low [expr {[edge $outline [expr {$tile + 4}] north] + $halo}]
  set high [expr {[edge $outline $tile south] - $halo}]
  set quarter [expr {($high - $low) / 4}]
  set box [list [edge $outline $tile west] [expr {$low + $quarter}] [edge $outline $tile east] [expr {$high - $quarter}]]
  spread_along "row_link_$tile" $box x [list [by_bit $links row$tile] [by_bit $links row[expr {$tile + 4}]]]
}

# Column links inside each row along the channel they cross
foreach tile {0 1 2 4 5} {
  set east [expr {$tile + 1}]
  set low [expr {[edge $outline $tile east] + $halo}]
  set high [expr {[edge $outline $east west] - $halo}]
  set quarter [expr {($high - $low) / 4}]
  set box [list [expr {$low + $quarter}] [edge $outline $tile south] [expr {$high - $quarter}] [edge $outline $tile north]]
  spread_along "column_link_$tile" $box y [list [by_bit $links col$tile]]
}

# Output registers in a row beside their pins, each in a piece of the edge
# that holds its own pin
# The row is 1.62 um deep and the lower merge stops as far again from it, so
# that the buffers after the registers fit in between: cells outside a region
# are kept out of it.
set row_depth 1.62
foreach {bus side} {upper notch_top lower notch_side} {
  set pieces {}
  foreach pair [output_registers $bus] {
    lassign $pair chain bterm
    set box [$bterm getBBox]
    set position [microns [expr {$side == "notch_top" ? [$box xCenter] : [$box yCenter]}]]
    set piece [expr {int(floor($position / $::piece_length))}]
    dict lappend pieces $piece [lindex $chain 0]
    dict set output_piece $bus [lindex $chain 0] $piece
  }
  dict for {piece cells} $pieces {
    set low [expr {$piece * $::piece_length}]
    set high [expr {$low + $::piece_length}]
    if {$side == "notch_top"} {
      set box [list $low [expr {$notch_y + $halo}] $high [expr {$notch_y + $halo + $row_depth}]]
    } else {
      set box [list [expr {$notch_x - $halo - $row_depth}] $low [expr {$notch_x - $halo}] $high]
    }
    make_region "${bus}_output_$piece" $box $cells
  }
  puts [format "Regions: %s output, %d registers beside their pins in %d pieces" \
    $bus [llength [concat {*}[dict values $pieces]]] [dict size $pieces]]
}

# Upper merge storage in a band above its output row, each bit over the
# piece of its own output register
# The merge's read mux then stays beside the registers it feeds. Gathered at
# the inner corner, its far output registers missed by 270 ps.
set storage_low [expr {$notch_y + $halo + $row_depth + $halo}]
set storage_high [expr {$storage_low + 5.4}]
set storage {}
dict for {register piece} [dict get $output_piece upper] {
  foreach source [fanin_registers $register 8] {
    if {[string match "u_upper_merge.storage*" [$source getName]] && [$source getGroup] == "NULL"} {
      dict lappend storage $piece $source
    }
  }
}
dict for {piece cells} $storage {
  set low [expr {$piece * $::piece_length}]
  make_region "upper_storage_$piece" [list $low $storage_low [expr {$low + $::piece_length}] $storage_high] [lsort -unique $cells]
}
puts [format "Regions: upper merge storage, %d registers over their output pieces" [llength [concat {*}[dict values $storage]]]]

# Links around the notch in the strip above the storage
set band_low [expr {$storage_high + $halo}]
set band_high [expr {[edge $outline 3 south] - $halo}]
spread_along "row_link_3" [list [edge $outline 3 east] $band_low [edge $outline 7 east] $band_high] x \
  [list [by_bit $links row3] [by_bit $links row7]]
spread_along "column_link_6" [list $notch_x $band_low [edge $outline 3 east] $band_high] x \
  [list [by_bit $links col6]]

# Input slices of tiles 4 to 6 in the north margin beside their pins
set die_height [microns [[$block getDieArea] dy]]
set core_margin [microns [[$block getCoreArea] xMin]]
foreach tile {4 5 6} {
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[string match "tile${tile}_*" [$bterm getName]]} {
      lappend xs [microns [[$bterm getBBox] xCenter]]
    }
  }
  set box [list [expr {[tcl::mathfunc::min {*}$xs] - 4.0}] [expr {[edge $outline 0 north] + $halo}] \
    [expr {[tcl::mathfunc::max {*}$xs] + 4.0}] [expr {$die_height - $core_margin}]]
  set cells [cells_under u_slice$tile]
  make_region "input_slice_$tile" $box $cells
  puts [format "Regions: input slice %d, %d cells in the north margin" $tile [llength $cells]]
}

# Lower merge south of tile 6, beside its output column
# Left free, the merge gathers at the inner corner, where the channel between
# the rows already carries every lane and the links of tiles 2, 6 and 7. The
# area is 100 um wide: the whole width under tile 6 let the merge drift west,
# and its far output registers then missed by 140 ps instead of 42.
set merge_width 100.0
set merge_east [expr {$notch_x - $halo - 2 * $row_depth}]
set box [list [expr {$merge_east - $merge_width}] $core_margin $merge_east [expr {[edge $outline 6 south] - $halo}]]
set cells [cells_under u_lower_merge]

# Take in the merge's read mux and pointer logic, which synthesis leaves
# without the merge's name. Left out, the placer put about 330 of its cells in
# the strip beside tile 6, and global routing overflowed at the strip's end.
set registers {}
foreach inst [$block getInsts] {
  if {[string match "u_lower_merge.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
set logic [fanin_logic $registers 8]
make_region lower_merge $box [concat $cells $logic]
puts [format "Regions: lower merge, %d cells and %d cells of its logic south of tile 6" [llength $cells] [llength $logic]]

# First output stage of the west row south of its partition, under its pins
# Mirrored, these partitions face their outputs into the channel between the
# rows, which the north row's lanes and every row link already fill. With the
# first stage south of the partition, each lane runs straight across it on M7,
# the one layer that the partitions leave free.
set stage_depth 3.24
foreach tile {4 5 6} {
  set master [[$block findInst u_tile$tile] getMaster]
  set xs {}
  foreach mterm [$master getMTerms] {
    if {[string match out_* [$mterm getName]]} {
      lappend xs [expr {[edge $outline $tile west] + [microns [[$mterm getBBox] xCenter]]}]
    }
  }
  set cells {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match "output_path\\\[$tile\\\].u_*.stage\\\[0\\\]*" $name] && [$inst getGroup] == "NULL"} {
      lappend cells $inst
    }
  }
  set top [expr {[edge $outline $tile south] - $halo}]
  set box [list [expr {[tcl::mathfunc::min {*}$xs] - 2.0}] [expr {$top - $stage_depth}] [expr {[tcl::mathfunc::max {*}$xs] + 2.0}] $top]
  make_region "output_stage_$tile" $box $cells
  puts [format "Regions: first output stage of tile %d, %d registers south of the partition" $tile [llength $cells]]
}
