# Top settings

set design ptw
set sdc_file $flow_root/constraints/ptw_func.sdc

# Slice views from the slice's routed database
set slice_views [file dirname $build]/ptw_slice/views
set block_lefs [list $slice_views/ptw_slice.lef]
proc block_libs {corner} {
    return [list $::slice_views/ptw_slice_[dict get $::corner_views $corner].lib]
}

# Outline
# Two rows of four slices face the spine. The spine's height carries the wires of its busiest cut on its
# horizontal layers. With slices of 176 um, global routing left 354 gcell edges over the reserve below the
# third column's north slice at 100 um and 214 at 102 um. At 104 um the die would exceed the area goal.
set slice_gap 10.0
set spine_height 102.0
set core_margin 2.16

# Routing
set min_layer M2
set max_layer M7

# Layers kept free of top wires over the slices, and the open strip along their pin edges in um
# The slice routes on M1 to M6; M6 stays with the abstract, whose supply pins the grid joins there.
set slice_blocked_layers {M2 M3 M4 M5}
set pin_strip_width 1.5

# Pins
set north_layer M7
set west_layer M4
set group_gap 4.0

# Placement
# The top's cells fill about a fifth of the spine at placement. A target near that spreads them over it,
# where 0.60 packed them into its middle third and overflowed global routing there.
set place_density 0.35

# Repair margins in ps
# Hold keeps 5 ps over the uncertainty, which flat timing across the hierarchy takes back.
set setup_margin 10
set hold_margin 5

# Global routing keeps this share of each layer's tracks free
# M6 and M7 keep less, since their straps already block tracks. Below the third column's north slice,
# where the bank_state pins and that slice's pins share an edge of the spine, M2 and M4 overflowed only
# their reserve while M6 had room.
set routing_adjustments {M2-M5 0.25 M6-M7 0.10}

# Overflow that detailed routing may take on, in gcell edges
# About 320 edges of M2 and M4 in the band below the third column's north slice stay over the reserve,
# none over the tracks, where that slice's pins and the bank_state pins fan out into the spine.
set overflow_allowance 320

# Registers a clock gate drives directly before it is split among clusters
set gate_cluster_size 32

# Scan chains run in serpentine bands of this height
set scan_band 10.0

# The slices' insertion delay at a corner for a transition at their clock pin, from the slice's timing views
# The views record it at an ideal edge and at several transitions. Between two of these it is read on the line
# that joins them, and past the last on the line through the last two.
proc slice_insertion_at {scene transition} {
    set stream [open $::slice_views/ptw_slice_clock_[dict get $::corner_views $scene].txt]
    set text [read $stream]
    close $stream
    if {![regexp -line {^mean ([-0-9.]+)} $text -> ideal]} {
        error "no insertion delay in the slice's views"
    }
    set points [list [list 0.0 $ideal]]
    foreach {- at mean} [regexp -all -inline -line {^transition ([0-9.]+) mean ([-0-9.]+)} $text] {
        lappend points [list $at $mean]
    }
    if {[llength $points] < 2} {
        error "no insertion delay by transition in the slice's views"
    }
    set index 1
    while {$index < [llength $points] - 1 && [lindex $points $index 0] < $transition} {
        incr index
    }
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    return [expr {$y0 + ($y1 - $y0) * ($transition - $x0) / ($x1 - $x0)}]
}

# The slice instances by column, from the number that ends each name: columns 0 to 3, two slices each
proc slices_by_column {} {
    set columns {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "ptw_slice"} continue
        regexp {([0-9]+)[^0-9]*$} [$inst getName] -> number
        dict lappend columns [expr {$number % 4}] [$inst getName]
    }
    return $columns
}
