# Wire estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, where the tree is routed. The platform's clock
# value of 51 ohm/um is M1's and makes the tree look slow.
set_wire_rc -clock -layer M5
