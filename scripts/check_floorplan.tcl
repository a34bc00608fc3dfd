# Floorplan and scan check of a placed level

set flow_root $::env(FLOW_ROOT)
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source $flow_root/flow/common/platform.tcl
set block_lefs {}
set block_libs {}
set corner SS
source $flow_root/flow/$level/setup.tcl

# Take the top's outline settings, which the die follows from the slice's outline
if {$level ne "ptw"} {
    set top_settings [interp create]
    $top_settings eval [list set flow_root $flow_root]
    $top_settings eval [list set build $build]
    $top_settings eval [list source $flow_root/flow/ptw/setup.tcl]
    foreach name {slice_gap spine_height core_margin} {
        set $name [$top_settings eval [list set $name]]
    }
    interp delete $top_settings
}

# Apply a settings file under test over the flow's own
if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} {
    puts "check: settings from $::env(SETTINGS)"
    source $::env(SETTINGS)
}

# Targets of the plan
# The core is sized for the target with the cells still to come from the clock tree and hold repair, so the
# placed utilization may lie up to 5 points below the target, and no more than 2 above it.
set plan {
    ptw_slice {max_layer M6 utilization 53.0 below 5.0 above 2.0 min_halo 2.0 pin_edges top}
    ptw {max_layer M7 max_channel 12.0 pin_edges {top left}}
}
set die_plan {max_channel 12.0 min_aspect 2.4 max_aspect 2.6}
set target [dict get $plan $level]
set max_chain 600
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "pass $message"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}
if {![file exists $build/place.def]} {
    fail "no placed design at $build/place.def"
    exit 1
}
read_def $build/place.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set micron 1000.0

# Routing layers
set layer_order [lmap layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
}]
if {$max_layer ne [dict get $target max_layer]} {
    fail "routing layers end at $max_layer, the plan says [dict get $target max_layer]"
} else {
    pass "routing layers end at $max_layer"
}
set highest [lsearch $layer_order [dict get $target max_layer]]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[lsearch $layer_order [[$box getTechLayer] getName]] > $highest} {
                incr high_pins
            }
        }
    }
}
if {$high_pins} {
    fail "$high_pins signal pins lie above [dict get $target max_layer]"
} else {
    pass "every signal pin lies on [dict get $target max_layer] or below"
}

# Pin sides
set before $failures
proc pin_edge {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return top }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    return inside
}
set edges {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict lappend edges [pin_edge $bterm] [$bterm getName]
}
dict for {edge names} $edges {
    if {$edge ni [dict get $target pin_edges]} {
        fail "[llength $names] pins on the $edge edge, such as [lindex $names 0]"
    }
}
if {$level eq "ptw"} {
    # North groups in the channel controller's order, register port and scan on the west edge in the spine
    set order {rddata_ wr_ clk bank_ rdreq_ bi_ cmd_ cpl_}
    set west {reg_ scan_ test_mode}
    set last -1
    foreach prefix $order {
        set xs {}
        foreach bterm [$block getBTerms] {
            if {[string match $prefix* [$bterm getName]]} {
                if {[pin_edge $bterm] ne "top"} {
                    fail "[$bterm getName] is not on the north edge"
                }
                lappend xs [[$bterm getBBox] xMin]
            }
        }
        set xs [lsort -integer $xs]
        if {[lindex $xs 0] <= $last} {
            fail "north pins $prefix* do not follow the group before them"
        }
        set last [lindex $xs end]
    }
    set low [$die yMax]
    set high 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {[$inst getOrient] eq "MX"} {
                set low [expr {min($low, [$box yMin])}]
            } else {
                set high [expr {max($high, [$box yMax])}]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || [string match rst_n $name] || [string match clk $name]} continue
        set box [$bterm getBBox]
        if {[pin_edge $bterm] eq "left" && ([$box yMin] < $high || [$box yMax] > $low)} {
            fail "$name lies on the west edge outside the spine"
        }
    }
}
if {$failures == $before} {
    pass "pins on the [join [dict get $target pin_edges] { and }] edge, in their groups"
}

# Macros, orientation and keep-outs
set before $failures
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core_mid [expr {([$core xMin] + [$core xMax]) / 2}]
if {$level eq "ptw_slice"} {
    foreach inst $macros {
        set box [$inst getBBox]
        set name [[$inst getMaster] getName]
        set orient [$inst getOrient]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] != [$core yMin]} {
            fail "[$inst getName] is not on the far (south) edge"
        }
        if {$name eq "fakeram7_64x256"} {
            # The pin edge is west in R0 and east in MY, and must face the slice's middle.
            set facing [expr {$orient eq "MY" ? "east" : ($orient eq "R0" ? "west" : "other")}]
            set wanted [expr {$centre < $core_mid ? "east" : "west"}]
            if {$facing ne $wanted} {
                fail "[$inst getName] in $orient turns its pins $facing, away from the middle"
            }
            if {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax]} {
                fail "[$inst getName] is not in a corner"
            }
        }
    }
    set min_halo_plan [expr {round([dict get $target min_halo] * $micron)}]
    if {$macro_halo < [dict get $target min_halo]} {
        fail "the SRAM halo of $macro_halo um is under the plan's [dict get $target min_halo] um"
    }
    set intruders 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $tap_cell} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMin] < [$keep xMax] + $min_halo_plan && [$keep xMin] - $min_halo_plan < [$box xMax]
                && [$box yMin] < [$keep yMax] + $min_halo_plan && [$keep yMin] - $min_halo_plan < [$box yMax]} {
                incr intruders
            }
        }
    }
    if {$intruders} {
        fail "$intruders cells lie within the keep-out of an SRAM"
    } else {
        pass "no cell within [dict get $target min_halo] um of an SRAM"
    }
} else {
    foreach inst $macros {
        set box [$inst getBBox]
        set orient [$inst getOrient]
        set north [expr {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]}]
        if {($north && $orient ne "MX") || (!$north && $orient ne "R0")} {
            fail "[$inst getName] in $orient, the plan has MX in the north row and R0 in the south row"
        }
    }
    if {$slice_gap > [dict get $target max_channel]} {
        fail "the slice gap of $slice_gap um is over [dict get $target max_channel] um"
    }
}
if {$failures == $before} {
    pass "[llength $macros] macros in place and orientation"
}

