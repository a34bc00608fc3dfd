# Block views stage

# One corner a session, so that no view takes another corner's clock-to-output times.
set corner $::env(CORNER)
source $::env(FLOW_ROOT)/flow/common/session.tcl
source $flow_root/flow/common/libraries.tcl
read_db $build/final/$design.odb
file mkdir $build/views
set view [dict get $corner_views $corner]

# Read the constraints without the port drivers
# The timing model would count the driving cell into every arc, so the view is written without it.
set source_file [open $sdc_file]
set kept [lsearch -all -inline -not -regexp [split [read $source_file] \n] {^\s*set_driving_cell}]
close $source_file
set sdc_file $build/views/${design}_views.sdc
set target [open $sdc_file w]
puts $target [join $kept \n]
close $target
set clock_tree_built 1
source $flow_root/flow/common/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $build/final/$design.spef

# Write the timing model of this corner
write_timing_model -library_name ${design}_$view -cell_name $design $build/views/${design}_$view.lib

# Record the insertion delay at the registers, which the top's tree balances against
# First at an ideal edge on the clock pin, then for a range of transitions there, since the top's tree gives the
# pin about 50 ps at the slow corner and the registers then read about 6 ps later than at an ideal edge.
source $flow_root/flow/common/clock.tcl
set arrivals [register_arrivals [get_clocks clk] $corner]
lassign [arrival_range $arrivals] low high mean
set record [open $build/views/${design}_clock_$view.txt w]
puts $record [format "registers %d\nlowest %.1f\nhighest %.1f\nmean %.1f" [dict size $arrivals] $low $high $mean]
foreach transition {20 40 60 80 120} {
    set_input_transition $transition [get_ports clk]
    lassign [arrival_range [register_arrivals [get_clocks clk] $corner]] - - mean
    puts $record [format "transition %d mean %.1f" $transition $mean]
}
close $record
puts [exec cat $build/views/${design}_clock_$view.txt]

# Write the abstract once
# Its obstructions follow the routed shapes, grown to merge. Blocking each used layer over the whole block
# also covers the pins on its edge, which the top's router then can't reach.
if {$corner eq "SS"} {
    write_abstract_lef $build/views/$design.lef
}
