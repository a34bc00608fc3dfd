# Checks that stop a stage

proc check_constraints {report} {
    set clean [check_setup -verbose > $report]
    set stream [open $report]
    set warnings [regexp -all -line {^Warning} [read $stream]]
    close $stream
    if {!$clean || $warnings} {
        error "check_setup finds $warnings gaps in the constraints, see $report"
    }
    puts "constraints: check_setup is clean"
}

proc check_supplies {args} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are on no net"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
    puts "supplies: every supply pin is connected and both grids are whole"
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set bad 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            puts "illegal macro: [$inst getName] at [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
            incr bad
        }
        foreach other [$block getInsts] {
            if {$other eq $inst || ![[$other getMaster] isBlock]} continue
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                puts "illegal macro: [$inst getName] overlaps [$other getName]"
                incr bad
            }
        }
    }
    if {$bad} {
        error "$bad macro placement faults"
    }
    puts "macros: fixed, inside the die and apart"
}
