# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "no scan_en net to join the scan flops to"
}

# Leave synchronizer stages out of the chains
set unscanned [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
proc excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace every other DFFHQN by its SDFH twin under the same name. A flop
# kept from the floorplan's dead-logic removal is released here, because the
# chains and the clock tree must connect it.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    continue
  }
  if {[excluded [$inst getName] $unscanned]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# Leave no plain flop behind
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![excluded [$inst getName] $unscanned]} {
    utl::error FLW 912 "[$inst getName] is a [[$inst getMaster] getName] with no scan twin"
  }
}
puts "scan swap: $swapped flops"
