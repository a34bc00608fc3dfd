# Top clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set pad_master BUFx4_ASAP7_75t_L
set delay_master BUFx12f_ASAP7_75t_L

# Find the columns and the spine
# A column's tap stands on the spine's centre line, between the clock pins of its two slices.
set slice_pins {}
set column_x {}
set spine_low 0
set spine_high 1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ptw_slice"} continue
    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> number
    set column [expr {$number % 4}]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    dict lappend slice_pins $column $pin
    dict set column_x $column $x
    set box [$inst getBBox]
    if {$number < 4} {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    } else {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    }
}
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set clock_net [[$block findBTerm clk] getNet]
set entry_x [[[$block findBTerm clk] getBBox] xMin]

# Take the slice clock pins off the clock until the tree is built
foreach pin [concat {*}[dict values $slice_pins]] {
    $pin disconnect
}

# Place one trunk buffer, driven by a net, and return its output net
proc trunk_buffer {name x y input} {
    global block trunk_master
    set inst [odb::dbInst_create $block $trunk_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $output
}

# Build the trunk
# The clock drops down the channel between the second and third columns to a root at the spine's north edge.
# Two halves feed two branch points, each midway between a pair of columns, and these feed the four column
# taps, so every tap sits at the end of the same three spans of wire.
# The root drives only the drop, to a stem buffer on the trunk line that drives both halves. With the drop and
# both halves on the root alone, the halves' inputs broke the clock transition limit.
set trunk_y [expr {$spine_middle + 4000}]
set root [trunk_buffer clk_trunk_root $entry_x [expr {$spine_high - 2000}] $clock_net]
set stem [trunk_buffer clk_trunk_stem $entry_x $trunk_y $root]
set taps {}
foreach {side first second} {west 0 1 east 2 3} {
    set branch_x [expr {([dict get $column_x $first] + [dict get $column_x $second]) / 2}]
    set half [trunk_buffer clk_trunk_$side [expr {($entry_x + $branch_x) / 2}] $trunk_y $stem]
    set branch [trunk_buffer clk_trunk_${side}_branch $branch_x $trunk_y $half]
    foreach column [list $first $second] {
        dict set taps $column [trunk_buffer clk_tap_$column [dict get $column_x $column] $spine_middle $branch]
    }
}

# Move every other sink of the clock to the tap of its column
# Registers go on the tap itself. The clock gates of a column go on a gate branch of their own, a buffer beside
# the tap, so that a gated register sees the gate and its own subtree where an ungated one sees the tap's tree.
proc nearest_column {inst} {
    global column_x
    lassign [$inst getLocation] x y
    set nearest 0
    dict for {column tap_x} $column_x {
        if {abs($x - $tap_x) < abs($x - [dict get $column_x $nearest])} {
            set nearest $column
        }
    }
    return $nearest
}
# The gate buffers join their taps once the trees are built, so that the tree builder does not take them for
# sinks of the register branch.
set gate_nets {}
dict for {column tap} $taps {
    set net [trunk_buffer clk_gates_$column [dict get $column_x $column] [expr {$spine_middle - 4000}] $tap]
    [[$block findInst clk_gates_$column] findITerm A] disconnect
    dict set gate_nets $column $net
}

# Split each large clock gate among clusters of its registers
# A gate over hundreds of registers spread across a column gets a deep tree of its own, so that its
# registers arrive long after the ungated ones and the gate's clock pin long before them, which starves
# the enable paths into the gate. Each cluster gets a copy of the gate placed among its registers.
proc bisect {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

set split_gates 0
set gate_copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] <= $gate_cluster_size} continue
    set clusters [bisect $sinks $gate_cluster_size]
    foreach cluster [lrange $clusters 1 end] {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$gate_copies"]
        set net [odb::dbNet_create $block "[$gate getName]_copy_${gate_copies}_clock"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        set sx 0
        set sy 0
        foreach item $cluster {
            lassign $item iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sx $x
            incr sy $y
        }
        $copy setLocation [expr {$sx / [llength $cluster]}] [expr {$sy / [llength $cluster]}]
        $copy setPlacementStatus PLACED
        incr gate_copies
    }
    set sx 0
    set sy 0
    foreach item [lindex $clusters 0] {
        incr sx [lindex $item 1]
        incr sy [lindex $item 2]
    }
    $gate setLocation [expr {$sx / [llength [lindex $clusters 0]]}] [expr {$sy / [llength [lindex $clusters 0]]}]
    incr split_gates
}
detailed_placement
puts "clock: $split_gates clock gates split into $gate_copies more copies"

foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_trunk_* [$inst getName]]} continue
    set column [nearest_column $inst]
    $iterm disconnect
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $iterm connect [dict get $gate_nets $column]
    } else {
        $iterm connect [dict get $taps $column]
    }
}

# Build the subtrees below the taps, the gate branches, the clock gates and reg_clk
# Gated nets get a tree only if listed. The skew limit is the top's share between its registers and the slices.
set tree_nets [lmap net [concat [dict values $taps] [dict values $gate_nets]] { $net getName }]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 30 \
    -sink_clustering_size 24 -sink_clustering_max_diameter 30

# Hang the slice clock pins and the gate buffers on their column's tap
dict for {column pins} $slice_pins {
    foreach pin $pins {
        $pin connect [dict get $taps $column]
    }
    [[$block findInst clk_gates_$column] findITerm A] connect [dict get $taps $column]
}
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]] || [string match clk_tap_* [$inst getName]]
        || [string match clk_gates_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
detailed_placement
global_connect

# The slices' own insertion delay from their views, at an ideal edge on their clock pins
puts "clock: slice insertion delay at an ideal edge [join [lmap scene $corners { format "%s %.1f ps" $scene [slice_insertion_at $scene 0.0] }] {, }]"

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of a column's slice registers at a corner: the slice pins' mean arrival and the insertion delay at
# each pin's transition
proc slice_target {column scene} {
    global slice_pins corners
    set scene_option [expr {[llength $corners] > 1 ? [list -scene $scene] : {}}]
    set total 0.0
    foreach pin [dict get $slice_pins $column] {
        set name [[$pin getInst] getName]/clk
        with_output_to_variable text { report_arrival {*}$scene_option -digits 2 [get_pins $name] }
        regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
        set insertion [slice_insertion_at $scene [corner_slew [get_pins $name] $scene]]
        set total [expr {$total + ($early + $late) / 2.0 + $insertion}]
    }
    return [expr {$total / [llength [dict get $slice_pins $column]]}]
}

# The branch of a net: the clock gate above it, or the column's register branch
proc branch_of {net} {
    global branch_cache gate_column
    set key [$net getName]
    if {[info exists branch_cache($key)]} {
        return $branch_cache($key)
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [string match clk_tap_* [$driver getName]] || [string match clk_delay_* [$driver getName]]} {
        set branch registers
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
        set branch [$driver getName]
    } else {
        set branch [branch_of [[$driver findITerm A] getNet]]
    }
    set branch_cache($key) $branch
    return $branch
}

# Mean arrival at the slow corner of each branch's registers, by column, and of each leaf net's
proc branch_means {} {
    global block
    set sums {}
    set leaves {}
    dict for {name arrival} [register_arrivals [get_clocks clk] SS] {
        set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $name]]]]
        set net [[$inst findITerm CLK] getNet]
        set key [list [nearest_column $inst] [branch_of $net]]
        dict lappend sums $key $arrival
        dict lappend leaves [$net getName] $arrival
    }
    set mean {apply {{values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }}}
    return [list [dict map {key values} $sums { {*}$mean $values }] [dict map {key values} $leaves { {*}$mean $values }]]
}

# Put buffers in front of some loads, one for each step of delay that they lack, beside the first of them or
# at a given place
proc pad_loads {master pins name gap {location {}}} {
    global block pad_step
    set count [expr {max(1, min(3, int($gap / $pad_step)))}]
    if {![llength $location]} {
        set first [$block findInst [get_full_name [get_cells -of_objects [lindex $pins 0]]]]
        lassign [$first getLocation] x y
        set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $master -load_pins $pins -buffer_name $name -net_name ${name}_net \
            -location $location
    }
    return $count
}

