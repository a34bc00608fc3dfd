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

# Hang each detached clock pin on the nearest leaf net of its own clock's tree
proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    foreach item $detached {
        lassign $item iterm root
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 1e18
        foreach inst [$block getInsts] {
            if {![string match *clkbuf* [$inst getName]] && ![string match *clkload* [$inst getName]]} continue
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
                set best $output
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            set best $root
        }
        $iterm connect $best
        puts [format "clock: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
    }
}
