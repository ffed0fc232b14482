# Top port window and hold padding

set pad_master [[ord::get_db] findMaster $::env(HOLD_PAD_CELL)]
set window $::env(CLOCK_PORT_WINDOW_PS)
set margin $::env(HOLD_PAD_MARGIN)
set port_margin $::env(HOLD_PAD_PORT_MARGIN)
set output_margin $::env(HOLD_PAD_OUTPUT_MARGIN)
set spef [file join $::env(RESULTS_DIR) 5_2_route_final.spef]
set ::final_script_dir [file dirname [info script]]

# Time the routed metal as extracted by OpenROAD, with the platform's via
# resistance. The router's own extraction reads the trunk lighter, so it
# timed some hold ends up to 36 ps better and a gate branch 18 ps earlier than
# sign-off did.
proc open_extraction {spef} {
  set def [file rootname $spef].def
  write_def $def
  set ::env(OPEN_EXTRACTION_DEF) $def
  set ::env(OPEN_EXTRACTION_SPEF) $spef
  exec openroad -no_splash -threads 1 -exit [file join $::final_script_dir open_extraction.tcl] \
    > [file rootname $spef].log 2>@1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Return the registers that a data port reaches or is reached from
proc port_registers {} {
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] ni {clk reg_clk scan_en test_mode rst_n reg_rst_n}} {
      lappend inputs $port
    }
  }
  set names [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
      [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  return $names
}

# Return the clock gate above a register, or else its tap buffer
proc branch_head {iterm} {
  lassign [tap_above $iterm] tap group gate
  if {$gate ne ""} {
    return $gate
  }
  if {$tap eq ""} {
    return ""
  }
  foreach pin [[[ord::get_db_block] findNet $tap] getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# Take the last delay buffer out from ahead of a branch head, or return 0.
# The balance marked both dont_touch, which the edit lifts for its own span.
proc drop_delay {head} {
  set input [$head findITerm A]
  if {$input eq "NULL"} {
    set input [$head findITerm CLK]
  }
  set net [$input getNet]
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "" || ![string match clock_delay_* [$driver getName]] || [llength [$net getITerms]] != 2} {
    return 0
  }
  set upstream [[$driver findITerm A] getNet]
  set kept [$head isDoNotTouch]
  $head setDoNotTouch 0
  $driver setDoNotTouch 0
  $input disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  $input connect $upstream
  $head setDoNotTouch $kept
  return 1
}

# Move every branch of port registers that lies outside the window around
# its clock's mean at the slow corner by one delay stage, where its other end
# stays inside. The mean is taken over all registers of the clock, the way
# sign-off takes it.
proc port_window {ports window} {
  set stage $::env(CLOCK_DELAY_STAGE_SLOW_PS)
  set moved 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set times [dict create]
    set heads [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_property [$pin instance] ref_name]
      if {$cell eq "seam_tile" || [string match fake* $cell] || [string match ICG* $cell]} continue
      sta::with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
      if {![regexp "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} continue
      set inst_name [get_full_name [$pin instance]]
      dict set times $inst_name [expr {($early + $late) / 2}]
    }
    if {![dict size $times]} continue
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]

    dict for {inst_name time} $times {
      if {![dict exists $ports $inst_name]} continue
      set inst [[ord::get_db_block] findInst $inst_name]
      set head [branch_head [$inst findITerm CLK]]
      if {$head ne ""} {
        dict lappend heads $head [expr {$time - $mean}]
      }
    }
    set worst 0
    dict for {head offsets} $heads {
      set late [tcl::mathfunc::max {*}$offsets]
      set early [tcl::mathfunc::min {*}$offsets]
      set worst [expr {max($worst, $late, -$early)}]
      if {$late > $window && $early > $stage - $window} {
        if {[drop_delay $head]} {
          puts [format "final timing: %s branch at %s up to %+.1f ps, one delay stage taken out" $name [$head getName] $late]
          incr moved
        } else {
          puts [format "final timing: %s branch at %s up to %+.1f ps, with no delay stage to take out" $name [$head getName] $late]
        }
      } elseif {$early < -$window && $late < $window - $stage} {
        set kept [$head isDoNotTouch]
        $head setDoNotTouch 0
        delay_ahead $head 1
        $head setDoNotTouch $kept
        puts [format "final timing: %s branch at %s down to %+.1f ps, one delay stage added" $name [$head getName] $early]
        incr moved
      }
    }
    puts [format "final timing: %s mean %.1f ps at the slow corner, port registers within %.1f ps of it" $name $mean $worst]
  }
  return $moved
}

# Pad each hold end under the margin at the fast corner with one buffer at
# its pin, where setup at the slow corner can take it. Paths from an input
# port have a margin of their own, because their budgets count from a
# reference register that this session chooses over both corners and
# sign-off at each corner alone. Paths to an output port have another, and
# are padded ahead of the port's buffer, because flat timing takes their
# reference from the partitions' registers, which come later at the fast
# corner than the top's own. Both modes are timed, and the functional one is
# left set.
proc pad_hold {margin port_margin output_margin master} {
  set padded 0
  foreach mode {1 0} {
    set_case_analysis $mode [get_ports {scan_en test_mode}]
    set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max [expr {max($margin, $port_margin, $output_margin)}]]
    set pins {}
    foreach end $ends {
      set pin [get_property $end endpoint]
      set end_pin $pin
      set hold [get_property $end slack]
      if {[$pin is_top_level_port]} {
        if {$hold >= $output_margin} continue
        set buffer [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$buffer eq ""} continue
        set pin [get_pins [get_full_name [$buffer instance]]/A]
      } elseif {![[get_property $end startpoint] is_top_level_port] && $hold >= $margin} {
        continue
      } elseif {$hold >= $port_margin} {
        continue
      }
      set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $end_pin] 0] slack]
      if {$setup < $::env(HOLD_PAD_SETUP_PS)} {
        puts [format "final timing: hold %.1f ps at %s left, setup %.1f ps" $hold [get_full_name $pin] $setup]
        continue
      }
      puts [format "final timing: hold %.1f ps at %s padded, setup %.1f ps" $hold [get_full_name $pin] $setup]
      lappend pins $pin
    }
    foreach pin [lsort -unique $pins] {
      insert_buffer -buffer_cell [$master getName] -load_pins [list $pin] -buffer_name hold_pad -net_name hold_pad_net
      incr padded
    }
  }
  return $padded
}

# Repeat on fresh parasitics until nothing moves
set ports [port_registers]
puts "final timing: [dict size $ports] port registers"
set changed 0
for {set round 1} {$round <= $::env(FINAL_TIMING_ROUNDS)} {incr round} {
  open_extraction $spef
  global_route -start_incremental
  set moved [port_window $ports $window]
  set padded [pad_hold $margin $port_margin $output_margin $pad_master]
  puts "final timing: round $round, $moved branches moved, $padded hold ends padded"
  set changed [expr {$moved + $padded}]
  if {!$changed} {
    global_route -end_incremental
    break
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_final_drc.rpt -verbose 0
}

# Time the last round's changes once more, without moving anything
if {$changed} {
  open_extraction $spef
  port_window $ports 1e9
  set worst [lindex [find_timing_paths -path_delay min -scenes fast] 0]
  puts [format "final timing: worst hold %.1f ps at %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  puts "final timing: changes of the last round timed, not mended"
}