# Balance the branches of each column
# The aim is the latest branch as first built, and it stays put. Each round delays what arrives early against
# it: a column's register branch gets buffers between its tap and its subtree, a clock gate at its output, and
# the slices in front of their clock pins, midway between the two. Branches within the allowance are left alone.
set allowance 15.0
set pad_step 20.0
lassign [branch_means] means leaf_means
set slice_targets [dict map {column pins} $slice_pins { slice_target $column SS }]
set aim [tcl::mathfunc::max {*}[dict values $means] {*}[dict values $slice_targets]]
foreach {key mean} [lrange [lsort -stride 2 -index 1 -real -decreasing $means] 0 9] {
    puts [format "clock: branch %s %.1f ps" $key $mean]
}
for {set round 1} {$round <= 10} {incr round} {
    array unset branch_cache
    lassign [branch_means] means leaf_means
    set slice_targets [dict map {column pins} $slice_pins { slice_target $column SS }]
    set padded 0
    dict for {key mean} $means {
        lassign $key column branch
        set gap [expr {$aim - $mean}]
        if {$gap <= $allowance} continue
        if {$branch eq "registers"} {
            set tap [dict get $taps $column]
            set loads {}
            foreach iterm [$tap getITerms] {
                set master [[$iterm getInst] getMaster]
                set name [[$iterm getInst] getName]
                if {[$iterm isOutputSignal] || [$master getName] eq "ptw_slice"
                    || [string match clk_gates_* $name] || [string match clk_slice_pad* $name]} continue
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
            incr padded [pad_loads $delay_master $loads clk_delay_$column $gap]
        } else {
            set gate [$block findInst $branch]
            set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }]
            incr padded [pad_loads $delay_master $loads clk_gate_pad $gap]
        }
    }
    dict for {column pins} $slice_pins {
        set gap [expr {$aim - [dict get $slice_targets $column]}]
        if {$gap <= $allowance} continue
        set middle [list [expr {[dict get $column_x $column] / 1000.0}] [expr {$spine_middle / 1000.0}]]
        incr padded [pad_loads $delay_master [lmap pin $pins { get_pins [[$pin getInst] getName]/clk }] \
            clk_slice_pad_$column $gap $middle]
    }
    puts [format "clock: round %d, aim %.1f ps, %d delay buffers" $round $aim $padded]
    if {!$padded} break
    detailed_placement
    estimate_parasitics -placement
}

# Pad early leaves
# A leaf net whose registers still arrive ahead of the aim by more than the allowance gets buffers in front of
# its registers.
if {![info exists pad_rounds]} {
    set pad_rounds 3
}
for {set round 1} {$round <= $pad_rounds} {incr round} {
    array unset branch_cache
    lassign [branch_means] means leaf_means
    set padded 0
    dict for {net mean} $leaf_means {
        if {$aim - $mean <= $allowance} continue
        set leaf [$block findNet $net]
        if {$leaf eq "NULL"} continue
        set loads {}
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        incr padded [pad_loads $pad_master $loads clk_pad [expr {$aim - $mean}]]
    }
    puts "clock: round $round, $padded leaf buffers"
    if {!$padded} break
    detailed_placement
    estimate_parasitics -placement
}
global_connect

# Restitch the scan chains leaf by leaf
# Chain neighbours on different leaves of the tree differ in clock arrival, and the first stitch, made
# before the tree, left most links so, each needing hold buffers on its scan input. Each leaf's flops now
# follow one another and only the links between leaves cross, while every chain keeps its ports and length.
# The first stitch also left chains ending across the die from their ports on the west edge.
proc nearest_first {insts from} {
    set left $insts
    set order {}
    lassign $from x y
    while {[llength $left]} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach inst $left {
            lassign [$inst getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $left $best]
        lappend order $inst
        lassign [$inst getLocation] x y
        set left [lreplace $left $best $best]
    }
    return $order
}

# The net that a chain starts from: the one that reaches the first scan input from a scan port, through
# the buffers that placement put on the port
proc chain_head {bterm} {
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return ""
}

# The buffer input that ends a chain: walking back from a scan port through buffers, the last one before a
# scan flop's output
proc chain_tail {bterm} {
    set net [$bterm getNet]
    set tail ""
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $tail
        }
        if {![string match BUF* $master]} {
            return ""
        }
        # Stop below a buffer that also drives other loads.
        if {$tail ne "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
            return $tail
        }
        set tail [$inst findITerm A]
        set net [$tail getNet]
    }
    return ""
}

proc by_height {a b} {
    expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}
}

