# Spare cells of one level

set level $::env(CHECK_LEVEL)
set square_size [expr {[info exists ::env(SPARE_SQUARE_UM)] ? $::env(SPARE_SQUARE_UM) : 40.0}]
set area_limit [expr {[info exists ::env(SPARE_AREA_LIMIT_PCT)] ? $::env(SPARE_AREA_LIMIT_PCT) : 3.0}]
set clock_ports [dict get {seam_tile {clk} weser_tsc {clk reg_clk}} $level]
set failures 0
set_thread_count $::env(CHECK_THREADS)

proc fail {text} {
  upvar #0 failures failures
  puts "FAIL: $text"
  incr failures
}

# Read the final database, or a DEF with its LEFs
if {[info exists ::env(CHECK_DEF)]} {
  set source $::env(CHECK_DEF)
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  if {![file exists $source]} {
    puts "FAIL: no design $source"
    exit 1
  }
  read_def $source
} else {
  set source $::env(CHECK_DB)
  if {![file exists $source]} {
    puts "FAIL: no design $source"
    exit 1
  }
  read_db $source
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "spares $level: reading [file tail $source]"

# Return the kind of an instance: macro, physical (fill, decap, taps), spare or logic
proc kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    return physical
  }
  if {[regexp {^spare_\d+_} [$inst getName]]} {
    return spare
  }
  return logic
}

proc area {inst} {
  upvar #0 dbu dbu
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}
}

# Count the clusters and their area against the standard-cell area
set cell_area 0.0
set spare_area 0.0
set clusters [dict create]
set logic {}
foreach inst [$block getInsts] {
  set kind [kind $inst]
  if {$kind eq "spare"} {
    regexp {^spare_(\d+)_} [$inst getName] -> index
    dict lappend clusters $index $inst
    set spare_area [expr {$spare_area + [area $inst]}]
  } elseif {$kind eq "logic"} {
    lappend logic $inst
  }
  if {$kind in {spare logic}} {
    set cell_area [expr {$cell_area + [area $inst]}]
  }
}
set flops 0
set gates 0
dict for {index members} $clusters {
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
    } elseif {![string match TIE* $master]} {
      incr gates
    }
  }
}
puts "spares $level: [dict size $clusters] clusters, $flops flops and $gates gates"
if {![dict size $clusters]} {
  fail "$level has no spare cluster"
}
if {$cell_area <= 0} {
  puts "FAIL: $level has no standard cells"
  exit 1
}
set share [expr {100.0 * $spare_area / $cell_area}]
set verdict [expr {$share <= $area_limit ? "ok" : "FAIL"}]
puts [format "%s: spares of %s take %.1f um2 of %.1f um2 of standard cells, %.2f%%, at most %s%% (fill, decap and taps left out)" \
  $verdict $level $spare_area $cell_area $share $area_limit]
if {$verdict eq "FAIL"} {
  incr failures
}

# Cut the core into squares of about the given size
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set columns [expr {max(1, round($core_width / $square_size))}]
set rows [expr {max(1, round($core_height / $square_size))}]
set square_width [expr {$core_width / $columns}]
set square_height [expr {$core_height / $rows}]
puts [format "rule: the core of %.1f x %.1f um is cut into %d x %d squares of %.1f x %.1f um, and every square that holds placed logic must have a spare cluster in it or in one of its eight neighbours" \
  $core_width $core_height $columns $rows $square_width $square_height]

proc square {x y} {
  upvar #0 core core dbu dbu columns columns rows rows square_width square_width square_height square_height
  set column [expr {int(($x - [$core xMin]) / $dbu / $square_width)}]
  set row [expr {int(($y - [$core yMin]) / $dbu / $square_height)}]
  list [expr {min(max($column, 0), $columns - 1)}] [expr {min(max($row, 0), $rows - 1)}]
}

