# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, over twice the resistance of M5, which the trunks take.
set_wire_rc -clock -layer M5
