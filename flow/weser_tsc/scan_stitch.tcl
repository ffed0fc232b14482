# Top scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the clock port behind a net, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Disconnect a pin from its net, and remove the net with its tie cell once nothing else is on it
proc release {object} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    return
  }
  $object disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

source $::env(PROJECT_ROOT)/flow/common/scan_nets.tcl

# Sort the scan flops by clock along a serpentine of horizontal bands from
# north to south, the northmost band running east from the west row's side
set band [expr {round(10.8 * $dbu)}]
set flops [dict create clk {} reg_clk {}]
set top_row 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 941 "scan flop [$inst getName] is clocked from '$clock', neither clk nor reg_clk"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set top_row [expr {max($top_row, $row)}]
  dict lappend flops $clock [list $row $x [$inst getName] $inst]
}
dict for {clock members} $flops {
  set keyed [lmap entry $members {
    lassign $entry row x name inst
    list $row [expr {($top_row - $row) % 2 ? -$x : $x}] $name $inst
  }]
  set order [lsort -integer -decreasing -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  dict set flops $clock [lmap entry $order {lindex $entry 3}]
}

# Check that the netlist carries chain i of the partitions from scan_in[i]
# round to tile 0, and return the net on tile 0's scan_out[i]
proc partition_chain {chain order} {
  set block [ord::get_db_block]
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set from "scan_in\[$chain\]"
  foreach tile $order {
    set inst [$block findInst u_tile$tile]
    set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    if {$source eq "NULL" || $net ne $source} {
      utl::error FLW 942 "u_tile$tile/scan_in\[$chain\] is not on the net of $from"
    }
    set source [[$inst findITerm "scan_out\[$chain\]"] getNet]
    set from "u_tile$tile/scan_out\[$chain\]"
  }
  if {$source eq "NULL"} {
    utl::error FLW 943 "$from drives no net"
  }
  return $source
}

# Thread the top's flops of one chain from a net to scan_out
proc stitch {chain source flops} {
  set block [ord::get_db_block]
  foreach inst $flops {
    set pin [$inst findITerm SI]
    release $pin
    $pin connect $source
    set source [output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  release $port
  $port connect $source
  puts "scan chain $chain: [llength $flops] top flops"
}

# Deal the clk flops to eight chains in turn along the serpentine, so that
# each chain sweeps the whole top after chain i of every partition. The RTL
# runs the partitions from the west row round to tile 0, next to the
# serpentine's start.
set core_flops [dict get $flops clk]
for {set chain 0} {$chain < 8} {incr chain} {
  set members {}
  for {set position $chain} {$position < [llength $core_flops]} {incr position 8} {
    lappend members [lindex $core_flops $position]
  }
  set source [partition_chain $chain {4 5 6 7 3 2 1 0}]

  # Rename tile 0's net, which carries the port's name from the RTL. Left so,
  # it would make the written netlists drive scan_out through an assign.
  $source rename "u_tile0_scan_out_$chain"
  stitch $chain $source $members
}

# Chain 8 holds the reg_clk flops alone
set port [$block findBTerm "scan_in\[8\]"]
set source [$port getNet]
if {$source eq "NULL"} {
  set source [odb::dbNet_create $block "scan_in\[8\]"]
  $port connect $source
}
stitch 8 $source [dict get $flops reg_clk]
