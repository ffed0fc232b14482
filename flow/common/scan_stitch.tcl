# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Order the flops along a serpentine of horizontal bands
set band [expr {round(10.8 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 931 "$count scan flops for $chains chains"
}

source $::env(PROJECT_ROOT)/flow/common/scan_nets.tcl

# Cut the order into equal chains, from scan_in[i] to scan_out[i]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]

  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $source
  }
  for {set position $first} {$position <= $last} {incr position} {
    set inst [lindex $flops $position 3]
    [$inst findITerm SI] connect $source
    set source [output_net $inst]
  }

  # Take scan_out[i] from its tie cell and give it the chain's last output
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $source
  if {$old ne "NULL" && $old ne $source && [llength [$old getITerms]] <= 1} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $old
  }
  puts "scan chain $chain: [expr {$last - $first + 1}] flops"
}
