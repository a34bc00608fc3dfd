# Flat timing of one corner and mode

set check_name "flat timing"
set flow_root $::env(FLOW_ROOT)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
source $flow_root/scripts/own/flat_load.tcl
set tag "$::env(MODE) $corner"

# Check that every loaded net carries parasitics
# Drivers whose nets reach no load (unused ports, carry outputs) need none, and nor do tie cells, whose
# nets never switch.
set unannotated 0
set unloaded 0
set tied 0
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set stream [open $report_dir/annotation.rpt w]
puts $stream $text
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr tied
        continue
    }
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    set loads 0
    foreach item $net {
        incr loads [llength [get_pins -quiet -of_objects $item -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -filter "direction == output" [get_full_name $item]]]
    }
    if {$loads} {
        incr unannotated
        puts $stream "loaded: $name"
    } else {
        incr unloaded
    }
}
close $stream
puts "$check_name: $tag, $unannotated loaded nets without parasitics ($unloaded unloaded and $tied tie drivers left out)"

# Report the worst paths
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew capacitance} > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold.rpt
set setup_wns [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]]}]
set setup_tns [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]]}]
set hold_wns [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]]}]
set endpoints [llength [sta::endpoints]]

# Find register clock pins that no clock reaches
# A constant from the mode's case analysis can stop a clock at a gate, and the registers behind it are then
# left out of every check above without a word.
set registers 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    incr registers
    if {![llength [rising_clock $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
set stream [open $report_dir/unclocked.rpt w]
foreach name $unclocked {
    puts $stream $name
}
close $stream
puts "$check_name: $tag, [llength $unclocked] of $registers register clock pins without a clock"

puts [format "RESULT %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f unannotated %d endpoints %d registers %d unclocked %d" \
    $::env(MODE) $corner $setup_wns $setup_tns $hold_wns $unannotated $endpoints $registers [llength $unclocked]]
