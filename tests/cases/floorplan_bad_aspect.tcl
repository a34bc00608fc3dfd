# Floorplan settings that make the die too square

# Raise the spine to 140 um
set spine_height 140.0
