# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_gates {
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
  AO22x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L MAJx2_ASAP7_75t_L
}

# Take clock and scan enable from a placed scan flop
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    set enable_net [[$inst findITerm SE] getNet]
    break
  }
}

# Collect the fixed cells of each row, which spares must not overlap
set rows [$block getRows]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_spot {x y width} {
  upvar rows rows taken taken
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best ne {} && $distance >= [lindex $best 0]} continue
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set clear 0
    while {$left + $width <= [$box xMax]} {
      set clear 1
      foreach span [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}] {
        lassign $span low high
        if {$left < $high && $left + $width > $low} {
          set clear 0
          set left [expr {$low + ((($high - $low) + $site - 1) / $site) * $site}]
          break
        }
      }
      if {$clear} break
    }
    if {$clear} {
      set best [list $distance $left [$box yMin] [$row getOrient]]
    }
  }
  return $best
}

proc add_cluster {index x y} {
  upvar block block db db spare_gates spare_gates clock_net clock_net enable_net enable_net taken taken rows rows

  # Create the tie, the gates and the flop
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${index}_tie]
  set low [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1
  set cells [list $tie]
  set gate_index 0
  foreach master_name $spare_gates {
    set gate [odb::dbInst_create $block [$db findMaster $master_name] spare_${index}_gate$gate_index]
    foreach iterm [$gate getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $low
      }
    }
    $gate setDoNotTouch 1
    lappend cells $gate
    incr gate_index
  }

  # Hang the flop on the clock and the scan enable for the chains
  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] spare_${index}_flop]
  [$flop findITerm D] connect $low
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $enable_net
  lappend cells $flop

  # Place the cluster side by side in one free stretch of a row
  set width 0
  foreach cell $cells { incr width [[$cell getMaster] getWidth] }
  set spot [free_spot $x $y $width]
  if {$spot eq {}} {
    utl::error FLW 921 "no free row near $x $y for spare cluster $index"
  }
  lassign $spot distance left bottom orient
  foreach cell $cells {
    $cell setOrient $orient
    $cell setLocation $left $bottom
    $cell setPlacementStatus FIRM
    set right [expr {$left + [[$cell getMaster] getWidth]}]
    dict lappend taken $bottom [list $left $right]
    set left $right
  }
}

# Place clusters on a regular grid over the core, where a row piece can hold one
set cluster_width 0
foreach master_name [concat TIELOx1_ASAP7_75t_L $spare_gates SDFHx1_ASAP7_75t_L] {
  incr cluster_width [[$db findMaster $master_name] getWidth]
}
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
set index 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[free_spot $x $y $cluster_width] ne {}} {
      add_cluster $index $x $y
      incr index
    }
  }
}
set grid_clusters $index

# Add clusters at the middle of each unit that the respin changes
foreach pattern $::env(SPARE_FOCUS) {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] inst_x inst_y
      incr sum_x $inst_x
      incr sum_y $inst_y
      incr count
    }
  }
  if {$count == 0} {
    puts "spare cells: nothing matches $pattern"
    continue
  }
  set middle_x [expr {$sum_x / $count}]
  set middle_y [expr {$sum_y / $count}]
  foreach offset {-1 1} {
    add_cluster $index $middle_x [expr {$middle_y + $offset * 2 * round(0.27 * $dbu)}]
    incr index
  }
}
global_connect
puts "spare cells: $grid_clusters clusters on the grid, [expr {$index - $grid_clusters}] beside the respin's units"
