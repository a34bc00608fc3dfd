# Top clock balance on extracted wires, after detailed routing

# The clock stage balances on placement estimates and the global-route stage on global-route wires. Both read
# the top's registers about 60 ps later than the routed top's extraction does, and the slice clock pins about
# 30 ps later, so a balance on them alone can leave the slices late. Here each slice is compared with the top
# registers that it exchanges data with, on the routed top's own extraction at the slow corner, and each
# column's slice branch loses or gains buffers in front of its slice clock pins, whichever leaves the smallest
# worst distance between a slice's mean register arrival and the ends of its top registers' window. Changes
# within the allowance of none are not made. The top's own registers stay as built.
source $flow_root/flow/common/clock.tcl
set block [ord::get_db_block]
set eco_clock_master BUFx12f_ASAP7_75t_L
set eco_clock_allowance 3.0

# Slices by column
set eco_slices [slices_by_column]

# Middle of the early and late arrival of a pin at a corner
proc eco_arrival {name scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 2 [get_pins $name] }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "eco clock: no clock arrival at $name"
    }
    return [expr {($early + $late) / 2.0}]
}

# The top registers that exchange data with a slice: those that drive its inputs and those that its outputs drive
# The clock edits change no data path, so each slice's list is found once.
proc eco_partners {slice} {
    global eco_partner_cache
    if {[info exists eco_partner_cache] && [dict exists $eco_partner_cache $slice]} {
        return [dict get $eco_partner_cache $slice]
    }
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $slice]] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "clk"} continue
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set cells {}
    foreach cell [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
                      [get_fanout -from $outputs -flat -endpoints_only -only_cells]] {
        set name [get_full_name $cell]
        if {$name ne ""} {
            dict set cells $name 1
        }
    }
    dict set eco_partner_cache $slice [dict keys $cells]
    return [dict keys $cells]
}

# Each slice's window of partner arrivals and its registers' mean arrival at a corner
proc eco_measure {scene} {
    global eco_slices
    set registers {}
    dict for {pin arrival} [register_arrivals [get_clocks clk] $scene] {
        dict set registers [string range $pin 0 [expr {[string last / $pin] - 1}]] $arrival
    }
    set figures {}
    dict for {column slices} $eco_slices {
        foreach slice $slices {
            set window {}
            foreach cell [eco_partners $slice] {
                if {[dict exists $registers $cell]} {
                    lappend window [dict get $registers $cell]
                }
            }
            if {![llength $window]} {
                error "eco clock: no top register exchanges data with $slice"
            }
            set low [tcl::mathfunc::min {*}$window]
            set high [tcl::mathfunc::max {*}$window]
            set insertion [slice_insertion_at $scene [corner_slew [get_pins $slice/clk] $scene]]
            set mean [expr {[eco_arrival $slice/clk $scene] + $insertion}]
            dict set figures $slice [list $column $low $high $mean [llength $window]]
        }
    }
    return $figures
}

# Worst distance of a slice's registers from the ends of its window, after shifting the slice by a delay
proc eco_worst {low high mean shift} {
    set moved [expr {$mean + $shift}]
    return [expr {max($moved - $low, $high - $moved)}]
}

proc eco_clock_report {} {
    global corners
    foreach scene $corners {
        dict for {slice figure} [eco_measure $scene] {
            lassign $figure column low high mean count
            puts [format "eco clock: %s %s column %d, %d top registers from %.1f to %.1f ps, slice registers %.1f ps, worst %.1f ps" \
                $scene $slice $column $count $low $high $mean [eco_worst $low $high $mean 0.0]]
        }
    }
}

# The buffers in a row in front of a column's slice clock pins, nearest first, which the branch can lose
proc eco_chain {slices} {
    set block [ord::get_db_block]
    set chain {}
    set net [[[$block findInst [lindex $slices 0]] findITerm clk] getNet]
    while {1} {
        set driver ""
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr fanout
            }
        }
        if {$driver eq "" || $fanout != [llength $slices] || !([string match clk_slice_pad_* [$driver getName]]
            || [string match clk_balance_* [$driver getName]] || [string match clk_eco_pad_* [$driver getName]])} {
            return $chain
        }
        lappend chain [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
}

proc eco_delay {name scene} {
    return [expr {[eco_arrival $name/Y $scene] - [eco_arrival $name/A $scene]}]
}

