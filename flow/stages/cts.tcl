# Clock tree stage

# Hold is repaired at the slow and the fast corner together.
set corners {SS FF}
source $::env(FLOW_ROOT)/flow/common/session.tcl
source $flow_root/flow/common/libraries.tcl

read_db $build/place.odb
source $flow_root/flow/common/constraints.tcl
source $flow_root/flow/common/rc.tcl
set_dont_use $dont_use_cells

# Build the tree
source $flow_root/flow/common/clock.tcl
source $flow_root/flow/$level/clock.tcl
detailed_placement
global_connect

# Count port budgets from the mean clock arrival at the registers
set clock_tree_built 1
source $flow_root/flow/common/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold with a margin for the flat timing across the hierarchy
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

write_db $build/cts.odb
write_def $build/cts.def

# Check the tree and the placement
check_placement -verbose
check_supplies
check_constraints $build/cts_check.rpt
source $flow_root/flow/common/reports.tcl
report_stage cts
report_clock_spread cts
