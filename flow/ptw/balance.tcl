# Top clock balance on global-route wires

# The tree is balanced on placement estimates, and on global-route wires the top's registers came out later
# than the slices' by up to 90 ps. Each column's slice clock pins get delay buffers at the column's tap
# until the slice registers reach the top registers' mean again.
source $flow_root/flow/common/clock.tcl
set block [ord::get_db_block]
set balance_master BUFx12f_ASAP7_75t_L
set balance_allowance 10.0

# The slice clock pins by column; each tap is found by its name below
set slice_pins [dict map {column slices} [slices_by_column] { lmap slice $slices { string cat $slice /clk } }]

# Mean arrival of a column's slice registers at the slow corner: each pin's arrival and the slices' insertion
# delay at its transition
proc slice_mean {pins} {
    set scene [expr {[llength $::corners] > 1 ? [list -scene SS] : {}}]
    set total 0.0
    foreach name $pins {
        with_output_to_variable text { report_arrival {*}$scene -digits 2 [get_pins $name] }
        regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
        set insertion [slice_insertion_at SS [get_property [get_pins $name] slew_max]]
        set total [expr {$total + ($early + $late) / 2.0 + $insertion}]
    }
    return [expr {$total / [llength $pins]}]
}

for {set round 1} {$round <= 4} {incr round} {
    lassign [arrival_range [register_arrivals [get_clocks clk] SS]] low high aim
    global_route -start_incremental
    set added 0
    dict for {column pins} $slice_pins {
        set target [slice_mean $pins]
        set gap [expr {$aim - $target}]
        puts [format "balance: round %d, column %d slice registers %.1f ps, top registers' mean %.1f ps" \
            $round $column $target $aim]
        if {$gap <= $balance_allowance} continue
        set tap [$block findInst clk_tap_$column]
        lassign [$tap getLocation] x y
        set count [expr {max(1, int(round($gap / 25.0)))}]
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -buffer_cell $balance_master -load_pins [get_pins $pins] \
                -buffer_name clk_balance_$column -net_name clk_balance_${column}_net \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
            incr added
        }
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "balance: round $round, $added buffers"
    if {!$added} break
}
set balance_cells [get_cells -quiet clk_balance_*]
if {[llength $balance_cells]} {
    set_dont_touch $balance_cells
}
