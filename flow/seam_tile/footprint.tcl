# Seam tile macros and pins

# Read the core edges in microns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort $found
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Find the macros by master, in name order
set row_banks [macros_of fakeram_256x64]
set profiles [macros_of fakeram_256x128]
set band_sums [macros_of fakeregfile_128x64]
if {[llength $row_banks] != 4 || [llength $profiles] != 2 || [llength $band_sums] != 1} {
  utl::error FLW 901 "expected 4 row banks, 2 profile memories and 1 band sum file"
}
lassign [macro_size fakeram_256x64] bank_width bank_height
lassign [macro_size fakeram_256x128] profile_width profile_height
lassign [macro_size fakeregfile_128x64] sums_width sums_height

# Pins of every macro are on its west edge, so MY turns them east.

# Keep a gap between each profile memory and the bank below it
set stack_gap $::env(MACRO_STACK_GAP_UM)

# Place the west column: profile memory at the north end, a row bank below
set west_bank_bottom [expr {$core_top - $profile_height - $stack_gap - $bank_height}]
place_macro -macro_name [lindex $profiles 0] -location [list $core_left [expr {$core_top - $profile_height}]] -orientation MY
place_macro -macro_name [lindex $row_banks 2] -location [list $core_left $west_bank_bottom] -orientation MY

# Place the east column: profile memory, row bank, then the band sum file
set east_bank_bottom [expr {$core_top - $profile_height - $stack_gap - $bank_height}]
place_macro -macro_name [lindex $profiles 1] -location [list [expr {$core_right - $profile_width}] [expr {$core_top - $profile_height}]] -orientation R0
place_macro -macro_name [lindex $row_banks 3] -location [list [expr {$core_right - $bank_width}] $east_bank_bottom] -orientation R0
place_macro -macro_name [lindex $band_sums 0] -location [list [expr {$core_right - $sums_width}] [expr {$east_bank_bottom - $sums_height}]] -orientation R0

# Pin counts of the south edge, west and east of the banks
set south_west_ports [concat [get_ports col_tx_*] [get_ports out_*]]
set south_east_ports [concat [get_ports row_*] [get_ports col_rx_*]]
set west_count [llength $south_west_ports]
set east_count [llength $south_east_ports]

# Place the south banks facing each other across the corridor, splitting the free edge by pin count
set corridor 12.0
set free_south [expr {$core_right - $core_left - 2 * $bank_width - $corridor}]
set south_left [expr {$core_left + round($free_south * $west_count / double($west_count + $east_count) / 0.054) * 0.054}]
set south_right [expr {$south_left + $bank_width + $corridor}]
place_macro -macro_name [lindex $row_banks 0] -location [list $south_left $core_bottom] -orientation MY
place_macro -macro_name [lindex $row_banks 1] -location [list $south_right $core_bottom] -orientation R0

# Fix the macros
foreach inst [concat $row_banks $profiles $band_sums] {
  [$block findInst $inst] setPlacementStatus FIRM
}

# Keep half of a strip beside each pin edge free for hold buffers
set strip 4.0
foreach inst [concat $row_banks $profiles $band_sums] {
  set box [[$block findInst $inst] getBBox]
  set low [$box yMin]
  set high [$box yMax]
  if {[[$block findInst $inst] getOrient] eq "MY"} {
    set near [$box xMax]
    set far [expr {$near + round($strip * $dbu)}]
  } else {
    set far [$box xMin]
    set near [expr {$far - round($strip * $dbu)}]
  }
  set keepout [odb::dbBlockage_create $block $near $low $far $high]
  $keepout setMaxDensity 50
}

# Constrain each pin group to a free edge stretch, in bus order
proc pin_region {edge begin end ports} {
  set names [lmap port $ports {get_name $port}]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $begin $end]
  set_io_pin_constraint -pin_names $names -group -order
}

proc split_edge {edge begin end groups} {
  set total 0
  foreach ports $groups { incr total [llength $ports] }
  set at $begin
  foreach ports $groups {
    set next [expr {$at + ($end - $begin) * [llength $ports] / double($total)}]
    pin_region $edge $at $next $ports
    set at $next
  }
}

# Tile input on the north edge between the profile memories
split_edge top [expr {$core_left + $profile_width + 2}] [expr {$core_right - $profile_width - 2}] [list [get_ports s_axis_*]]

# Output lane and links on the south edge, beside the banks
split_edge bottom [expr {$core_left + 1}] [expr {$south_left - 2}] [list [get_ports col_tx_*] [get_ports out_*]]
split_edge bottom [expr {$south_right + $bank_width + 2}] [expr {$core_right - 1}] [list [get_ports row_tx_*] [get_ports row_rx_*] [get_ports col_rx_*]]

# Sequencer, register bus, clock, reset, static and scan ports on the west edge below the row bank
set west_groups [list \
  [get_ports seq_*] \
  [get_ports cfg_*] \
  [get_ports {clk rst_n tile_id* frame_bands* seam_open*}] \
  [get_ports {scan_* test_mode}]]
split_edge left [expr {$core_bottom + 1}] [expr {$west_bank_bottom - 2}] $west_groups

place_pins -hor_layers M4 -ver_layers M5 -exclude right:*
