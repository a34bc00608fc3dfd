# Clock arrival at every register of the flat hierarchy

set check_name "clock skew"
set flow_root $::env(FLOW_ROOT)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
source $flow_root/scripts/own/flat_load.tcl

proc ui {value} {
    return [format %.2f [sta::time_sta_ui $value]]
}

# Rising-edge arrival of each register clock pin, early and late
# A pin that a clock reaches only on its fall, or not at all, is written with its clocks for the record.
sta::worst_slack_cmd max
set stream [open $report_dir/arrival.tsv w]
set written 0
set missing 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [rising_clock $pin]
    if {![llength $arrival]} {
        puts $stream "[get_full_name $pin]\t-\t-\t-"
        incr missing
        continue
    }
    lassign $arrival clocks early late
    puts $stream "[get_full_name $pin]\t[join $clocks ,]\t[ui $early]\t[ui $late]"
    incr written
}

# Arrival at the first loads inside each block's clock pin
foreach name $block_instances {
    foreach net [get_nets -quiet $name/clk] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set vertices [$load vertices]
            if {![llength $vertices]} continue
            set vertex [lindex $vertices 0]
            set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
            set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
            if {$late ne "NULL" && $early ne "NULL"} {
                puts $stream "block:$name\t[get_full_name $load]\t[ui [$early arrival]]\t[ui [$late arrival]]"
            }
        }
    }
}
close $stream
puts "$check_name: $::env(CORNER), $written register clock pins written, $missing without a rising clock"

# The timer's own worst skew, for comparison
report_clock_skew -setup -digits 1 > $report_dir/skew_setup.rpt
report_clock_skew -hold -digits 1 > $report_dir/skew_hold.rpt
puts "RESULT arrivals $written missing $missing"
