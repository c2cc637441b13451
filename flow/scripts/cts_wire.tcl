# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and the tree is routed on M5 with
# about 19, so the tree builder would buffer for wires far slower than the real ones.
set_wire_rc -clock -layer M5
