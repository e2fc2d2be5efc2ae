source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, a blend of the lower layers. The tree's upper
# levels run on M5 (19 ohm/um), so estimate every clock wire as M5 to keep the tree from over-buffering.
set_wire_rc -clock -layer M5