# Delay of an added buffer: that of the buffers of its kind that drive slice clock pins now, or of the taps
set eco_drivers [lmap {column slices} $eco_slices {
    set chain [eco_chain $slices]
    if {![llength $chain]} continue
    lindex $chain 0
}]
set kind "buffers in front of slice clock pins"
if {![llength $eco_drivers]} {
    set eco_drivers [lmap cell [get_cells clk_tap_*] { get_full_name $cell }]
    set kind taps
}
set eco_step {}
foreach scene $corners {
    set total 0.0
    foreach name $eco_drivers {
        set total [expr {$total + [eco_delay $name $scene]}]
    }
    dict set eco_step $scene [expr {$total / [llength $eco_drivers]}]
}
puts [format "eco clock: an added buffer %.1f ps at SS, %.1f ps at FF, read on the %s" \
    [dict get $eco_step SS] [dict get $eco_step FF] $kind]

# Figures as routed, and the choice for each column: from taking all its removable buffers off to adding two
set eco_figures [eco_measure SS]
eco_clock_report
set step [dict get $eco_step SS]
set eco_changes {}
set eco_worst_figure 0.0
dict for {column slices} $eco_slices {
    set best {}
    set chain [eco_chain $slices]
    for {set change [expr {-[llength $chain]}]} {$change <= 2} {incr change} {
        set shift [expr {$change * $step}]
        if {$change < 0} {
            set shift 0.0
            foreach name [lrange $chain 0 [expr {-$change - 1}]] {
                set shift [expr {$shift - [eco_delay $name SS]}]
            }
        }
        set worst 0.0
        foreach slice $slices {
            lassign [dict get $eco_figures $slice] - low high mean
            set worst [expr {max($worst, [eco_worst $low $high $mean $shift])}]
        }
        if {![llength $best] || $worst < [lindex $best 1] - $eco_clock_allowance
            || ($change == 0 && $worst < [lindex $best 1] + $eco_clock_allowance)} {
            set best [list $change $worst]
        }
    }
    lassign $best change worst
    dict set eco_changes $column $change
    set eco_worst_figure [expr {max($eco_worst_figure, $worst)}]
    puts [format "eco clock: column %d, %+d buffers in front of the slice clock pins leave %.1f ps at worst" \
        $column $change $worst]
}
puts [format "eco clock: %.1f ps at worst expected on this extraction" $eco_worst_figure]

# Edit the slice branches
# A removed buffer's loads go to its input net. An added one stands at the tap, on the spine's centre line.
if {[llength [lsearch -all -not [dict values $eco_changes] 0]]} {
    global_route -start_incremental
    set removed 0
    set added 0
    dict for {column change} $eco_changes {
        set slices [dict get $eco_slices $column]
        for {set count 0} {$count < -$change} {incr count} {
            set driver [$block findInst [lindex [eco_chain $slices] 0]]
            set input [[$driver findITerm A] getNet]
            set output [[$driver findITerm Y] getNet]
            unset_dont_touch [get_cells [$driver getName]]
            foreach iterm [$output getITerms] {
                if {![$iterm isOutputSignal]} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            puts "eco clock: column $column loses [$driver getName]"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $output
            incr removed
        }
        set tap [$block findInst clk_tap_$column]
        lassign [$tap getLocation] x y
        for {set count 0} {$count < $change} {incr count} {
            insert_buffer -buffer_cell $eco_clock_master -load_pins [lmap slice $slices { get_pins $slice/clk }] \
                -buffer_name clk_eco_pad_$column -net_name clk_eco_pad_${column}_net \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
            incr added
        }
    }
    set new [get_cells -quiet clk_eco_pad_*]
    if {[llength $new]} {
        set_dont_touch $new
    }
    detailed_placement
    set eco_clock_edits [expr {$removed + $added}]
    puts "eco clock: $removed buffers removed and $added added"
}

# Trim each column's slice branch by threshold swaps of its buffers, on the balanced layout's extraction
# A buffer in front of the slice clock pins is 23.5 ps at SS, so the whole-buffer balance above can leave a slice
# up to half of that away from the middle of its top registers' window: on the 2.46:1 layout a late leaf queue
# register of the first column stood 30.7 ps from u_slice4's registers in the project's skew check, against 30.
# Here the branch's buffers are swapped, one at a time from the tap's end or from the pins' end, to the regular
# threshold (later) or to the super-low one (earlier), each step read on the timer at SS and FF. The set that
# leaves the least worst distance at SS is kept, if it gains more than the allowance and keeps FF within its
# bound. The three flavours share one layout but for their threshold layers, so no cell moves and no wire is
# routed again.
set eco_trim_allowance 1.0
set eco_trim_fast_bound 25.0

# A slice's registers' mean arrival at a corner, and a column's worst distance from its slices' windows
proc eco_slice_mean {slice scene} {
    set insertion [slice_insertion_at $scene [corner_slew [get_pins $slice/clk] $scene]]
    return [expr {[eco_arrival $slice/clk $scene] + $insertion}]
}
proc eco_column_worst {slices figures scene} {
    set worst 0.0
    foreach slice $slices {
        lassign [dict get $figures $scene $slice] - low high
        set worst [expr {max($worst, [eco_worst $low $high [eco_slice_mean $slice $scene] 0.0])}]
    }
    return $worst
}

# The buffers in a row from a column's slice clock pins up to its tap, nearest first: the first drives the pins
# alone and each other one the next alone
proc eco_trim_chain {slices} {
    set block [ord::get_db_block]
    set chain {}
    set net [[[$block findInst [lindex $slices 0]] findITerm clk] getNet]
    set loads [llength $slices]
    while {1} {
        set driver ""
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr fanout
            }
        }
        if {$driver eq "" || $fanout != $loads || [llength [$net getBTerms]]
            || ![regexp {^clk_(slice_pad|balance|eco_pad)_} [$driver getName]]} {
            return $chain
        }
        lappend chain [$driver getName]
        set net [[$driver findITerm A] getNet]
        set loads 1
    }
}

