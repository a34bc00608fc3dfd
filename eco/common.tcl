# Production ECO steps shared by both masters

source $flow_root/flow/common/libraries.tcl
set eco_margins $flow_root/eco/production_margins.sdc

# Largest move of any cell, legalization of added cells included, in um
set eco_max_move 5.0

# Share of a transition or load limit that the repair keeps free, in percent
set eco_limit_margin 5

# Largest ratio of an output port's transition in sign-off's extraction to its transition in this session's
# Sign-off's extraction keeps each long M7 wire over the north row as one resistor, with its coupling at the
# port. Timed on both extractions of the test-chip layout, the ports read up to 1.43 times slower on sign-off's
# (wr_data[496], 102.0 against 71.3 ps at SS).
set eco_port_slew_ratio 1.45

# Hold uncertainty and data transition limit of the production margins, in ps, as the margins' SDC sets them
set eco_hold_uncertainty 10.0
set eco_max_slew 110.0

# Hold buffers that one repair may add, as a share of the level's cells in percent
# The ECO may change at most 4% of the instances of each master, and resizes count too.
set eco_max_buffer_percent 3

# Hold slack that the repair aims for beyond the worst flat context, in ps
# The flow's extraction and sign-off's agree within a few ps on these layouts. A trial may set ECO_HOLD_MARGIN.
set eco_hold_margin 2.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}

# Read the database, its constraints with the production margins, and its parasitics
proc eco_read {layout} {
    global flow_root sdc_file eco_margins build
    if {[file extension $layout] eq ".def"} {
        read_def $layout

        # Join the supply pins again, since a DEF carries no global connections
        add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
        add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    } else {
        read_db $layout
    }
    set ::clock_tree_built 1
    uplevel #0 [list source $flow_root/flow/common/constraints.tcl]
    read_sdc $eco_margins
    uplevel #0 [list source $flow_root/flow/common/rc.tcl]
    set_dont_use $::dont_use_cells
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $::min_layer-$::max_layer -clock M4-$::max_layer
    foreach {layers adjustment} $::routing_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}

# Pins over their transition limit with the test controls free
# Sign-off holds the scan enable net to the limit in every mode, though the mode's case analysis makes it a constant.
proc eco_slew_violations {} {
    global build
    unset_case_analysis [get_ports {scan_en test_mode}]
    set count [sta::max_slew_violation_count]
    report_check_types -max_slew -max_capacitance -violators -digits 1 > $build/eco_limits.rpt
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    return $count
}

# Data pins over a transition bound, with the test controls free
proc eco_slew_pins {bound} {
    global build eco_max_slew
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_max_transition $bound [current_design]
    report_check_types -max_slew -violators -digits 1 > $build/eco_slew_pins.rpt
    set_max_transition $eco_max_slew [current_design]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set pins {}
    set stream [open $build/eco_slew_pins.rpt]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name limit]
                && abs($limit - $bound) < 0.1} {
            lappend pins $name
        }
    }
    close $stream
    return $pins
}

# Driver sizes of one buffer or inverter family and threshold, weakest first
proc eco_driver_ladder {family vt} {
    set sizes {}
    foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        set usable 1
        foreach pattern $::dont_use_cells {
            if {[string match $pattern $name]} {
                set usable 0
            }
        }
        if {$usable && [regexp "^${family}x(\\d+)(f?)_" $name -> size fast]} {
            lappend sizes [list [expr {$size + ($fast eq "f" ? 0.5 : 0.0)}] $name]
        }
    }
    return [lmap entry [lsort -unique -real -index 0 $sizes] {lindex $entry 1}]
}

# Worst transition at a pin or port, 0 where none is timed
proc eco_pin_slew {pin} {
    set slew [get_property $pin slew_max]
    return [expr {$slew eq "" ? 0.0 : $slew}]
}

