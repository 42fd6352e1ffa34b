# Wire parasitics for estimates: the platform's, with clock wires as M5

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, while the tree is routed on M4 to M6 (M5 has 19).
set_wire_rc -clock -layer M5
