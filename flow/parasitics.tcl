source $::env(PLATFORM_DIR)/setRC.tcl

# clock trunks run on M5, far below the platform's guess for clock wires
set_wire_rc -clock -layer M5

# M8 and M9 carry the power mesh alone, and the platform gives them no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
