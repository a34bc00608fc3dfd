# Flat hierarchy for timing

set flow_root $::env(FLOW_ROOT)
set corner $::env(CORNER)
set top $::env(TOP)
source $flow_root/flow/common/platform.tcl

proc missing {what} {
    puts "FAIL $::check_name: $what"
    exit 1
}

# Rising clock at a register clock pin: clock names, early and late arrival, or nothing when none arrives
proc rising_clock {pin} {
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$late eq "NULL" || $early eq "NULL" || ![llength $clocks]} {
        return {}
    }
    return [list $clocks [$early arrival] [$late arrival]]
}

foreach lib [corner_libs $corner] {
    read_liberty $lib
}

# Read the netlists, blocks first
foreach path $::env(NETLISTS) {
    if {![file exists $path]} {
        missing "no netlist $path"
    }
    read_verilog $path
}
link_design $top

# Read each level's parasitics, a block's once for each instance
set spef [dict create {*}[split $::env(SPEF) " ="]]
if {![dict size $spef]} {
    missing "no parasitics"
}
dict for {level path} $spef {
    if {![file exists $path]} {
        missing "no parasitics for $level ($path)"
    }
}
if {![dict exists $spef $top]} {
    missing "no parasitics for $top"
}
puts "$::check_name: $top parasitics from [dict get $spef $top]"
read_spef [dict get $spef $top]
set block_instances {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {$master ne $top && [dict exists $spef $master]} {
        lappend block_instances [get_full_name $cell]
        read_spef -path [get_full_name $cell] [dict get $spef $master]
    }
}
puts "$::check_name: [llength $block_instances] block instances with their parasitics: $block_instances"

# Constraints of the mode
# With a built tree the port budgets count from the mean clock arrival, as at sign-off. A session that
# reads only clock arrivals skips that, because it costs a full timing update.
if {$::env(CLOCKS) eq "propagated" && ![info exists ::env(CLOCK_ONLY)]} {
    set ::clock_tree_built 1
}
if {![file exists $::env(MODE_SDC)]} {
    missing "no constraints $::env(MODE_SDC)"
}
read_sdc $::env(MODE_SDC)
foreach extra [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}] {
    puts "$::check_name: extra constraints from $extra"
    read_sdc $extra
}
if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
