# Respin A1 from spare cells

read_db $::env(A0_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set_thread_count $::env(ECO_THREADS)
puts "eco: reading [file tail $::env(A0_DB)]"

# Open the global routes for an incremental pass
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# Index registers by their RTL name, without the suffix synthesis appends
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> name]} {
    dict set registers [string map {\\ {}} $name] $inst
  }
}

# Collect the free spares by cluster
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(gate\d+|flop)$} [$inst getName] -> cluster]} {
    dict set spares [$inst getName] [list $cluster [[$inst getMaster] getName]]
  }
}
set spare_total [dict size $spares]
puts "eco: $spare_total spare cells in [llength [lsort -unique [lmap {name info} $spares {lindex $info 0}]]] clusters"

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find a net by its plain name; the database keeps brackets escaped
proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_net {name} {
  set net [net_named $name]
  if {$net eq "NULL"} {
    utl::error FLW 931 "no net $name"
  }
  return $net
}

proc register_qn {name} {
  upvar #0 registers registers
  if {![dict exists $registers $name]} {
    utl::error FLW 932 "no register $name"
  }
  [[dict get $registers $name] findITerm QN] getNet
}

# Place a net at its driver, or at its first pin where it has none; {} for a net without pins
proc net_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  if {![llength [$net getITerms]]} {
    return {}
  }
  center [[lindex [$net getITerms] 0] getInst]
}

