# Partition placement

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]

# Place the eight partitions in their slots
dict for {tile slot} [partition_slots] {
  lassign $slot x y orientation
  place_macro -macro_name u_tile$tile -location [list $x $y] -orientation $orientation -exact
  [$block findInst u_tile$tile] setPlacementStatus LOCKED
  puts [format "Partition u_tile%d at (%.3f, %.3f) um, %s" $tile $x $y $orientation]
}

# Check that no other block is left to the macro placer
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK" && ![$inst isFixed]} {
    error "block [$inst getName] has no slot"
  }
}
