# Timing ECO stage

set corners {SS FF}
source $::env(FLOW_ROOT)/flow/common/session.tcl
source $flow_root/flow/common/libraries.tcl

read_db $build/route.odb
set clock_tree_built 1
source $flow_root/flow/common/constraints.tcl
source $flow_root/flow/common/rc.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Share of a transition or load limit that the repair keeps free, in percent
set eco_limit_margin 5

# Time the routed layout on its own extraction
proc time_extracted {name} {
    global build corners platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/eco_$name.spef
    foreach scene $corners {
        read_spef -corner $scene $build/eco_$name.spef
    }
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "eco: %s setup %.1f ps, hold %.1f ps" $name $setup $hold]
    foreach scene $corners {
        puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $name $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    return [list $setup $hold]
}
lassign [time_extracted routed] setup hold

# Record each routed net's pins, and each cell's place and master
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $places
}

# Route again every net whose pins changed or moved since the record, after the cells are legalized
proc route_changes {pins_before places_before} {
    global build min_layer max_layer
    set block [ord::get_db_block]
    set moved {}
    dict for {name place} [cell_places $block] {
        if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
            dict set moved $name 1
        }
    }
    set rerouted 0
    dict for {name pins} [net_pins $block] {
        set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
        foreach pin $pins {
            if {[dict exists $moved [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
                set touched 1
            }
        }
        set net [$block findNet $name]
        if {$touched && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: [dict size $moved] cells added, moved or resized, $rerouted nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
        -verbose 1
    global_connect
}

# Balance the level's clock on these wires where the level asks for it
# The level's script edits the clock inside an incremental global route and sets eco_clock_edits.
set block [ord::get_db_block]
if {[file exists $flow_root/flow/$level/eco_clock.tcl]} {
    set pins_before [net_pins $block]
    set places_before [cell_places $block]
    set eco_clock_edits 0
    source $flow_root/flow/$level/eco_clock.tcl
    if {$eco_clock_edits} {
        route_changes $pins_before $places_before
        lassign [time_extracted balanced] setup hold
        eco_clock_report
    }
    # A level's script may trim the balance by threshold swaps, which keep every place and wire
    if {[llength [info procs eco_clock_trim]]} {
        eco_clock_trim
        set setup [worst_slack -max]
        set hold [worst_slack -min]
        puts [format "eco: trimmed setup %.1f ps, hold %.1f ps" $setup $hold]
        eco_clock_report
    }
}

# Repair transitions and loads that the extraction puts within a margin of their limits
# Sign-off's extraction reads the long nets 1 to 3% slower than the flow's, and an output port that came out
# at 162 ps here against a limit of 160 read 164 ps there. The test controls are free for the repair, as in
# the global-route stage. Nothing is routed again when nothing changed.
set pins_before [net_pins $block]
set places_before [cell_places $block]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[cell_places $block] ne $places_before} {
    detailed_placement
    route_changes $pins_before $places_before
    lassign [time_extracted limits] setup hold
} else {
    global_route -end_incremental
    puts "eco: no transition or load within the margin of its limit"
}

# Repair only the endpoints that miss, then route again every net whose pins changed or moved
# The margins are zero, because the flow's extraction reads within a few ps of sign-off's and every added
# buffer costs a detailed route around it.
if {$setup < 0 || $hold < 0} {
    set pins_before [net_pins $block]
    set places_before [cell_places $block]
    global_route -start_incremental
    if {$setup < 0} {
        repair_timing -setup -setup_margin 0
    }
    if {$hold < 0} {
        repair_timing -hold -hold_margin 0
    }
    detailed_placement
    route_changes $pins_before $places_before
    time_extracted repaired
} else {
    puts "eco: nothing to repair"
}

write_db $build/eco.odb
