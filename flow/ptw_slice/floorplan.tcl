# Walk slice floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set row_height 0.27
set site_width 0.054

# Size the core
# Count each flop at the size of its scan twin, which replaces it below, and leave room for the cells that
# repair and the clock tree add.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> size flavour]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_height [expr {($cell_area * (1.0 + $cell_growth) + $macro_area) / $target_utilization / $slice_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $slice_width $core_height]

initialize_floorplan -site $site -die_area "0 0 $slice_width $core_height" \
    -core_area "0 0 $slice_width $core_height"
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Find the SRAMs
set banks {}
set predictor {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { lappend banks $inst }
        fakeram7_256x32 { lappend predictor $inst }
    }
}
if {[llength $banks] != 2 || [llength $predictor] != 1} {
    error "floorplan: expected two half-line banks and one predictor SRAM"
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
lassign $banks bank0 bank1
set predictor [lindex $predictor 0]

# Place the SRAMs on the far edge
# The spine is north. Bank 0 sits in the south-west corner mirrored, so that the pin edges of both
# banks face the middle of the slice, and the predictor stands between them.
set bank_width [expr {[[$bank0 getMaster] getWidth] / 1000.0}]
set predictor_width [expr {[[$predictor getMaster] getWidth] / 1000.0}]
place_macro -macro_name [$bank0 getName] -location {0 0} -orientation MY
place_macro -macro_name [$bank1 getName] -location [list [expr {$slice_width - $bank_width}] 0] -orientation R0

# Place the predictor near the centre with its pin edge between M5 straps
# Its pins stand on its west edge on M4, beside the ends of its own M4 supply pins. An M5 strap just east of that
# edge puts its via on those supply pins within 40 nm of the pins' wire ends (M4.S.2 in the deck, which the
# router does not see on a black box), so the edge goes midway between two strap pairs near the centre.
set strap_pitch 5.4
set strap_gap_middle 3.0
set predictor_x [expr {round(($slice_width - $predictor_width) / 2 / $strap_pitch) * $strap_pitch + $strap_gap_middle}]
set predictor_x [expr {round($predictor_x / $site_width) * $site_width}]
place_macro -macro_name [$predictor getName] -location [list $predictor_x 0] -orientation R0

# Cut rows around the SRAMs and place taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Cap the density of an area, in pieces that leave out the columns of taps within it
# The detailed placer refuses a fixed cell under a blockage, and the taps of the rows beside an SRAM do not
# line up with those above it.
proc cap_density {left low right high density} {
    set cuts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::tap_cell} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / 1000.0 - 0.01}]
        set x1 [expr {[$box xMax] / 1000.0 + 0.01}]
        if {$x1 <= $left || $x0 >= $right || [$box yMax] / 1000.0 <= $low || [$box yMin] / 1000.0 >= $high} continue
        lappend cuts [list $x0 $x1]
    }
    set from $left
    foreach cut [concat [lsort -unique -real -index 0 $cuts] [list [list $right $right]]] {
        lassign $cut x0 x1
        if {$x0 - $from > 0.2} {
            create_blockage -region [list $from $low $x0 $high] -max_density $density
        }
        set from [expr {max($from, $x1)}]
    }
}

# Leave room for hold buffers at the SRAM pins
# The strip starts past the end caps of the rows, which a blockage may not cover.
set cap_width [expr {[[$db findMaster $tap_cell] getWidth] / 1000.0 + 0.1}]
foreach inst [list $bank0 $bank1 $predictor] {
    set box [$inst getBBox]
    set low [expr {[$box yMin] / 1000.0}]
    set high [expr {[$box yMax] / 1000.0}]
    if {[$inst getOrient] eq "MY"} {
        set left [expr {[$box xMax] / 1000.0 + $macro_halo + $cap_width}]
        set right [expr {$left + $pin_strip}]
    } else {
        set right [expr {[$box xMin] / 1000.0 - $macro_halo - $cap_width}]
        set left [expr {$right - $pin_strip}]
    }
    cap_density $left $low $right $high $pin_strip_density
}

# Place pins on the spine edge
# Pins are on M3, which carries no strap, two tracks apart.
# Groups run west to east in this order. The clock and reset sit at the middle of the edge, under the
# top's column tap, and split the fill data by half line toward its bank.
proc ports_like {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}
set fill_low {}
set fill_high {}
foreach name [ports_like {fill_data*}] {
    regexp {\[([0-9]+)\]} $name -> bit
    if {$bit < 256} { lappend fill_low $name } else { lappend fill_high $name }
}
set pin_groups [list \
    [ports_like {cfg_*}] \
    [ports_like {walk_*}] \
    $fill_low \
    [ports_like {clk rst_n}] \
    [concat [ports_like {fill_valid fill_tag*}] $fill_high] \
    [ports_like {leaf_*}] \
    [ports_like {rdreq_*}] \
    [ports_like {scan_en test_mode scan_in* scan_out*}] \
]
set placed [concat {*}$pin_groups]
if {[llength $placed] != [llength [$block getBTerms]]} {
    error "floorplan: [expr {[llength [$block getBTerms]] - [llength $placed]}] ports belong to no pin group"
}

set offsets {}
set position 0.0
foreach group $pin_groups {
    foreach name $group {
        dict set offsets $name $position
        set position [expr {$position + $pin_pitch}]
    }
    set position [expr {$position + $group_gap}]
}
set start [expr {$slice_width / 2 - [dict get $offsets clk]}]
set span [expr {$position - $group_gap - $pin_pitch}]
if {$start < 2.0 || $start + $span > $slice_width - 2.0} {
    error "floorplan: the pins need [format %.1f $span] um of the [format %.1f $slice_width] um edge"
}
dict for {name offset} $offsets {
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {$start + $offset}] $core_height] \
        -force_to_die_boundary
}

# Build the power grid
# Rails on M1 and M2, straps on M5 and M6, and M6 straps as the supply pins that the top joins.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
define_pdn_grid -name sram -macro -cells {fakeram7_.*} -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