proc mean_location {nets} {
  set x 0
  set y 0
  set count 0
  foreach net $nets {
    set location [net_location $net]
    if {$location eq {}} continue
    lassign $location net_x net_y
    incr x $net_x
    incr y $net_y
    incr count
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

# Keep every net whose pins change, for rerouting
set touched [dict create]

# Spares, ties and their nets are dont_touch: lift it for the edit and set it again
proc connect {inst pin net} {
  upvar #0 touched touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [list $inst $net]
  if {$old ne "NULL"} {
    lappend held $old
  }
  set kept {}
  foreach object $held {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

proc disconnect {inst pin} {
  upvar #0 touched touched
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set kept [lsearch -all -inline -not [list [expr {[$inst isDoNotTouch] ? $inst : ""}] [expr {[$net isDoNotTouch] ? $net : ""}]] {}]
  foreach object $kept {
    $object setDoNotTouch 0
  }
  dict set touched [$net getName] 1
  $iterm disconnect
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# List the copies of a net through its buffers and inverters that have the
# given polarity (1 for inverted)
proc signal_copies {root inverted} {
  set copies {}
  set queue [list [list $root 0]]
  set seen [dict create [$root getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {$parity == $inverted} {
      lappend copies $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV)} [$master getName] -> kind]} continue
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
      dict set seen [$next getName] 1
      lappend queue [list $next [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
    }
  }
  return $copies
}

# Return the copy nearest to a point, {} where there is none
proc signal_copy {root inverted x y} {
  set best {}
  set best_distance 0
  foreach net [signal_copies $root $inverted] {
    lassign [net_location $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Ways to build each function from the spare cells: master and the pins
# that take the inputs by position. Pins left out stay on the cluster's tie.
set ways {
  xor   {{XOR2x1 {A 0 B 1}}}
  nand  {{NAND2x1 {A 0 B 1}} {AOI21x1 {A1 0 A2 1}}}
  nor   {{NOR2x1 {A 0 B 1}} {AOI21x1 {A1 0 A2 0 B 1}}}
  and   {{MAJx2 {A 0 B 1}} {AO22x1 {A1 0 A2 1}}}
  or    {{AO22x1 {A1 0 A2 0 B1 1 B2 1}}}
  inv   {{INVx1 {A 0}} {NAND2x1 {A 0 B 0}} {NOR2x1 {A 0 B 0}}}
  ao22  {{AO22x1 {A1 0 A2 1 B1 2 B2 3}}}
  aoi21 {{AOI21x1 {A1 0 A2 1 B 2}}}
  maj   {{MAJx2 {A 0 B 1 C 2}}}
}

# Distance from a point to the nearest free spare of a master, with the spare
proc nearest_spare {master x y {cluster ""}} {
  upvar #0 spares spares block block
  set best {}
  set best_distance 0
  dict for {name info} $spares {
    lassign $info spare_cluster spare_master
    if {$spare_master ne "${master}_ASAP7_75t_L" && $spare_master ne $master} continue
    if {$cluster ne "" && $spare_cluster ne $cluster} continue
    lassign [center [$block findInst $name]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# Count the spares each change takes
set used [dict create]

proc take_spare {name change} {
  upvar #0 spares spares used used block block
  dict unset spares $name
  dict lappend used $change $name
  return [$block findInst $name]
}

# Build one function from the nearest fitting spare and return its output net.
# An alternative way costs 2 um more than the cell of the function itself.
proc gate {change function inputs label {output ""}} {
  upvar #0 ways ways block block dbu dbu
  set points $inputs
  if {$output ne "" && [llength [$output getITerms]]} {
    lappend points $output
  }
  lassign [mean_location $points] x y
  set best {}
  set best_cost 0
  set penalty 0
  foreach way [dict get $ways $function] {
    lassign $way master pins
    lassign [nearest_spare $master $x $y] name distance
    if {$name ne {} && ($best eq {} || $distance + $penalty < $best_cost)} {
      set best [list $name $pins]
      set best_cost [expr {$distance + $penalty}]
    }
    incr penalty [expr {round(2 * $dbu)}]
  }

  # Build an exclusive OR as AOI21(a, b, NOR(a, b)) where a cluster with both is
  # nearer than any free XOR2 by more than 3 um
  if {$function eq "xor" && $::xor_pairs} {
    set pair_best {}
    foreach {name info} [dict filter $::spares script {name info} {string match AOI21* [lindex $info 1]}] {
      lassign [nearest_spare NOR2x1 $x $y [lindex $info 0]] nor_name distance
      if {$nor_name ne {} && ($pair_best eq {} || $distance < [lindex $pair_best 2])} {
        set pair_best [list $name $nor_name $distance]
      }
    }
    if {$pair_best ne {} && ($best eq {} || [lindex $pair_best 2] + round(3 * $dbu) < $best_cost)} {
      lassign $pair_best aoi_name nor_name
      set nor_net [gate_on $change $nor_name {A 0 B 1} $inputs ${label}_nor ""]
      return [gate_on $change $aoi_name {A1 0 A2 1 B 2} [concat $inputs $nor_net] $label $output]
    }
  }
  if {$best eq {}} {
    utl::error FLW 933 "no free spare for $function ($label)"
  }
  lassign $best name pins
  gate_on $change $name $pins $inputs $label $output
}

proc gate_on {change name pins inputs label output} {
  upvar #0 block block
  set inst [take_spare $name $change]
  dict for {pin index} $pins {
    connect $inst $pin [lindex $inputs $index]
  }
  if {$output eq ""} {
    set output [odb::dbNet_create $block eco_a1_$label]
  }
  connect $inst Y $output
  return $output
}

# Take the nearest free spare flop to the given nets and clock it with D
proc flop {change d_net near_nets} {
  upvar #0 block block
  lassign [mean_location $near_nets] x y
  lassign [nearest_spare SDFHx1 $x $y] name
  if {$name eq {}} {
    utl::error FLW 934 "no free spare flop"
  }
  set inst [take_spare $name $change]
  connect $inst D $d_net
  return $inst
}

# Round half to even in each lane. round_carry must arrive before
# integer_carry to meet setup through the adder's ripple, so the round-up is
# decided a stage early, from the sum registers' D nets, and held in a spare
# flop beside the adder. A0 keeps the low sum's registers of bits 7:0, which
# it does not read, for their D nets.
set hold_qn [register_qn hold]
foreach lane {0 1} {
  set change "rounding lane $lane"

  # Take the next fraction bits 9:8, its carry and the integer's LSB from the sum registers' D nets
  set xor_pairs 0
  foreach {name register bit} {low8 sum_low 8 low9 sum_low 9 low10 sum_low 10 high0 sum_high 0 high1 sum_high 1 high2 sum_high 2} {
    set $name [[[dict get $registers u_interpolator.$register\[$lane\]\[$bit\]] findITerm D] getNet]
  }
  set fraction8 [gate $change xor [list $low8 $high0] l${lane}_f8]
  set carry9 [gate $change and [list $low8 $high0] l${lane}_c9]
  set half9 [gate $change xor [list $low9 $high1] l${lane}_h9]
  set fraction9 [gate $change xor [list $half9 $carry9] l${lane}_f9]
  set integer_carry [gate $change maj [list $low9 $high1 $carry9] l${lane}_ic]
  set half10 [gate $change xor [list $low10 $high2] l${lane}_h10]
  set lsb [gate $change xor [list $half10 $integer_carry] l${lane}_lsb]

  # Decide the round-up. These gates take the nearest spares, because the
  # D nets arrive late behind the pipeline's hold mux.
  set zero [odb::dbNet_create $block eco_a1_l${lane}_zero]
  set neither [gate $change nor [list $fraction8 $lsb] l${lane}_neither]
  set above [gate $change nand [list $zero $neither] l${lane}_above]
  set truncate_next [gate $change nand [list $fraction9 $above] l${lane}_truncate]

  # Hold the decision while the pipeline holds, as sum_low does. The flop
  # keeps the truncate flag, so its QN is the round-up and drives round_carry
  # without a gate between.
  set tie [$block findInst u_interpolator.g_lane\[$lane\].u_round_option.u_tie]
  set round_carry [[$tie findITerm L] getNet]
  set flag_d [odb::dbNet_create $block eco_a1_l${lane}_truncate_d]
  set flag [flop $change $flag_d [list $round_carry $round_carry $truncate_next]]
  set round_up [[$flag findITerm QN] getNet]
  puts "eco: lane $lane round-up on [$flag getName]"
  lassign [net_location $round_up] x y
  set advance [signal_copy $hold_qn 0 $x $y]
  set hold [signal_copy $hold_qn 1 $x $y]
  if {$hold eq {}} {
    set hold [gate $change inv [list $advance] l${lane}_hold]
  }
  set truncate [gate $change inv [list $round_up] l${lane}_truncate_q]
  gate $change ao22 [list $advance $truncate_next $hold $truncate] l${lane}_truncate_mux $flag_d

  # Move round_carry's pins from the tie onto the flop's QN
  disconnect $tie L
  foreach iterm [$round_carry getITerms] {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $round_up
  }
  puts "eco: lane $lane round_carry taken from [$round_carry getName] to [$round_up getName]"
  $round_carry setDoNotTouch 0
  odb::dbNet_destroy $round_carry
}

# Join each lane's next low sum bits 7:0 into its zero flag
foreach lane {0 1} {
  set change "rounding lane $lane"
  set zero [net_named eco_a1_l${lane}_zero]
  set nor_terms {}
  foreach {first second} {0 1 2 3 4 5 6 7} index {0 1 2 3} {
    set first_net [[[dict get $registers u_interpolator.sum_low\[$lane\]\[$first\]] findITerm D] getNet]
    set second_net [[[dict get $registers u_interpolator.sum_low\[$lane\]\[$second\]] findITerm D] getNet]
    lappend nor_terms [gate $change nor [list $first_net $second_net] l${lane}_y$index]
  }
  set low_or [gate $change nand [lrange $nor_terms 0 1] l${lane}_t0]
  set high_or [gate $change nand [lrange $nor_terms 2 3] l${lane}_t1]
  gate $change nor [list $low_or $high_or] l${lane}_zero_or $zero
}

# Skip a band's update after a full-scale step, one sticky flag per direction
set change "tracker"
set tracker u_seam_tracker
set valid_n [register_qn $tracker.accumulate_valid]
set first_n [register_qn $tracker.accumulate_first]
set word6_n [register_qn $tracker.accumulate_word\[6\]]
set band_start [gate $change nor [list $valid_n $first_n] band_start]

# Find the enables' shared D logic, the reset term beside tracker_enable
set enable_h [dict get $registers $tracker.update_enable_horizontal]
set shared_d [[$enable_h findITerm D] getNet]
set shared_gate {}
foreach iterm [$shared_d getITerms] {
  if {[$iterm isOutputSignal]} {
    set shared_gate [$iterm getInst]
  }
}
if {$shared_gate eq {} || ![string match OR2* [[$shared_gate getMaster] getName]]} {
  utl::error FLW 935 "the update enables' D is not driven by an OR2"
}
set enable_copies [lmap net [signal_copies [register_qn u_tile_regs.tracker_enable] 1] {$net getName}]
set tracker_enable {}
set reset_term {}
foreach pin {A B} {
  set net [[$shared_gate findITerm $pin] getNet]
  if {[$net getName] in $enable_copies} {
    set tracker_enable $net
  } else {
    set reset_term $net
  }
}
if {$tracker_enable eq {} || $reset_term eq {}} {
  utl::error FLW 936 "no tracker_enable among the inputs of [$shared_gate getName]"
}

foreach direction {horizontal vertical} {
  set full_scale [find_net $tracker.full_scale_$direction]
  lassign [net_location $full_scale] x y
  if {$direction eq "horizontal"} {
    set word6 $word6_n
  } else {
    set word6 [signal_copy $word6_n 1 $x $y]
    if {$word6 eq {}} {
      set word6 [gate $change inv [list $word6_n] word6]
    }
  }

  # Clear the flag at the band's first step and set it on every full-scale step
  set sticky_d [odb::dbNet_create $block eco_a1_sticky_${direction}_d]
  set sticky [flop $change $sticky_d [list $full_scale $band_start]]
  set sticky_n [[$sticky findITerm QN] getNet]
  puts "eco: $direction sticky flag on [$sticky getName]"
  set kept [gate $change aoi21 [list $band_start $word6 $sticky_n] sticky_${direction}_kept]
  set clear_next [gate $change nor [list $full_scale $kept] sticky_${direction}_clear]
  gate $change inv [list $clear_next] sticky_${direction}_set $sticky_d

  # Feed the enable tracker_enable and not the flag's next value, reset to 1 as before
  set enable [dict get $registers $tracker.update_enable_$direction]
  set enable_d [odb::dbNet_create $block eco_a1_update_enable_${direction}_d]
  connect $enable D $enable_d
  gate $change ao22 [list $tracker_enable $clear_next $reset_term $reset_term] update_enable_${direction} $enable_d
}

# Report the spares taken and left
set gates_used 0
dict for {change names} $used {
  set flops [llength [lsearch -all -glob $names *_flop]]
  set gates [expr {[llength $names] - $flops}]
  incr gates_used $gates
  puts [format "eco: %-16s %3d spare gates, %d spare flops" $change $gates $flops]
}
set free_flops [llength [lsearch -all -glob [dict keys $spares] *_flop]]
puts "eco: spares left: [expr {[dict size $spares] - $free_flops}] gates and $free_flops flops of $spare_total cells"
foreach master [lsort -unique [lmap {name info} $spares {lindex $info 1}]] {
  puts "eco:   [llength [lsearch -all -index 1 [dict values $spares] $master]] $master"
}

# Reroute the touched nets
puts "eco: rerouting [dict size $touched] nets"
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(ECO_DIR)/route_drc.rpt
write_db $::env(ECO_DB)
puts "eco: wrote [file tail $::env(ECO_DB)]"
