# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and mesh
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# M5 straps at half the M6 pitch. The top's rows are short stubs in the
# channels and strips, and at 10.8 um some were fed from one end only, which
# put 1.9% on their cells. Over the partitions the grid stops at their halos.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5

# M7 straps every 10.8 um a rail, across the partitions' M6 supply straps
# At a 40 um pitch the top dropped 3.9% and the partitions' centres 9.9%,
# because each partition's M6 straps were fed only where an M7 strap crossed.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.7

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the V6 cuts at 0.08 um, because the default arrays break the deck's
# cut spacing of 0.045 um
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08

# Partitions take their supply from the M7 straps that cross them
define_pdn_grid -name partition -macro -cells seam_tile -voltage_domains CORE -halo 1.08
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.08
