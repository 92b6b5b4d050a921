# Clock wires on M5 for the tree builder's estimates

# The platform's clock wire values are 51 ohm/um, well above M5, which carries the tree.
set_wire_rc -clock -layer M5
