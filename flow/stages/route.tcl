# Detailed route stage

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $flow_root/flow/common/libraries.tcl

read_db $build/grt.odb
set clock_tree_built 1
source $flow_root/flow/common/constraints.tcl
source $flow_root/flow/common/rc.tcl
set_propagated_clock [all_clocks]

# Route in detail on the level's layers
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -verbose 1

write_db $build/route.odb
write_def $build/route.def
