# Seam tile outline

# Bar the cells that repair must not use, from the floorplan's first repair on
set_dont_use $::env(DONT_USE_CELLS)

# Keep the metal-option ties and the respin's registers where synthesis put them
foreach pattern $::env(KEEP_CELLS) {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    utl::error FLW 902 "no cell matches $pattern"
  }
  set_dont_touch $cells
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum cells and macros, counting each flop as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_TARGET_UTILIZATION)}]

# Fit the east column: profile memory, gap, row bank and band sum file
proc macro_height {name} {
  set master [[ord::get_db] findMaster $name]
  expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set east_stack [expr {[macro_height fakeram_256x128] + $::env(MACRO_STACK_GAP_UM) + [macro_height fakeram_256x64] + [macro_height fakeregfile_128x64]}]

# Take the target aspect unless the east column needs more height
set row_height 0.270
set site_width 0.054
set height [expr {max(sqrt($core_area * $::env(CORE_ASPECT_TARGET)), $east_stack)}]
set height [expr {ceil($height / $row_height) * $row_height}]
set width [expr {ceil($core_area / $height / $site_width) * $site_width}]

set margin $::env(CORE_MARGIN_UM)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, aspect %.2f" \
  $cell_area $macro_area $width $height [expr {$height / $width}]]
