# Clock network transitions of the flat hierarchy

set check_name "clock transitions"
set flow_root $::env(FLOW_ROOT)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
source $flow_root/scripts/own/flat_load.tcl

# Time every pin at this corner
sta::worst_slack_cmd max

# Walk each clock from its sources through nets and cell arcs
# A register or SRAM clock pin ends the walk. Any other cell input passes on through the arcs that reach an
# output of its cell, so buffers, inverters and clock gates are followed to their loads.
set stream [open $report_dir/transitions.tsv w]
set seen {}
set boundary {}
set sinks 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set queue {}
    foreach source [get_property $clock sources] {
        lappend queue $source
    }
    for {set next 0} {$next < [llength $queue]} {incr next} {
        set pin [lindex $queue $next]
        set full [get_full_name $pin]
        if {[dict exists $seen $full] || [dict exists $boundary $full]} continue

        # A block's pin leads on to the net inside it
        if {[get_property $pin is_hierarchical]} {
            dict set boundary $full 1
            foreach load [get_pins -quiet -of_objects [get_nets -quiet $full]] {
                if {[get_property $load direction] eq "input"} {
                    lappend queue $load
                }
            }
            continue
        }
        dict set seen $full 1
        set is_port [expr {[get_property $pin is_port] ? 1 : 0}]
        set kind [expr {$is_port ? "port" : [get_property $pin direction]}]
        set master [expr {$is_port ? "-" : [get_property [get_cells -of_objects $pin] ref_name]}]
        if {!$is_port && [get_property $pin is_register_clock]} {
            set kind sink
            incr sinks
        }
        puts $stream "$name\t$full\t$master\t$kind\t[format %.2f [get_property $pin slew_max]]"

        # Loads of a port or an output, through the hierarchy
        if {$is_port || $kind eq "output"} {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            foreach load [get_pins -quiet -of_objects $net] {
                if {[get_property $load direction] eq "input"} {
                    lappend queue $load
                }
            }
            continue
        }

        # Outputs of a cell that the clock passes through
        if {$kind eq "input"} {
            foreach edge [get_timing_edges -from $pin] {
                set to [get_property $edge to_pin]
                if {[get_property $to direction] eq "output"} {
                    lappend queue $to
                }
            }
        }
    }
}
close $stream

# Register and SRAM clock pins that the walk did not reach
set stream [open $report_dir/unreached.txt w]
set unreached 0
foreach pin [all_registers -clock_pins] {
    if {![dict exists $seen [get_full_name $pin]]} {
        puts $stream [get_full_name $pin]
        incr unreached
    }
}
close $stream
puts "$check_name: $::env(CORNER), [dict size $seen] clock network pins written, $sinks register clock pins, $unreached not reached"
puts "RESULT transitions pins [dict size $seen] sinks $sinks unreached $unreached block_pins [dict size $boundary]"
