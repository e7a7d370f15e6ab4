# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above at about 19, so delays are estimated on M5.
set_wire_rc -clock -layer M5