# Step up the driver of each pin's net until the pin meets the bound, by threshold and then, where allowed, by size
# A threshold swap keeps the footprint and pins of the cell, so the routed wires stay as they are. The extraction
# stays annotated while the driver changes master, so every step is timed on those wires. Returns the pins that still
# miss, with the reason.
proc eco_strengthen_drivers {pins bound resize} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set left {}
    set count 0
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports $name]
        }
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            lappend left "$name (no single cell driver)"
            continue
        }
        set cell [get_cells -of_objects $driver]
        if {[[[ord::get_db_block] findNet [get_full_name $net]] getSigType] eq "CLOCK"} {
            lappend left "$name (clock net, kept)"
            continue
        }
        if {![regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> family vt]} {
            lappend left "$name ([get_property $cell ref_name] is no buffer or inverter)"
            continue
        }
        set base [eco_function [get_property $cell ref_name]]
        set steps [lmap flavour [lrange {R L SL} [lsearch {R L SL} $vt] end] {format %s_ASAP7_75t_%s $base $flavour}]
        set steps [lrange $steps 1 end]
        if {$resize} {
            set ladder [eco_driver_ladder $family SL]
            set current [lsearch $ladder ${base}_ASAP7_75t_SL]
            if {$current >= 0} {
                lappend steps {*}[lrange $ladder [expr {$current + 1}] end]
            }
        }
        set changed 0
        foreach master $steps {
            if {[eco_pin_slew $pin] <= $bound} break
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            set changed 1
        }
        incr count $changed
        if {[eco_pin_slew $pin] > $bound} {
            lappend left [format "%s (%.1f ps with %s)" $name [eco_pin_slew $pin] [get_property $cell ref_name]]
        }
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    puts [format "eco: %d drivers stepped up for pins over %.1f ps, %d pins still over: %s" $count $bound \
        [llength $left] $left]
    return $left
}

# Step up the drivers of the pins that the extraction still reads over the limit less the margin, and route again
proc eco_strengthen_extracted {step changes} {
    global eco_max_slew eco_limit_margin build
    set bound [expr {$eco_max_slew * (1.0 - $eco_limit_margin / 100.0)}]
    set pins [eco_slew_pins $bound]
    if {![llength $pins]} {
        puts "eco: no pin over $bound ps after extraction"
        return 0
    }
    set cells_before [eco_cells]
    set pins_before [eco_net_pins]
    global_route -start_incremental
    eco_strengthen_drivers $pins $bound 1
    set inserted [eco_legalize $cells_before]
    eco_route $pins_before $cells_before
    eco_record_changes $step $cells_before $inserted $changes
    return 1
}

# Extract the routed layout and time it at every corner
proc eco_time {name} {
    global build corners platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/eco_$name.spef
    foreach scene $corners {
        read_spef -corner $scene $build/eco_$name.spef
    }
    set figures [list [worst_slack -max] [worst_slack -min] [eco_slew_violations]]
    puts [format "eco: %s setup %.1f ps, hold %.1f ps, %d pins over their transition limit" $name {*}$figures]
    foreach scene $corners {
        puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $name $scene [worst_slack -max -scene $scene] \
            [worst_slack -min -scene $scene]]
    }
    return $figures
}

# Record each cell's place, orientation, master and placement status
proc eco_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
            [$inst getPlacementStatus]]
    }
    return $cells
}

# Record each signal net's pins
proc eco_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Keep the clock tree as built
# Every clock net and every cell that drives one is left alone by the repairs.
proc eco_keep_clock_tree {} {
    set nets {}
    set cells {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        lappend nets [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend cells [[$iterm getInst] getName]
            }
        }
    }
    foreach name $nets {
        set_dont_touch [get_nets $name]
    }
    foreach name [lsort -unique $cells] {
        set_dont_touch [get_cells $name]
    }
    puts "eco: clock tree kept, [llength $nets] nets and [llength [lsort -unique $cells]] driving cells"
}

