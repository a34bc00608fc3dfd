# Constraints with a check on names

# Record every query that matches nothing, so that a constraint which names no object fails the step.
set unmatched_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::matched_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::matched_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched_queries "QUERY $args"
        }
        return $found
    }]
}

read_sdc $sdc_file

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::matched_$query ::$query
}

if {[llength $unmatched_queries]} {
    foreach query $unmatched_queries {
        puts "unmatched: $query"
    }
    error "[llength $unmatched_queries] constraint queries match nothing in $sdc_file"
}
puts "constraints: every query in $sdc_file matches"
