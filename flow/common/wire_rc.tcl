# Wire estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, where the tree is routed. The platform's own
# clock estimate of 51.4 ohm/um is above every routing layer's but M1's
# (70.4 ohm/um) and makes the tree look slow.
set_wire_rc -clock -layer M5