# Lock every cell that the step left as it was, legalize the others, and unlock
# The cells that the step added or changed are the only ones that move, and the largest move is recorded.
proc eco_legalize {before} {
    global eco_max_move
    set block [ord::get_db_block]
    set locked {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 3] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            dict set changed $name [$inst getLocation]
        }
    }
    detailed_placement -max_displacement [expr {int($eco_max_move)}]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set units [$block getDbUnitsPerMicron]
    set largest 0.0
    set worst ""
    dict for {name place} $changed {
        lassign $place x y
        lassign [[$block findInst $name] getLocation] x1 y1
        set move [expr {hypot($x1 - $x, $y1 - $y) / double($units)}]
        if {$move > $largest} {
            set largest $move
            set worst $name
        }
    }
    puts [format "eco: legalized %d added or changed cells with %d others locked, largest move %.2f um (%s)" \
        [dict size $changed] [llength $locked] $largest $worst]
    return $changed
}

# Route again every net whose pins changed or whose cells moved
proc eco_route {pins_before cells_before} {
    global build min_layer max_layer
    set block [ord::get_db_block]
    set moved {}
    dict for {name place} [eco_cells] {
        if {![dict exists $cells_before $name]} {
            dict set moved $name 1
            continue
        }

        # A threshold swap in place leaves the wires as they are
        set before [dict get $cells_before $name]
        if {[lrange $before 0 2] ne [lrange $place 0 2]
                || [eco_function [lindex $before 3]] ne [eco_function [lindex $place 3]]} {
            dict set moved $name 1
        }
    }
    set rerouted 0
    dict for {name pins} [eco_net_pins] {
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

# Append this step's changes to the change list
# Each line gives the cell, the kind of change, the masters before and after, the place before and after in um,
# and for an added cell the place where the repair put it before legalization.
proc eco_record_changes {step before inserted path} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set stream [open $path a]
    set counts {added 0 resized 0 vt_swapped 0 moved 0}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        if {[string match FILLER* $master]} continue
        if {![dict exists $before $name]} {
            set kind added
            set from -
            set old_place "- -"
            lassign [dict get $inserted $name] x0 y0
            set inserted_at [format "%.3f %.3f" [expr {$x0 / $units}] [expr {$y0 / $units}]]
        } else {
            lassign [dict get $before $name] x0 y0 - from
            set inserted_at "- -"
            set old_place [format "%.3f %.3f" [expr {$x0 / $units}] [expr {$y0 / $units}]]
            if {$from ne $master} {
                set kind [expr {[eco_function $from] eq [eco_function $master] ? "vt_swapped" : "resized"}]
            } elseif {$x0 != $x || $y0 != $y} {
                set kind moved
            } else {
                continue
            }
        }
        dict incr counts $kind
        set new_place [format "%.3f %.3f" [expr {$x / $units}] [expr {$y / $units}]]
        puts $stream [join [list $step $name $kind $from $master {*}$old_place {*}$new_place {*}$inserted_at] \t]
    }
    close $stream
    puts "eco: $step changes: [join [lmap {kind count} $counts {format "%s %d" $kind $count}] {, }]"
}

# Repair transitions and loads within the margin of the production limits, then step up the drivers of the pins
# that the extraction still reads over it; the caller has started incremental routing
# The test controls are free for the repair, as in the flow.
proc eco_repair_transitions {cells_before pins_before changes} {
    global build eco_limit_margin
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set inserted [eco_legalize $cells_before]
    eco_route $pins_before $cells_before
    eco_record_changes transitions $cells_before $inserted $changes
    eco_time transitions
    if {[eco_strengthen_extracted drivers $changes]} {
        eco_time drivers
    }
    write_db $build/eco_transitions.odb
}

# Repair hold where an endpoint's worst context leaves less than the margin, and time the result
proc eco_repair_hold {hold changes} {
    global build eco_hold_margin eco_max_buffer_percent
    if {$hold < $eco_hold_margin} {
        set cells_before [eco_cells]
        set pins_before [eco_net_pins]
        global_route -start_incremental
        repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves -skip_last_gasp \
            -max_buffer_percent $eco_max_buffer_percent
        set inserted [eco_legalize $cells_before]
        eco_route $pins_before $cells_before
        eco_record_changes hold $cells_before $inserted $changes
    } else {
        puts "eco: hold met"
    }
    write_db $build/eco_hold.odb
    return [eco_time hold]
}


