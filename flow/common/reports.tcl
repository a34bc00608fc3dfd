# Stage reports

proc report_stage {stage} {
    global build
    set prefix $build/$stage

    report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
        -digits 1 > ${prefix}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > ${prefix}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt
    report_failing_paths -format tsv -slack_max 0 -file ${prefix}_failing.tsv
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
