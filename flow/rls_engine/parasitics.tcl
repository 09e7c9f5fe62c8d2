# Wire values for estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated on M5 (19 ohm/um), not at the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5