# A cell's function and size without its threshold flavour
proc eco_function {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    return $base
}

# Worst flat hold slack of each endpoint of a scope over every context file
# Returns a dict of endpoint name to {slack instance mode corner}.
proc eco_flat_hold {files scope_match} {
    set worst {}
    foreach path $files {
        set context [file tail [file dirname $path]]
        set stream [open $path]
        while {[gets $stream line] >= 0} {
            lassign [split $line \t] kind scope name slack
            if {$kind ne "hold" || ![string match $scope_match $scope]} continue
            if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
                dict set worst $name [list $slack $scope $context]
            }
        }
        close $stream
    }
    return $worst
}

# Hold slack that a flat context loses against this session, by register clock pin
# Read on the start layout, where the flat contexts were timed. Endpoints that this session reads worse than flat,
# and ports, keep the mode's uncertainty.
proc eco_context_differences {worst} {
    set by_clock_pin {}
    set largest 0.0
    set worse 0
    set unregistered 0
    dict for {name context} $worst {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            if {[llength [get_ports -quiet $name]]} {
                incr unregistered
                continue
            }
            error "eco: flat endpoint $name is not in this level"
        }
        set here [get_property $pin slack_min]
        if {$here eq "" || $here eq "INF"} continue
        set difference [expr {$here - [lindex $context 0]}]
        if {$difference <= 0} continue
        incr worse
        set cell [get_full_name [get_cells -of_objects $pin]]
        set clock_pin {}
        foreach clock_name {CLK clk} {
            lappend clock_pin {*}[get_pins -quiet $cell/$clock_name]
        }
        if {[llength $clock_pin] != 1} {
            incr unregistered
            continue
        }
        set key [get_full_name $clock_pin]
        if {![dict exists $by_clock_pin $key] || [dict get $by_clock_pin $key] < $difference} {
            dict set by_clock_pin $key $difference
        }
        set largest [expr {max($largest, $difference)}]
    }
    puts [format "eco: %d of %d flat endpoints read worse in context than here, on %d register clock pins, by up to\
        %.1f ps; %d ports or pins without a register clock left at the mode's uncertainty" \
        $worse [dict size $worst] [dict size $by_clock_pin] $largest $unregistered]
    return $by_clock_pin
}

# Give each of those register clock pins the difference on top of the hold uncertainty
# This session's slack there then equals the worst flat context's, less what later steps took.
proc eco_apply_contexts {by_clock_pin base} {
    dict for {key difference} $by_clock_pin {
        set_clock_uncertainty -hold [expr {$base + $difference}] [get_pins $key]
    }
}

# Worst setup and hold slack at the registers of one group, and their worst paths
proc eco_report_group {step label patterns} {
    global build
    set pins {}
    foreach pin [all_registers -data_pins] {
        set name [get_full_name $pin]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend pins $pin
                break
            }
        }
    }
    if {![llength $pins]} {
        error "eco: no registers of the $label match $patterns"
    }
    set file_name $build/eco_[string map {" " _} $label]_$step.rpt
    report_checks -to $pins -path_delay min -group_path_count 5 -digits 1 > $file_name
    report_checks -to $pins -path_delay max -group_path_count 5 -digits 1 >> $file_name
    set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pins -path_delay min] 0] slack]
    puts [format "eco: %s, %s: %d register inputs, setup %.1f ps, hold %.1f ps (paths in %s)" \
        $step $label [llength $pins] $setup $hold $file_name]
}

# Fill the rows, write the production layout and time it
proc eco_finish {} {
    global build design tap_cell fill_cells
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    check_supplies
    write_db $build/final/$design.odb
    write_def $build/final/$design.def
    write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build/final/$design.v
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $build/final/$design.spef
    foreach scene $::corners {
        read_spef -corner $scene $build/final/$design.spef
    }
    set figures [list [worst_slack -max] [worst_slack -min] [eco_slew_violations]]
    puts [format "eco: final setup %.1f ps, hold %.1f ps, %d pins over their transition limit" {*}$figures]
}
