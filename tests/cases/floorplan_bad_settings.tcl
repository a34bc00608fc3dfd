# Floorplan settings that break the plan

# Route the slice on M7, which the top keeps for itself
set max_layer M7

# Size the core for 60% utilization
set target_utilization 0.60

# Keep only 1 um clear of the SRAMs
set macro_halo 1.0
