# CLOCK WIRE ESTIMATE
# The platform estimates every clock wire at 51 ohm/um. The tree is routed on M4 and above, where
# M5 and M6 carry 19 and 12 ohm/um, so the tree builder sizes its buffers against M5.
set_wire_rc -clock -layer M5