proc middle {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Mark the squares with logic and those with a cluster
set with_logic [dict create]
foreach inst $logic {
  if {![$inst isPlaced]} continue
  dict set with_logic [square {*}[middle [list $inst]]] 1
}
set with_spare [dict create]
dict for {index members} $clusters {
  if {![[lindex $members 0] isPlaced]} continue
  dict set with_spare [square {*}[middle $members]] 1
}

# Find the squares with logic that have no cluster within one square
set uncovered {}
foreach key [dict keys $with_logic] {
  lassign $key column row
  set covered 0
  for {set dx -1} {$dx <= 1 && !$covered} {incr dx} {
    for {set dy -1} {$dy <= 1 && !$covered} {incr dy} {
      if {[dict exists $with_spare [list [expr {$column + $dx}] [expr {$row + $dy}]]]} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    lappend uncovered [format "(%.0f, %.0f)" \
      [expr {[$core xMin] / $dbu + $column * $square_width}] [expr {[$core yMin] / $dbu + $row * $square_height}]]
  }
}
set spread "[dict size $with_logic] squares hold logic, [dict size $with_spare] hold a cluster"
if {[llength $uncovered]} {
  puts "squares without a cluster within one square, by south-west corner (um): [lsort $uncovered]"
  fail "$level spread: $spread, [llength $uncovered] squares with logic have no cluster within one square, at the south-west corners (um) [lrange [lsort $uncovered] 0 9]"
} else {
  puts "ok: $level spread: $spread, every square with logic is within one square of a cluster"
}

# Return the driver of a net, an instance or a port, or {} where it has none
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell [$iterm getInst]]
    }
  }
  return {}
}

# Walk from a pin's net up through buffers, inverters (the clock inverters
# that repair also takes) and clock gates to a
# port; return the port's name, the cells passed and the inversions, or {}
proc source_port {net} {
  set cells 0
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set found [driver $net]
    if {![llength $found]} {
      return {}
    }
    lassign $found type object
    if {$type eq "port"} {
      return [list [$object getName] $cells $inversions]
    }
    set master [[$object getMaster] getName]
    if {[regexp {^(CK)?BUF} $master]} {
      set net [[$object findITerm A] getNet]
    } elseif {[regexp {^(CK)?INV} $master]} {
      set net [[$object findITerm A] getNet]
      incr inversions
    } elseif {[string match ICG* $master]} {
      set net [[$object findITerm CLK] getNet]
    } else {
      return {}
    }
    incr cells
  }
  return {}
}

# Collect what a net reaches through buffers and inverters: scan inputs of
# flops, scan inputs of partitions and scan output ports
proc scan_loads {net} {
  set reached {}
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  for {set index 0} {$index < [llength $nets] && $index < 4096} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend reached [list port [$bterm getName] $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {$pin eq "SI"} {
        lappend reached [list flop $inst $iterm]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend reached [list block $inst $pin]
      } elseif {[regexp {^(CK)?(BUF|INV)} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
          dict set seen [$output getName] 1
          lappend nets $output
        }
      }
    }
  }
  return $reached
}

# Follow each scan chain from its scan_in port, through flops and partitions, to scan_out
set on_chain [dict create]
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  incr chains
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length < 100000} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads of [$net getName]"
      break
    }
    lassign [lindex $loads 0] type object detail
    if {$type eq "port"} {
      set end $object
      break
    }
    if {$type eq "block"} {
      set net [[$object findITerm [string map {scan_in scan_out} $detail]] getNet]
      continue
    }
    if {[dict exists $on_chain [$object getName]]} {
      set end "a loop at [$object getName]"
      break
    }
    dict set on_chain [$object getName] $chain
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "$level chain $chain ends at '$end' after $length flops"
  }
}
if {!$chains} {
  fail "$level has no scan_in port"
}

# Check that each spare flop is on a chain, on a clock leaf and on scan_en
set astray {}
foreach members [dict values $clusters] {
  foreach flop $members {
    if {![string match SDFH* [[$flop getMaster] getName]]} continue
    set name [$flop getName]
    set problems {}
    if {![dict exists $on_chain $name]} {
      lappend problems "on no chain"
    }
    set clock [[$flop findITerm CLK] getNet]
    set clock_source [expr {$clock eq "NULL" ? {} : [source_port $clock]}]
    if {![llength $clock_source] || [lindex $clock_source 0] ni $clock_ports || [lindex $clock_source 1] == 0 || [lindex $clock_source 2] % 2} {
      lappend problems "CLK not on a leaf of the $clock_ports tree"
    }
    set enable [[$flop findITerm SE] getNet]
    set enable_source [expr {$enable eq "NULL" ? {} : [source_port $enable]}]
    if {![llength $enable_source] || [lindex $enable_source 0] ne "scan_en" || [lindex $enable_source 2] % 2} {
      lappend problems "SE not driven from scan_en"
    }
    if {[llength $problems]} {
      lappend astray "$name [join $problems {, }]"
    }
  }
}
if {[llength $astray]} {
  fail "$level: [llength $astray] of $flops spare flops astray: [lrange $astray 0 4]"
} else {
  puts "ok: $level: $flops spare flops on the $chains chains, on clock leaves and on scan_en"
}

if {$failures} {
  puts "spares $level: $failures failures"
  exit 1
}
puts "spares $level: clean"
