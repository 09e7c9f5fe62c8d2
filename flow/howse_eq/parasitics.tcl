# Wire values for estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated on M5 (19 ohm/um), not on the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5

# The top's long nets run on M6 and M7, so signal wires are estimated on M6.
set_wire_rc -signal -layer M6
