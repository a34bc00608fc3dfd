# Top settings

set design ptw
set sdc_file $flow_root/constraints/ptw_func.sdc

# Slice views from the slice's routed database
set slice_views [file dirname $build]/ptw_slice/views
set block_lefs [list $slice_views/ptw_slice.lef]
proc block_libs {corner} {
    return [list $::slice_views/ptw_slice_[dict get $::corner_views $corner].lib]
}

# Outline
# Two rows of four slices face the spine. The spine's height carries the wires of its busiest cut on its
# horizontal layers. At 80 um, global routing wanted up to 120% of the horizontal tracks beside the third
# column's slices, so the spine is a quarter taller.
set slice_gap 10.0
set spine_height 100.0
set core_margin 2.16

# Routing
set min_layer M2
set max_layer M7

# Pins
set north_layer M7
set west_layer M4
set group_gap 4.0

# Placement
set place_density 0.60

# Repair margins in ps
# Hold keeps 5 ps over the uncertainty, which flat timing across the hierarchy takes back.
set setup_margin 10
set hold_margin 5

# Global routing keeps this share of each layer's tracks free
set routing_adjustments {M2-M7 0.25}

# Overflow that detailed routing may take on, in gcell edges
# A few edges beside the third column's north slice stay over the reserve after 100 rounds.
set overflow_allowance 20

# Scan chains run in serpentine bands of this height
set scan_band 10.0
