# Wire parasitics for estimates: the kit's layer values, with clock wires as M5

source $::env(KIT_LAYER_RC)

# The platform prices clock wires at 51 ohm/um, while the tree is routed on M4 to M6 (M5 has 19).
set_wire_rc -clock -layer M5
