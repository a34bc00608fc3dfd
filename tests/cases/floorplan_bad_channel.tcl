# Floorplan settings that widen the channels

# Leave 14 um between neighbouring slices
set slice_gap 14.0
