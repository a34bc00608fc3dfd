# Placement stage

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $flow_root/flow/common/libraries.tcl

read_db $build/floorplan.odb
source $flow_root/flow/common/constraints.tcl
source $flow_root/flow/common/rc.tcl
set_dont_use $dont_use_cells

# Stitch the scan chains by location
# A first placement for wire length alone gives the flops their places.
global_placement -density $place_density
source $flow_root/flow/common/scan.tcl
stitch_scan_chains BUFx2_ASAP7_75t_R $scan_band
global_connect
check_constraints $build/place_setup.rpt

# Spread the cells for timing
global_placement -timing_driven -incremental -density $place_density
write_db $build/global_place.odb
write_def $build/global_place.def

# Buffer the ports, then repair slew, load and the scan enable's fan-out
buffer_ports
estimate_parasitics -placement
tool_repair_design

# Repair setup against ideal clocks
# Hold waits for the clock tree.
repair_timing -setup
detailed_placement
optimize_mirroring
global_connect

# Check the placement
check_placement -verbose
check_macros
check_supplies
estimate_parasitics -placement
check_constraints $build/place_setup.rpt

# Report placed timing at the slow corner
source $flow_root/flow/common/reports.tcl
report_stage place

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells [list $tap_cell] $build/place.v
