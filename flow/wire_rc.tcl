# Layer and wire values for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire value (51 ohm/um) is an average over all layers, while the router puts clock
# nets on M4 and above. We estimate them as M5 (19 ohm/um), so that the tree is not oversized for wires
# it will not get.
set_wire_rc -clock -layer M5
