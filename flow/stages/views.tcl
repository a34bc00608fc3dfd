# Block views stage

# One corner a session, so that no view takes another corner's clock-to-output times.
set corner $::env(CORNER)
source $::env(FLOW_ROOT)/flow/common/session.tcl
source $flow_root/flow/common/libraries.tcl
read_db $build/place.odb
file mkdir $build/views

# Read the constraints without the port drivers
# The timing model would count the driving cell into every arc, so the view is written without it.
set source_file [open $sdc_file]
set kept [lsearch -all -inline -not -regexp [split [read $source_file] \n] {^\s*set_driving_cell}]
close $source_file
set sdc_file $build/views/${design}_views.sdc
set target [open $sdc_file w]
puts $target [join $kept \n]
close $target
source $flow_root/flow/common/constraints.tcl
source $flow_root/flow/common/rc.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
