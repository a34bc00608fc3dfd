# Floorplan stage

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $flow_root/flow/common/libraries.tcl

# Read the synthesized netlist
read_verilog $build/synth.v
link_design $design
source $flow_root/flow/common/constraints.tcl
source $flow_root/flow/common/rc.tcl
set_dont_use $dont_use_cells
check_constraints $build/floorplan_setup.rpt

# Outline, macros, pins and grid
source $flow_root/flow/$level/floorplan.tcl

# Swap in scan flops
source $flow_root/flow/common/scan.tcl
swap_scan_flops scan_en
global_connect

# Check the floorplan
check_macros
check_supplies -floorplanning

write_db $build/floorplan.odb
write_def $build/floorplan.def
