# Clock insertion delay and skew

source [file join [file dirname [info script]] load_level.tcl]
set label [dict get {tile seam_tile top "weser_tsc alone" flat "flat weser_tsc"} $level]
set failures 0

proc fail {text} {
  upvar #0 failures failures
  puts "FAIL: $text"
  incr failures
}

# The make files give each level's bound. The flat figures have no limit of
# their own.
if {$level eq "flat"} {
  set limit ""
} else {
  set limit $::env(CLOCK_SKEW_LIMIT_PS)
}

# Take derates and uncertainty off, since the bound is on the tree's own
# delays. Slack with them is judged by the sign-off timing.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# Leave out the clock gates' enable checks, because a gate is clocked ahead of its registers by design
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*} *]
if {[llength $gates]} {
  set_disable_timing -from CLK -to ENA $gates
  set_disable_timing -from CLK -to SE $gates
}

# Return {early late} of a clock's rising edge at a pin, or {} where the pin has none
proc rise_arrival {clock pin} {
  sta::with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Return 1 where the timer holds a pin at a constant
proc held {pin} {
  sta::with_output_to_variable text {report_constant $pin}
  return [regexp {\s[01]\s*$} [string trim $text]]
}

# Return the figure of a line of report_clock_skew, or {} where there is none
proc skew_figure {clock side} {
  set option [expr {$side eq "hold" ? "-hold" : "-setup"}]
  sta::with_output_to_variable text {report_clock_skew $option -clock $clock -digits 1}
  puts -nonewline $text
  if {[regexp "(-?\[0-9.\]+) $side skew" $text -> value]} {
    return [expr {abs($value)}]
  }
  return {}
}

# Sort each clock's sinks into registers, memories and partition copies
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set others {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $master] || $master eq "seam_tile"} {
      lappend others $pin
    } else {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    fail "$label $corner: $name reaches no register"
    continue
  }
  lappend clocks $name
  dict set sinks $name registers $registers
  dict set sinks $name others $others
}

# Report the memories' arrivals and the skew with them
foreach name $clocks {
  set memories {}
  foreach pin [dict get $sinks $name others] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend memories $pin
    }
  }
  if {![llength $memories]} continue
  set earliest ""
  set latest ""
  foreach pin $memories {
    set arrival [rise_arrival $name $pin]
    if {![llength $arrival]} {
      fail "$label $corner: no $name arrival at [get_full_name $pin]"
      continue
    }
    lassign $arrival early late
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
  }
  set setup [skew_figure $name setup]
  set hold [skew_figure $name hold]
  puts [format "%s %s %s: %d memory clock pins, insertion %.1f ps (%s) to %.1f ps (%s); skew on paths with the memories %s ps setup, %s ps hold" \
    $label $corner $name [llength $memories] {*}$earliest {*}$latest $setup $hold]
}

# Take memories and partition copies off the clock, so that only registers remain
foreach name $clocks {
  foreach pin [dict get $sinks $name others] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter {direction == input}] {
      set master [get_property [get_cells -of_objects $load] ref_name]
      if {[string match fake* $master] || $master eq "seam_tile"} {
        set_case_analysis 0 $load
      }
    }
  }
}

# Report the registers' insertion delay, its spread and the skew between registers on a path
foreach name $clocks {
  set earliest ""
  set latest ""
  set unread 0
  set stopped 0
  foreach pin [dict get $sinks $name registers] {
    set arrival [rise_arrival $name $pin]
    if {![llength $arrival] && [held $pin]} {
      incr stopped
      continue
    }
    if {![llength $arrival]} {
      incr unread
      continue
    }
    lassign $arrival early late
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
  }
  if {$unread} {
    fail "$label $corner: $unread $name register clock pins have no arrival"
  }
  if {$stopped} {
    puts "$label $corner $name: $stopped registers left out, their clock held constant"
  }
  if {$earliest eq ""} continue
  report_clock_latency -clock $name -digits 1
  set setup [skew_figure $name setup]
  set hold [skew_figure $name hold]
  set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "%s %s %s: %d registers, insertion %.1f ps (%s) to %.1f ps (%s), spread %.1f ps; skew on paths %s ps setup, %s ps hold" \
    $label $corner $name [llength [dict get $sinks $name registers]] {*}$earliest {*}$latest $spread $setup $hold]
  if {$setup eq "" || $hold eq ""} {
    fail "$label $corner: report_clock_skew gave no $name figure"
    continue
  }
  if {$limit ne ""} {
    set worst [expr {max($setup, $hold)}]
    if {$worst > $limit} {
      fail [format "%s %s %s: skew between registers on a path %.1f ps, over %s ps" $label $corner $name $worst $limit]
    } else {
      puts [format "ok: %s %s %s: skew between registers on a path %.1f ps, at most %s ps" $label $corner $name $worst $limit]
    }
  }
}

if {$failures} {
  puts "clocks $label $corner: $failures failures"
  exit 1
}
puts "clocks $label $corner: clean"