proc restitch_by_leaf {} {
    set block [ord::get_db_block]
    set plan {}

    # Find the top's chains by their ends, and its scan flops by clock
    set heads {}
    set tails {}
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        set head [chain_head $bterm]
        if {$head ne ""} {
            lappend heads [list $head [lindex [[$bterm getBBox] yMin] 0]]
        }
    }
    foreach bterm [$block getBTerms] {
        if {![string match scan_out* [$bterm getName]]} continue
        set tail [chain_tail $bterm]
        if {$tail ne ""} {
            lappend tails [list $tail [lindex [[$bterm getBBox] yMin] 0]]
        }
    }
    if {[llength $heads] != [llength $tails]} {
        error "scan: [llength $heads] chain heads for [llength $tails] chain tails"
    }
    set heads [lsort -command by_height $heads]
    set tails [lsort -command by_height $tails]
    set register_side {}
    foreach cell [all_registers -clock [get_clocks reg_clk] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL"} {
            dict set register_side [$inst getName] 1
        }
    }
    set domains {clk {} reg_clk {}}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict lappend domains [expr {[dict exists $register_side [$inst getName]] ? "reg_clk" : "clk"}] \
            [list $inst [lindex [$inst getLocation] 1]]
    }

    # Share the chains by flop count as the first stitch did, the register file's on the lowest ends
    set total [expr {[llength [dict get $domains clk]] + [llength [dict get $domains reg_clk]]}]
    set count [llength $heads]
    set side [expr {max(1, int(round($count * [llength [dict get $domains reg_clk]] / double($total))))}]
    set shares [list reg_clk $side clk [expr {$count - $side}]]

    # Give each chain a horizontal strip of its domain's leaves, whole, so that it runs east along the strip's
    # lower half and back west along its upper half to its ports on the west edge
    set next 0
    set leaves 0
    set longest 0
    foreach {domain chains} $shares {
        set groups {}
        foreach item [dict get $domains $domain] {
            set flop [lindex $item 0]
            dict lappend groups [[$flop findITerm CLK] getNet] $flop
        }
        set keyed {}
        dict for {net members} $groups {
            set sx 0.0
            set sy 0.0
            foreach flop $members {
                lassign [$flop getLocation] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            lappend keyed [list $net [expr {$sy / [llength $members]}] [expr {$sx / [llength $members]}]]
        }
        set keyed [lsort -command by_height $keyed]
        set total [llength [dict get $domains $domain]]
        set taken 0
        set index 0
        for {set chain 0} {$chain < $chains} {incr chain} {
            set goal [expr {int(round(($chain + 1) * $total / double($chains)))}]
            set strip {}
            while {$index < [llength $keyed] && ($taken < $goal || $chain == $chains - 1)} {
                set item [lindex $keyed $index]
                lappend strip $item
                incr taken [llength [dict get $groups [lindex $item 0]]]
                incr index
            }
            set half [expr {[llength $strip] / 2}]
            set order {}
            set at [list 0 [lindex [lindex $strip 0] 1]]
            foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {1 -1} {
                foreach item [lsort -real -index 2 [expr {$direction > 0 ? "-increasing" : "-decreasing"}] $part] {
                    set members [nearest_first [dict get $groups [lindex $item 0]] $at]
                    lappend order {*}$members
                    set at [[lindex $members end] getLocation]
                }
            }
            incr leaves [llength $strip]
            # End no chain on the first stage of a synchronizer.
            if {[string match *stage1* [[lindex $order end] getName]] && [llength $order] > 1} {
                set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
            }
            lappend plan [list [lindex [lindex $heads $next] 0] [lindex [lindex $tails $next] 0] $order]
            set longest [expr {max($longest, [llength $order])}]
            incr next
        }
    }

    # Relink every chain
    foreach item [concat [dict get $domains clk] [dict get $domains reg_clk]] {
        [[lindex $item 0] findITerm SI] disconnect
    }
    foreach chain $plan {
        lassign $chain source tail order
        $tail disconnect
        foreach flop $order {
            [$flop findITerm SI] connect $source
            set source [[$flop findITerm QN] getNet]
        }
        $tail connect $source
    }

    # Remove buffers that drove only scan inputs before
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
            foreach iterm [$inst getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set found 1
        }
    }
    puts "scan: $count chains restitched in $leaves leaf runs, longest $longest flops, $removed idle buffers removed"
}
restitch_by_leaf
estimate_parasitics -placement

# Report the split at each corner
foreach scene $corners {
    set arrivals [register_arrivals [get_clocks clk] $scene]
    lassign [arrival_range $arrivals] low high mean
    set targets [lmap column [dict keys $slice_pins] { slice_target $column $scene }]
    puts [format "clock: %s top registers %.1f to %.1f ps, mean %.1f, slice registers %.1f to %.1f ps" \
        $scene $low $high $mean [tcl::mathfunc::min {*}$targets] [tcl::mathfunc::max {*}$targets]]
}
