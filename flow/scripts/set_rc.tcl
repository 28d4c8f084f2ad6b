source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um. The tree is routed from M4
# up and mostly on M5, which has 19.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, and the grid analysis stops on
# that. These are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
