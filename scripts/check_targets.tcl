# Threshold voltage mix, utilization and aspect of one level

set level $::env(CHECK_LEVEL)
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 25.0}]
set utilization_band [expr {[info exists ::env(UTILIZATION_BAND_PCT)] ? $::env(UTILIZATION_BAND_PCT) : {50 60}}]
set utilization_target 54
set aspect_range [expr {[info exists ::env(ASPECT_RANGE)] ? $::env(ASPECT_RANGE) : {1 2}}]
set failures 0
set_thread_count $::env(CHECK_THREADS)

proc verdict {ok text} {
  upvar #0 failures failures
  if {$ok} {
    puts "ok: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

if {![file exists $::env(CHECK_DB)]} {
  puts "FAIL: no design $::env(CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Count cells by threshold voltage and sum the areas, fill and decap left out
set cells 0
set fast 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} $name]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr fast
    }
  }
}
if {!$cells} {
  puts "FAIL: $level has no standard cells"
  exit 1
}

# Check the SLVT share of the level's own cells
set share [expr {100.0 * $fast / $cells}]
verdict [expr {$share <= $slvt_limit}] [format "%s: %d of %d cells SLVT, %.1f%%, at most %s%%" $level $fast $cells $share $slvt_limit]

# Check the partition's utilization and aspect
if {$level eq "seam_tile"} {
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  set used [expr {$cell_area + $tap_area + $macro_area}]
  set utilization [expr {100.0 * $used / $core_area}]
  lassign $utilization_band low high
  verdict [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%s: cells %.0f, taps %.0f and macros %.0f um2 fill %.1f%% of the %.2f x %.2f um core, target %d%%, allowed %s%% to %s%%" \
      $level $cell_area $tap_area $macro_area $utilization [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $utilization_target $low $high]

  set die [$block getDieArea]
  set aspect [expr {double([$die dy]) / [$die dx]}]
  lassign $aspect_range least most
  verdict [expr {$aspect >= $least && $aspect <= $most}] \
    [format "%s: die %.2f x %.2f um, height over width %.2f, allowed %s to %s" \
      $level [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $aspect $least $most]
}

if {$failures} {
  puts "targets $level: $failures failures"
  exit 1
}
puts "targets $level: clean"
