# Before the clock tree

# Estimate clock wires on M5, where the tree is routed, and not at the
# platform's clock wire value, which is more than twice M5's resistance
set_wire_rc -clock -layer M5
