# Wire values for estimates: the platform's, with clock wires on M5

# The platform takes clock wires at 51 ohm/um, near M2's value, while the tree runs on M4 to M7; M5
# has 19 ohm/um. With the platform's value the tree builder sizes for wires three times too resistive.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