proc eco_clock_trim {} {
    global eco_slices eco_trim_allowance eco_trim_fast_bound
    set figures {}
    foreach scene {SS FF} {
        dict set figures $scene [eco_measure $scene]
    }
    set swaps 0
    dict for {column slices} $eco_slices {
        set chain [lreverse [eco_trim_chain $slices]]
        puts "eco clock: column $column, [llength $chain] buffers from the tap to the slice clock pins"
        set held [lmap name $chain { expr {[[[ord::get_db_block] findInst $name] isDoNotTouch] ? $name : [continue]} }]
        if {[llength $held]} {
            unset_dont_touch [get_cells $held]
        }
        set start_slow [eco_column_worst $slices $figures SS]
        set start_fast [eco_column_worst $slices $figures FF]
        set fast_bound [expr {max($start_fast, $eco_trim_fast_bound)}]
        set best [list {} {} $start_slow $start_fast]
        foreach {flavour order} {R tap R pins SL tap SL pins} {
            set done {}
            foreach name [expr {$order eq "tap" ? $chain : [lreverse $chain]}] {
                set master [get_property [get_cells $name] ref_name]
                if {![regsub {_L$} $master _$flavour swapped]} break
                replace_cell [get_cells $name] $swapped
                lappend done $name $master
                set slow [eco_column_worst $slices $figures SS]
                set fast [eco_column_worst $slices $figures FF]
                puts [format "eco clock: column %d, %d buffers from the %s to %s: worst %.1f ps at SS, %.1f ps at FF" \
                    $column [expr {[llength $done] / 2}] $order $flavour $slow $fast]
                if {$fast <= $fast_bound && $slow < [lindex $best 2] - $eco_trim_allowance} {
                    set best [list $flavour [dict keys $done] $slow $fast]
                }
            }
            foreach {name master} $done {
                replace_cell [get_cells $name] $master
            }
        }
        lassign $best flavour names slow fast
        set count [llength $names]
        foreach name $names {
            set master [get_property [get_cells $name] ref_name]
            regsub {_L$} $master _$flavour swapped
            replace_cell [get_cells $name] $swapped
            incr swaps
        }
        if {[llength $held]} {
            set_dont_touch [get_cells $held]
        }
        puts [format "eco clock: column %d trimmed by %d buffers to %s: worst %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
            $column $count [expr {$count ? $flavour : "none"}] $start_slow $slow $start_fast $fast]
    }
    puts "eco clock: $swaps threshold swaps in the slice branches"
}
