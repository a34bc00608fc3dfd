# Clock tree procedures

# Take the SRAM clock pins off the clock before the tree is built, so that the tree builder does not
# put them on a macro tree of their own, clocked well ahead of the registers.
proc detach_macro_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend detached [list $iterm $net]
                $iterm disconnect
            }
        }
    }
    return $detached
}

# The net that a tree built on, found by walking up through the tree's buffers
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clk* [$driver getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Give each detached clock pin a buffer of its own beside it, at the level of the leaf buffers
# The buffer copies the nearest leaf buffer of the pin's clock and hangs on that buffer's input net, so that
# the macro is clocked like the registers around it and no leaf takes the extra wire and load.
proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    set count 0
    foreach item $detached {
        lassign $item iterm root
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 1e18
        foreach inst [$block getInsts] {
            if {![string match *clkbuf* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set leaf 0
            foreach sink [$output getITerms] {
                if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
                    set leaf 1
                    break
                }
            }
            if {!$leaf || [tree_root $output] ne $root} continue
            lassign [$inst getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            $iterm connect $root
            puts "clock: [[$iterm getInst] getName] on the root net [$root getName]"
            continue
        }
        set parent [[$best findITerm A] getNet]
        set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$count]
        set net [odb::dbNet_create $block clknet_macro_$count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        puts [format "clock: %s/%s on %s beside it, fed from %s" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [$buffer getName] [$parent getName]]
        incr count
    }
}

# Clock arrival at the registers of a clock, at one corner
# Each register counts at the middle of its early and late arrival of the rising edge. Clock gates and
# hardened blocks are left out, SRAMs count. Returns a dict of pin names and arrivals.
proc register_arrivals {clock corner {skip {ICG* ptw_slice}}} {
    set head "([get_name $clock] ^) r "
    set scene [expr {[llength $::corners] > 1 ? [list -scene $corner] : {}}]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
        if {[lsearch -glob $skip $master] >= 0} continue
        with_output_to_variable text { report_arrival {*}$scene -digits 2 $pin }
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    return $arrivals
}

# Lowest, highest and mean of a dict of arrivals
proc arrival_range {arrivals} {
    set values [dict values $arrivals]
    if {![llength $values]} {
        return {0 0 0}
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $high $mean]
}

# Greatest transition at a pin at one corner
# The pin's slew_max property takes no corner. With the slow and the fast corner in one session it gives the
# slow corner's transition at the fast one too, so the transition is read from the corner's own report.
proc corner_slew {pin corner} {
    set scene [expr {[llength $::corners] > 1 ? [list -scenes $corner] : {}}]
    with_output_to_variable text { report_slews {*}$scene -digits 3 $pin }
    set values [lmap {- early late} [regexp -all -inline {([-0-9.]+):([-0-9.]+)} $text] { set late }]
    if {![llength $values]} {
        error "no transition at [get_full_name $pin] at $corner"
    }
    return [tcl::mathfunc::max {*}$values]
}
