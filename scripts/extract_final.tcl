# Parasitics of a final database

set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set_thread_count $::env(CHECK_THREADS)

if {![file exists $database]} {
  puts "FAIL: no final database $database"
  exit 1
}

# Extract the routed metal once, for both corners, from the kit's one rule set
read_db $database
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir [file dirname $spef]
write_spef $spef
puts "parasitics: [file tail $database] to $spef"
