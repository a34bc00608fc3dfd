# Global route stage

set corners {SS FF}
source $::env(FLOW_ROOT)/flow/common/session.tcl
source $flow_root/flow/common/libraries.tcl

read_db $build/cts.odb
set clock_tree_built 1
source $flow_root/flow/common/constraints.tcl
source $flow_root/flow/common/rc.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# Route on the level's layers, clocks from M4 up
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Give the router up to 100 rounds against overflow, since the top's still fell at the default 50
file delete -force $build/grt_congestion.rpt
global_route -congestion_report_file $build/grt_congestion.rpt -allow_congestion -congestion_iterations 100 -verbose

# Stop on overflow past the level's allowance, with the database kept for a look at the congestion map
set congestion $build/grt_congestion.rpt
set overflow 0
if {[file exists $congestion]} {
    set stream [open $congestion]
    set overflow [regexp -all -line {^violation type} [read $stream]]
    close $stream
}
puts "global route: $overflow gcell edges over capacity"
if {$overflow > $overflow_allowance} {
    write_db $build/grt_overflow.odb
    write_def $build/grt_overflow.def
    error "global route leaves overflow, see $build/grt_congestion.rpt"
}

# Repair on global-route parasitics
estimate_parasitics -global_routing

# Balance the clock on these wires where the level asks for it
if {[file exists $flow_root/flow/$level/balance.tcl]} {
    source $flow_root/flow/$level/balance.tcl
}

# Repair slew and load, on the test controls too
# The functional constraints hold scan enable and test mode constant, which hides their nets from the repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize and route the nets that moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_repair.rpt
global_connect

write_db $build/grt.odb
write_def $build/grt.def
write_guides $build/grt.guide

# Check and report
check_placement -verbose
check_constraints $build/grt_check.rpt
estimate_parasitics -global_routing
source $flow_root/flow/common/clock.tcl
source $flow_root/flow/common/reports.tcl
report_stage grt
report_clock_spread grt
