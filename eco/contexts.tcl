# Flat contexts of the slice instances

set check_name "eco contexts"
set flow_root $::env(FLOW_ROOT)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
source $flow_root/scripts/own/flat_load.tcl
set block $::env(BLOCK)
set hold_window $::env(HOLD_WINDOW)
set slew_limit $::env(SLEW_LIMIT)
set tag "$::env(MODE) $corner"

# Split a flat name into its block instance and the name inside it, or top and the name itself
set block_instances {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $block} {
        lappend block_instances [get_full_name $cell]
    }
}
proc scope_of {name} {
    foreach instance $::block_instances {
        if {[string first $instance/ $name] == 0} {
            return [list $instance [string range $name [string length $instance/] end]]
        }
    }
    return [list top $name]
}

set stream [open $report_dir/contexts.tsv w]

# Record every hold endpoint within the window, with its worst path
set paths [find_timing_paths -path_delay min -slack_max $hold_window \
    -group_path_count 1000000 -endpoint_path_count 1]
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    lassign [scope_of $end] scope local
    puts $stream [format "hold\t%s\t%s\t%.2f\t%s" $scope $local [get_property $path slack] $start]
}
puts "$check_name: $tag, [llength $paths] hold endpoints within $hold_window ps"

# Record every pin over the tightened transition limit
set_max_transition $slew_limit [current_design]
with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
set count 0
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} continue
    lassign [scope_of $name] scope local
    puts $stream [format "slew\t%s\t%s\t%s\t%s" $scope $local $slew $limit]
    incr count
}
puts "$check_name: $tag, $count pins over $slew_limit ps"

close $stream
puts "$check_name: $tag, contexts written to $report_dir/contexts.tsv"
