# Score tile: clock tree wire model

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M4 to M6 and M5 has 19 ohm/um. With the platform's figure the builder sizes
# the tree for wires far slower than it gets, so the tree is estimated as M5.
set_wire_rc -clock -layer M5
