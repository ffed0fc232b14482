# Block synthesis

# Take the top, the output folder, the SDC and the sources
lassign $argv top out_dir sdc_file
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count 4

# Read the slow corner in LVT, macros last
foreach name {
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  fakeram_256x64.lib
  fakeram_256x128.lib
  fakeregfile_128x64.lib
} {
  read_liberty $lib_dir/$name
}

# Read wire values from the technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

# Bar every flop but DFFHQNx1, whose scan twin SDFHx1 is swapped in after the floorplan.
# DFFASRHQNx1 stays free for the reset synchronizers, which are not scanned.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DHL* DLL*
}

proc setting {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# Read the design, leaving the named modules as boxes
set box_args {}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend box_args -blackbox $box
}
read_rtl -top $top {*}$box_args {*}$sources

# Keep registers by name and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the respin's adders whole
foreach module [setting SYNTH_KEEP_MODULES] {
  set_keep_hierarchy $module
}

read_sdc -read_dir /opt/signoff $sdc_file

# Keep the respin's nets
foreach pattern [setting SYNTH_KEEP_NETS] {
  set nets [get_nets -hierarchical $pattern]
  if {[llength $nets] == 0} {
    error "no net matches $pattern"
  }
  set_dont_touch $nets
}

# Keep the instantiated clock gates, also those held open, and the metal-option ties
set kept_cells [get_cells -hierarchical -filter "ref_name =~ ICG* || ref_name =~ TIE*"]
puts "keeping [llength $kept_cells] instantiated clock gates and ties"
if {[llength $kept_cells] > 0} {
  set_dont_touch $kept_cells
}

# Build and write
synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
