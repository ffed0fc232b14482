# Top clock balance

set block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set corner $::env(CLOCK_BALANCE_CORNERS)
set wires [expr {[info exists ::clock_balance_wires] ? $::clock_balance_wires : "placement"}]
set first_round [expr {[info exists ::clock_balance_first_round] ? $::clock_balance_first_round : 1}]

# Time the wires of the placement, of the global routes or of the routed
# metal. On routed metal the delay buffers of the last round are placed and
# routed first, because extraction stops on nets that lost their pins.
proc time_wires {wires} {
  if {$wires ne "extracted"} {
    estimate_parasitics -$wires
    return
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_balance_drc.rpt -verbose 0
  global_route -start_incremental
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file join $::env(RESULTS_DIR) clock_balance.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Take each partition's insertion at each balance corner from the mean clock
# arrival at its registers, which is written beside its timing view with
# their count
proc view_insertion {library} {
  set file_name [file rootname $library].insertion
  if {![file exists $file_name]} {
    utl::error FLW 951 "no register insertion beside $library"
  }
  set file [open $file_name]
  set value [lindex [string trim [read $file]] 0]
  close $file
  return $value
}
set insertion 0
foreach corner_name $corner view $::env(CLOCK_BALANCE_VIEWS) weight $::env(CLOCK_BALANCE_WEIGHTS) {
  set view_time [view_insertion $view]
  set insertion [expr {$insertion + $weight * $view_time}]
  puts [format "clock balance: partition insertion %.1f ps at the %s corner" $view_time $corner_name]
}

# Return the clock arrival at a pin, midway between early and late and
# summed over the balance corners with their weights, or {}
proc arrival {pin corners} {
  set sum 0
  foreach corner $corners weight $::env(CLOCK_BALANCE_WEIGHTS) {
    sta::with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\w+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      return {}
    }
    set sum [expr {$sum + $weight * ($early + $late) / 2}]
  }
  return $sum
}

# Walk up from a clock pin through the tree's buffers and the clock gates,
# and return the tap net, the rib group and the clock gate above it
proc tap_above {iterm} {
  set net [$iterm getNet]
  set tap ""
  set group ""
  set gate ""
  while {$net ne "NULL"} {
    if {$tap eq "" && [string match clock_tap_* [$net getName]]} {
      set tap [$net getName]
    }
    if {[regexp {^(clock_\w+_trunk_column[0-9]+_(local|north|south))_[0-9]+_net$} [$net getName] -> key]} {
      set group $key
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} break
    if {$gate eq "" && [string match ICG* [[$driver getMaster] getName]]} {
      set gate $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list $tap $group $gate]
}

# Average the arrivals under each tap, with the partition pins counted at
# their registers, and note each tap's rib group
proc tap_arrivals {corner insertion} {
  set times [dict create]
  set gate_times [dict create]
  set ::tap_group [dict create]
  set ::gate_tap [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [$inst findITerm clk]
      set offset $insertion
    } else {
      set pin [$inst findITerm CLK]
      set offset 0
      if {$pin eq "NULL" || [string match ICG* [$master getName]]} continue
    }
    lassign [tap_above $pin] tap group gate
    if {$tap eq ""} continue
    set time [arrival [get_pins [$inst getName]/[[$pin getMTerm] getName]] $corner]
    if {$time eq ""} continue
    dict lappend times $tap [expr {$time + $offset}]
    dict set ::tap_group $tap $group
    if {$gate ne ""} {
      dict lappend gate_times $gate $time
      dict set ::gate_tap $gate $tap
    }
  }
  set ::gate_means [dict map {gate values} $gate_times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  return [dict map {tap values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Put a chain of delay buffers ahead of an instance's input
set ::delay_index 0
proc delay_ahead {inst count} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  $iterm disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    while {[$block findInst "clock_delay_$::delay_index"] ne "NULL"} {
      incr ::delay_index
    }
    set buffer [odb::dbInst_create $block $::delay_master "clock_delay_$::delay_index"]
    set out [odb::dbNet_create $block "clock_delay_${::delay_index}_net"]
    $out setSigType CLOCK
    incr ::delay_index
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set net $out
  }
  $iterm connect $net
}

# Return the first node of a rib group
proc group_head {group} {
  set block [ord::get_db_block]
  foreach node {0 1} {
    set inst [$block findInst ${group}_$node]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 952 "no first node for $group"
}

# Delay the early taps towards the latest tap or clock gate of their clock, as
# timed before the first round: first at the shared
# head of each register trunk, then at each rib group, then at each tap and
# last at each clock gate, timing again each round. The shared delay is
# rounded down, so that no tap passes the latest, the others to the nearest
# stage.
set_propagated_clock [all_clocks]
set stage_delay $::env(CLOCK_DELAY_STAGE_PS)
set latest [dict create]
# Release only the tree cells that an earlier round kept from repair. The
# spare cells stay dont_touch: released, repair gave each spare input a tie
# cell of its own (1,395 more ties, and 4.4% of the top's area in spares).
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 0
    }
  }
}
for {set round $first_round} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  time_wires $wires
  set means [tap_arrivals $corner $insertion]
  dict for {tap mean} $means {
    regexp {^clock_(.+)_(partition|register)_trunk} [dict get $::tap_group $tap] -> clock
    dict set ::tap_clock $tap $clock
    if {$round == $first_round && (![dict exists $latest $clock] || $mean > [dict get $latest $clock])} {
      dict set latest $clock $mean
    }
  }
  if {$round == $first_round} {
    dict for {gate mean} $::gate_means {
      set clock [dict get $::tap_clock [dict get $::gate_tap $gate]]
      if {$mean > [dict get $latest $clock]} {
        dict set latest $clock $mean
      }
    }
  }
  dict for {clock time} $latest {
    set times [lmap {tap mean} $means {expr {[dict get $::tap_clock $tap] eq $clock ? $mean : [continue]}}]
    puts [format "clock balance: round %d, %s, %d taps from %.1f to %.1f ps, aim %.1f ps (weighted corner sum)" $round $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $time]
  }

  # Gather the gap of each tap by the place where it is to be delayed
  set gaps [dict create]
  dict for {tap mean} $means {
    set group [dict get $::tap_group $tap]
    set clock [dict get $::tap_clock $tap]
    set gap [expr {[dict get $latest $clock] - $mean}]
    if {$round == 1} {
      if {[string match clock_${clock}_register_trunk* $group]} {
        dict lappend gaps [$block findInst clock_${clock}_register_trunk_head] $gap
      }
    } elseif {$round == 2} {
      dict lappend gaps [group_head $group] $gap
    } elseif {$round <= $::env(CLOCK_BALANCE_ROUNDS) - 2} {
      foreach iterm [[$block findNet $tap] getITerms] {
        if {[$iterm isOutputSignal]} {
          dict lappend gaps [$iterm getInst] $gap
        }
      }
    }
  }
  if {$round > $::env(CLOCK_BALANCE_ROUNDS) - 2} {
    dict for {gate mean} $::gate_means {
      set clock [dict get $::tap_clock [dict get $::gate_tap $gate]]
      dict lappend gaps $gate [expr {[dict get $latest $clock] - $mean}]
    }
  }
  set nearest [expr {$round > 1 ? 0.5 : 0.0}]

  set added 0
  dict for {inst values} $gaps {
    set stages [expr {int([tcl::mathfunc::min {*}$values] / $stage_delay + $nearest)}]
    if {$stages >= 1} {
      delay_ahead $inst $stages
      incr added $stages
    }
  }
  puts "clock balance: $added stages added in round $round"
}
detailed_placement
time_wires $wires
set means [tap_arrivals $corner $insertion]
puts [format "clock balance: %d taps from %.1f to %.1f ps (weighted corner sum)" [dict size $means] \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]

# Keep timing repair off the balanced tree. Left free, setup repair skews the
# tree on purpose, and hold is then repaired again around that skew.
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tree_cells [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $tree_cells]
puts "clock balance: [llength $tree_cells] tree cells kept from repair"
