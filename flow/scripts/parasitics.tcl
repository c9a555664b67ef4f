source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The kit's estimate takes 51 ohm/um for clock wires. Trees are routed on
# M5 (19 ohm/um), so the estimate follows that layer.
set_wire_rc -clock -layer M5
