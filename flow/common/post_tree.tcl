# Timing after the clock tree

set block [ord::get_db_block]

# Count the inverters between a clock net and the port, or return -1 where a
# clock gate or any other cell lies on the way
proc clock_inversions {net} {
  set count 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $count
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr count
    } elseif {![string match BUF* $master]} {
      return -1
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return -1
    }
  }
}

# Step up a clock net through the given number of tree buffers
proc feed_net {net stages} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Find the buffers that drive register clock pins
set leaf_feeds {}
set seen [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set leaf [$iterm getInst]
    if {[dict exists $seen [$leaf getName]] || ![string match BUF* [[$leaf getMaster] getName]]} continue
    dict set seen [$leaf getName] 1
    set feed [feed_net [[$leaf findITerm A] getNet] [expr {$::env(MACRO_CLOCK_AHEAD) - 1}]]
    set inversions [clock_inversions $feed]
    if {$inversions >= 0 && $inversions % 2 == 0} {
      lassign [$leaf getLocation] x y
      lappend leaf_feeds [list $x $y $feed [$leaf getName]]
    }
  }
}
if {![llength $leaf_feeds]} {
  utl::error FLW 942 "no leaf buffer of the register tree to hang the macros on"
}

# Give each memory a clock buffer of its own, fed from the tree the given
# number of stages above the nearest leaf buffer. The early clock takes some of
# the 50 ps hold of the memory inputs off the hold buffers and gives the 218 ps
# read more time, and the 25 fF pins stay off the trunk. The buffer stands
# beside the feed net's sink nearest the memory, so that the long wire to the
# memory hangs on the buffer. Placed beside the memory, three of them once
# added 100 um to one balanced net of the tree and made its registers 25 ps late.
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set memories [dict create]
foreach pin $::detached_macro_clocks {
  lassign $pin inst_name pin_name
  dict lappend memories $inst_name $pin_name
}
set index 0
dict for {inst_name pin_names} $memories {
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach feed $leaf_feeds {
    lassign $feed leaf_x leaf_y net leaf_name
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $leaf_name]
    }
  }
  lassign $best distance feed_net leaf_name

  # Find the feed net's sink nearest the memory
  set site ""
  foreach iterm [$feed_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set sink_distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$site eq "" || $sink_distance < [lindex $site 0]} {
      set site [list $sink_distance $sink_x $sink_y]
    }
  }
  lassign $site sink_distance buffer_x buffer_y

  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set clock_net [odb::dbNet_create $block macro_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $clock_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $clock_net
  }
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  puts [format "macro clocks: %s from %s, beside %s" $inst_name [$feed_net getName] $leaf_name]
  incr index
}
global_connect
detailed_placement

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Keep the buffers at the data ports. Repair otherwise removes some of them
# and rebuilds the logic behind the pins, which then meets the port unbuffered.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
