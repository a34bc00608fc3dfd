# Wire parasitics for estimates

source $platform_dir/setRC.tcl

# Estimate clock wires on M5, where the tree is routed, in place of the platform's average.
set_wire_rc -clock -layer M5

# Give M8 and M9 a resistance, which the platform leaves out, so that the grid can be analysed.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
