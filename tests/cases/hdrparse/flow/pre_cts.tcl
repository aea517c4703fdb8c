# The platform estimates clock wires at 51 ohm/um, and the tree is routed on M5 at about 19
set_wire_rc -clock -layer M5
