# Floorplan and scan check

set platform $::env(PLATFORM_DIR)
set failures 0

proc fail {text} {
  upvar #0 failures failures
  puts "FAIL: $text"
  incr failures
}

proc pass {text} {
  puts "ok: $text"
}

# Read the flow settings
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

# Read the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
proc um {value} {
  upvar #0 dbu dbu
  expr {$value / $dbu}
}

# Take the core as the die less its margin, because a DEF gives only the rows' extent,
# which stops short of an edge that a macro column covers from end to end
set margin [expr {round([dict get $settings CORE_MARGIN_UM] * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]

# Check utilization of cells, taps and macros over the core
puts "checking utilization"
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$used / $core_area}]
set target [dict get $settings CORE_TARGET_UTILIZATION]
if {abs($utilization - $target) > 0.02} {
  fail [format "utilization %.3f, target %.2f" $utilization $target]
} else {
  pass [format "utilization %.3f of a %.1f x %.1f um core" $utilization [um [$core dx]] [um [$core dy]]]
}
set aspect [expr {double([$core dy]) / [$core dx]}]
if {$aspect < 1.0 || $aspect > 2.0} {
  fail [format "aspect %.2f outside 1 to 2" $aspect]
}

# Check that spares are there and stay within 3% of the cell area
set cell_area 0.0
set spare_area 0.0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    if {[string match SDFH* [$master getName]]} {
      incr spare_flops
    }
  }
}
set spare_share [expr {$spare_area / $cell_area}]
if {$spare_flops == 0 || $spare_share > 0.03} {
  fail [format "spares: %d flops, %.2f%% of the cell area" $spare_flops [expr {100 * $spare_share}]]
} else {
  pass [format "spares: %d clusters, %.2f%% of the cell area" $spare_flops [expr {100 * $spare_share}]]
}

# Find each macro's pin edge from its master and orientation
proc pin_side {inst} {
  set master [$inst getMaster]
  set low [$master getWidth]
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  set west [expr {$high < [$master getWidth] / 2}]
  if {[$inst getOrient] in {MY R180}} {
    set west [expr {!$west}]
  }
  expr {$west ? "west" : "east"}
}

# Check that every macro is fixed and turns its pins to the core
puts "checking macros"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set side [pin_side $inst]
  set name [$inst getName]
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {$side eq "west" && [$box xMin] - [$core xMin] < round(10 * $dbu)} {
    fail "$name turns its pins to the west edge"
  } elseif {$side eq "east" && [$core xMax] - [$box xMax] < round(10 * $dbu)} {
    fail "$name turns its pins to the east edge"
  } else {
    pass "$name faces $side, [$inst getOrient]"
  }
}

# Check that the two banks on the south edge face each other across the corridor
set south {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [[$inst getBBox] yMin] - [$core yMin] < round($dbu)} {
    lappend south $inst
  }
}
set south [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $south]
if {[llength $south] != 2} {
  fail "[llength $south] row banks on the south edge, expected 2"
} else {
  lassign $south left right
  set corridor [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  if {[pin_side $left] ne "east" || [pin_side $right] ne "west" || $corridor < 10} {
    fail [format "south banks do not face each other across a corridor (%.1f um)" $corridor]
  } else {
    pass [format "south banks face each other across %.1f um" $corridor]
  }
}

# Check the hold buffer keep-outs beside each pin edge
puts "checking keep-outs"
foreach inst $macros {
  set box [$inst getBBox]
  set edge [expr {[pin_side $inst] eq "east" ? [$box xMax] : [$box xMin]}]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100
        && ([$area xMin] == $edge || [$area xMax] == $edge)
        && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set found 1
    }
  }
  if {!$found} {
    fail "[$inst getName] has no partial keep-out along its pin edge"
  }
}

# Check that every pin is on its edge and clear of the macros
puts "checking pins"
proc expected_edge {name} {
  switch -glob -- $name {
    s_axis_* { return north }
    out_* - row_* - col_* { return south }
    VDD - VSS { return any }
    default { return west }
  }
}
set pin_failures 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set want [expected_edge $name]
  if {$want eq "any"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {$y >= [$die yMax] - 100 ? "north" : $y <= [$die yMin] + 100 ? "south" : $x <= [$die xMin] + 100 ? "west" : "east"}]
  if {$edge ne $want} {
    fail "$name is on the $edge edge, expected $want"
    incr pin_failures
    continue
  }
  foreach inst $macros {
    set macro_box [$inst getBBox]
    set covered [expr {$edge in {north south} ? ($x >= [$macro_box xMin] && $x <= [$macro_box xMax]) : ($y >= [$macro_box yMin] && $y <= [$macro_box yMax])}]
    set flush [expr {$edge eq "north" ? [$macro_box yMax] == [$core yMax] : $edge eq "south" ? [$macro_box yMin] == [$core yMin] : [$macro_box xMin] == [$core xMin]}]
    if {$covered && $flush} {
      fail "$name lies on the edge that [$inst getName] covers"
      incr pin_failures
    }
  }
}
if {$pin_failures == 0} {
  pass "[llength [$block getBTerms]] pins on their edges"
}

# Check layers: signal pins, supply pins and the flow's top layer
puts "checking layers"
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "[$bterm getName] has a pin on [$layer getName], above $top_layer"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $top_layer} {
        fail "supply pin [$bterm getName] on [$layer getName], expected $top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "[$net getName] has a strap on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Follow each scan chain from scan_in to scan_out
puts "checking scan chains"
# Repair may put buffers or inverter pairs between a flop and the next one in its chain
proc follow_buffers {net} {
  set reached [list [list $net 0]]
  for {set index 0} {$index < [llength $reached] && $index < 4096} {incr index} {
    lassign [lindex $reached $index] current inverted
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* $master]} {
        set flip 0
      } elseif {[string match INV* $master]} {
        set flip 1
      } else {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend reached [list $output [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $reached
}

proc next_in_chain {net} {
  foreach pair [follow_buffers $net] {
    lassign $pair tree_net inverted
    if {$inverted} continue
    foreach iterm [$tree_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$tree_net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
  }
  return {}
}

set chain_count [dict get $settings SCAN_CHAINS]
set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out_port eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$port getNet]
  set length 0
  set end ""
  while {1} {
    lassign [next_in_chain $net] kind object
    if {$kind ne "flop"} {
      set end $object
      break
    }
    if {[dict exists $visited [$object getName]]} {
      fail "chain $chain passes [$object getName] twice"
      break
    }
    dict set visited [$object getName] $chain
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at '$end', not at scan_out\[$chain\]"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $visited [$inst getName]]} {
    fail "[$inst getName] is in no chain"
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL"} {
    fail "[$inst getName] has no scan enable"
  }
}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a plain flop"
  }
}
if {[llength $lengths] == $chain_count && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are unbalanced: $lengths"
}
pass "$chain_count chains of $lengths flops, $scan_flops scan flops"

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: clean"
