# Stage reports

proc report_stage {stage} {
    global build
    set prefix $build/$stage

    report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
        -digits 1 > ${prefix}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > ${prefix}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt
    if {[llength [info commands tool_failing_paths]]} {
        tool_failing_paths ${prefix}_failing.tsv
    }
    report_design_area > ${prefix}_area.rpt

    set block [ord::get_db_block]
    set flops 0
    set slvt 0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match SDFH* [$master getName]]} { incr flops }
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    set summary [open ${prefix}_summary.txt w]
    puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
    puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
    puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
    puts $summary "cells $cells"
    puts $summary "scan_flops $flops"
    puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
    close $summary
    report_design_area
    puts [exec cat ${prefix}_summary.txt]
}

# Clock arrival spread and skew at each corner
proc report_clock_spread {stage} {
    global build corners
    set report [open $build/${stage}_clock.txt w]
    foreach scene $corners {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set arrivals [register_arrivals $clock $scene]
            lassign [arrival_range $arrivals] low high mean
            puts $report [format "%s %s registers %d arrival %.1f to %.1f ps, mean %.1f, spread %.1f" \
                $name $scene [dict size $arrivals] $low $high $mean [expr {$high - $low}]]
            set scene_option [expr {[llength $corners] > 1 ? [list -corner $scene] : {}}]
            with_output_to_variable skew { report_clock_skew -clock $clock {*}$scene_option -digits 1 }
            puts $report $skew
        }
    }
    close $report
    puts [exec cat $build/${stage}_clock.txt]
}