# Die aspect and channels
# On the slice, the top's die and slice places follow from the slice's outline as the top's floorplan sizes
# them. On the top they are measured.
set before $failures
if {$level eq "ptw"} {
    set die_width [expr {[$die dx] / $micron}]
    set die_height [expr {[$die dy] / $micron}]
    set rows {}
    foreach inst $macros {
        set box [$inst getBBox]
        dict lappend rows [expr {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]}] \
            [list [expr {[$box xMin] / $micron}] [expr {[$box xMax] / $micron}]]
    }
} else {
    set site_width 0.054
    set row_height 0.27
    set slice_width [expr {[$die dx] / $micron}]
    set slice_height [expr {[$die dy] / $micron}]
    set slice_pitch [expr {ceil(($slice_width + $slice_gap) / $site_width - 1e-6) * $site_width}]
    set core_height [expr {ceil((2 * $slice_height + $spine_height) / $row_height) * $row_height}]
    set die_width [expr {3 * $slice_pitch + $slice_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    set spans {}
    for {set column 0} {$column < 4} {incr column} {
        set x [expr {$core_margin + $column * $slice_pitch}]
        lappend spans [list $x [expr {$x + $slice_width}]]
    }
    set rows [dict create 0 $spans 1 $spans]
}
set aspect [expr {$die_width / $die_height}]
if {$aspect < [dict get $die_plan min_aspect] || $aspect > [dict get $die_plan max_aspect]} {
    fail [format "die aspect %.3f (%.2f x %.2f um), outside %.1f to %.1f" $aspect $die_width $die_height \
        [dict get $die_plan min_aspect] [dict get $die_plan max_aspect]]
} else {
    pass [format "die aspect %.3f (%.2f x %.2f um)" $aspect $die_width $die_height]
}
set widest 0.0
set channels 0
dict for {north spans} $rows {
    set spans [lsort -real -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
        set channel [expr {[lindex $spans $i 0] - [lindex $spans $i-1 1]}]
        set widest [expr {max($widest, $channel)}]
        incr channels
        if {$channel > [dict get $die_plan max_channel] + 1e-6} {
            fail [format "channel %d of the %s row is %.3f um wide, over %.1f um" $i \
                [expr {$north ? "north" : "south"}] $channel [dict get $die_plan max_channel]]
        }
    }
}
if {$channels != 6} {
    fail "$channels channels between slices, the plan has three in each of two rows"
}
if {$failures == $before} {
    pass [format "$channels channels between slices, the widest %.3f um" $widest]
}

# Utilization of the core by cells, taps and macros
if {[dict exists $target utilization]} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set area [expr {$area + [$master getWidth] / $micron * [$master getHeight] / $micron}]
    }
    set core_area [expr {([$core dx] / $micron) * ([$core dy] / $micron)}]
    set utilization [expr {100.0 * $area / $core_area}]
    set goal [dict get $target utilization]
    if {abs($target_utilization * 100 - $goal) > 0.01} {
        fail "the flow sizes the core for [expr {$target_utilization * 100}]%, the plan says $goal%"
    }
    if {$utilization < $goal - [dict get $target below] || $utilization > $goal + [dict get $target above]} {
        fail [format "utilization %.1f%%, outside %.1f%% to %.1f%%" $utilization \
            [expr {$goal - [dict get $target below]}] [expr {$goal + [dict get $target above]}]]
    } else {
        pass [format "utilization %.1f%% for a target of %.1f%%" $utilization $goal]
    }
}

# Scan chains
# Each chain runs from a scan_in port through the SI pins of scan flops to a scan_out port.
# Repair may have put buffers or inverter pairs into a link, so the search passes through them.
proc next_link {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                return $inst
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return NULL
}
set chained 0
set chains 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set flop [next_link [$bterm getNet]]
    set length 0
    set visited {}
    while {$flop ne "NULL"} {
        if {[dict exists $visited $flop]} {
            fail "the chain from [$bterm getName] loops"
            break
        }
        dict set visited $flop 1
        incr length
        set flop [next_link [[$flop findITerm QN] getNet]]
    }
    if {$length} {
        incr chains
        incr chained $length
        if {$length > $max_chain} {
            fail "the chain from [$bterm getName] holds $length flops, over $max_chain"
        }
    }
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
if {$chained != $flops} {
    fail "$chained of $flops scan flops lie on a chain"
} else {
    pass "all $flops scan flops lie on the $chains chains"
}

if {$failures} {
    puts "check_floorplan: $level FAILED ($failures)"
    exit 1
}
puts "check_floorplan: $level passed"
exit 0
