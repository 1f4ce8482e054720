# Clock wire estimate for the tree

# Estimate clock wires as M5, because the tree is routed on the upper
# layers and the platform's default of about 51 ohm/um made the builder
# insert far more buffers and delay than the routed tree needs.
set_wire_rc -clock -layer M5
