# Walk slice settings

set design ptw_slice
set sdc_file $flow_root/constraints/ptw_slice_func.sdc

# Outline
# The width, 3,260 sites, brings the die to about 2.5:1 with four slices in a row. The height follows
# from the cell and SRAM area at the target utilization.
set slice_width 176.04
set target_utilization 0.53

# Cell area added after synthesis, as a share of it
# Repair, the clock tree and hold buffers took the slice's cells from 4,506 um2 at the floorplan to 5,428 um2
# routed. The core is sized so that the routed slice, not the synthesized one, meets the target.
set cell_growth 0.20

# Routing
set min_layer M2
set max_layer M6

# SRAM keep-out
# Rows stop 2 um from each SRAM. Beside the pin edge the density is capped for a strip, which
# keeps room for the hold buffers on the SRAM inputs.
set macro_halo 2.0
set pin_strip 10.0
set pin_strip_density 50

# Pins
set pin_layer M3
set pin_pitch 0.072
set group_gap 1.5

# Placement
# Hold fixes gather beside the level-step loop, so the cells are spread over the core rather than packed. At
# 0.62 the squares of 8 um around the loop's registers were 61% full at the median, at 0.50 they are 49%.
set place_density 0.50

# Repair margins in ps
# Hold keeps 12 ps over the uncertainty. Routing took up to 9 ps from the fill
# pin registers after repair, and flat timing across the hierarchy takes 4 to 6 more.
set setup_margin 10
set hold_margin 12

# Global routing keeps this share of each layer's tracks free
# M6 keeps none, because its supply straps already take a quarter of its tracks, and it is the one layer that
# carries wires across the predictor SRAM, which blocks M1 to M4.
set routing_adjustments {M2-M5 0.25 M6 0}

# Overflow that detailed routing may take on, in gcell edges
# The last few edges over the predictor exceed only the reserve of M2 to M5, not the tracks.
set overflow_allowance 10

# Scan chains run in serpentine bands of this height
set scan_band 10.0
