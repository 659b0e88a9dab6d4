# Wire values for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at about 51 ohm/um, while the tree is
# routed on M4 to M6. Estimate them as M5 (19 ohm/um), or the tree comes out
# oversized and late.
set_wire_rc -clock -layer M5
