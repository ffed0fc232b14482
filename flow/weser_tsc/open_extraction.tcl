# Routed top parasitics in OpenROAD

read_lef $::env(TECH_LEF)
foreach vt {L SL R} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(OPEN_EXTRACTION_DEF)

# Give the cuts the platform's via resistance (ohms), which the technology
# LEF leaves out. Without it the trunk's stacked vias count for nothing.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OPEN_EXTRACTION_SPEF)
