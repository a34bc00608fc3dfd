# Top settings

set design ptw
set sdc_file $flow_root/constraints/ptw_func.sdc

# Slice views from the slice's placed database
set slice_views [file dirname $build]/ptw_slice/views
set block_lefs [list $slice_views/ptw_slice.lef]
set block_libs [list $slice_views/ptw_slice_$corner.lib]

# Outline
# Two rows of four slices face the spine. The spine's height carries the wires of its busiest cut
# (about 1,400) on half of the M4 and M6 tracks.
set slice_gap 10.0
set spine_height 80.0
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

# Scan chains run in serpentine bands of this height
set scan_band 10.0
