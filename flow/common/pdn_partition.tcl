# Partition power grid

# Join supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5, M6 straps as the block's supply pins.
# The M5 straps come at half the M6 pitch, because the band sum file is only
# 8.4 um wide and fed from its M4 bars where M5 crosses them: at 5.4 um its
# static drop read 1.2% of the supply, over the partition's share of 1%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the memories' M4 supply bars from the M5 straps over them
define_pdn_grid -name memories -voltage_domains CORE -macro -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid memories -layers {M4 M5}
