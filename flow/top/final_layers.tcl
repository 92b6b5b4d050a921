# Resistance of the M8 and M9 mesh for the final report's drop analysis, which the platform
# leaves at zero, from the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
