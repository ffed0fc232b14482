# Top supply drop with partition current along the pins

# The top's own cells draw nothing here: no Liberty is read, and sign-off's
# own analysis judges them. Only the partitions' current is spread.

set limit $::env(DROP_LIMIT_PCT)
set volts $::env(DROP_VOLTS)
set tile_watts [expr {$::env(DROP_TILE_MW) / 1000.0}]
set piece_um $::env(DROP_PIECE_UM)
set out_dir $::env(DROP_DIR)
set platform $::env(PLATFORM_DIR)

# Stop where an input is missing
foreach name {DROP_DEF DROP_TILE_LEF DROP_SOURCES} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: drop: no input $name"
    exit 1
  }
}

# Read the kit, the partition's view and the routed top
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(DROP_TILE_LEF)
read_def $::env(DROP_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Tie the supply pins of cells that repair added after the grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Take sheet and cut resistances from the kit's per-micron wire values
# at each layer's minimum width
set rc_file [open $platform/setRC.tcl]
while {[gets $rc_file line] >= 0} {
  if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name kohm]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$kohm * 1000.0 * [$layer getWidth] / $dbu}]
  } elseif {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kohm]} {
    [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
  }
}
close $rc_file
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
  set ohms [[$tech findLayer $name] getResistance]
  if {$ohms <= 0} {
    puts "FAIL: drop: no resistance for $name in the kit's values"
    exit 1
  }
  lappend resistances "$name [format %.3f $ohms]"
}
puts "drop: ohms a square or a cut: [join $resistances {, }]"

# Cut each supply pin shape of the partition into pieces of about one top
# strap pitch, so that its current enters the top's grid along the whole pin
# whether the abstract gives whole straps or pieces already
set master [[ord::get_db] findMaster seam_tile]
set step [expr {round($piece_um * $dbu)}]
set shapes_in 0
set pieces 0
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  foreach mpin [$term getMPins] {
    set shapes {}
    foreach box [$mpin getGeometry] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set count [expr {max(1, round(double($x1 - $x0) / $step))}]
      for {set i 0} {$i < $count} {incr i} {
        set start [expr {$x0 + round(double($x1 - $x0) * $i / $count)}]
        set end [expr {$x0 + round(double($x1 - $x0) * ($i + 1) / $count)}]
        odb::dbBox_create $mpin $layer $start $y0 $end $y1
        incr pieces
      }
      incr shapes_in
    }
  }
}
puts "drop: partition supply pins, $shapes_in shapes cut into $pieces pieces of about $piece_um um"

# Give each partition copy the power of its own sign-off run
set copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "seam_tile"} {
    psm::set_inst_power $inst [sta::cmd_scene] $tile_watts
    incr copies
  }
}
puts "drop: $copies partition copies at $::env(DROP_TILE_MW) mW each"

# Read the feed points of each supply from the sign-off configuration
set m7 [$tech findLayer M7]
set sources_file [open $::env(DROP_SOURCES)]
set sources_text [read $sources_file]
close $sources_file

# Analyze each supply fed at its feed points alone
set failed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {![regexp "sources\\.$net_name = \\\[(\[^\n\]*)\\\]" $sources_text -> list]} {
    puts "FAIL: drop: no feed points for $net_name"
    exit 1
  }
  set points [regexp -all -inline {\["M7", ([0-9.]+), ([0-9.]+)\]} $list]

  # Turn the net's pins into plain wires, then make the feed points its only pin
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_feed]
  }
  set pin [odb::dbBPin_create $port]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach {-> x y} $points {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set strap ""
    foreach candidate $straps {
      lassign $candidate x0 y0 x1 y1
      if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
        set strap $candidate
        break
      }
    }
    if {$strap eq ""} {
      puts "FAIL: drop: feed point ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) lies on no M7 strap of $net_name"
      exit 1
    }
    set half [expr {([lindex $strap 2] - [lindex $strap 0]) / 2}]
    odb::dbBox_create $pin $m7 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "drop: $net_name fed at [expr {[llength $points] / 3}] points"

  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $volts : 0}]
  set voltage_file $out_dir/$net_name.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net_name -voltage_file $voltage_file

  # Take the worst pin from the written voltages
  if {![file exists $voltage_file]} {
    puts "FAIL: drop: $net_name wrote no voltages"
    exit 1
  }
  set csv [open $voltage_file]
  gets $csv
  set worst 0.0
  set where ""
  set count 0
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
    incr count
  }
  close $csv
  if {!$count} {
    puts "FAIL: drop: $net_name has no pins in its voltages"
    exit 1
  }
  set percent [expr {100.0 * $worst / $volts}]
  set text [format "%s %.2f%% (%.1f mV) at %s, at most %.1f%%" $net_name $percent [expr {1000 * $worst}] $where $limit]
  if {$percent > $limit} {
    puts "FAIL: drop: $text"
    set failed 1
  } else {
    puts "ok: drop: $text"
  }
}

if {$failed} {
  exit 1
}
puts "drop: clean"
