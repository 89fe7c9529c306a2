# Synthesis settings of the top, stamped with its RTL

# The configuration return and the tiles' request buses cross up to half the strip, about
# 300 ps of buffered wire, which synthesis reserves.
SYNTH_WIRE_RESERVE_PS = 300
