# Production margins

# Hold uncertainty
# Read after the mode's own constraints, whose 5 ps it replaces on every clock.
set_clock_uncertainty -hold 10 [all_clocks]

# Data transition limit
set_max_transition 110 [current_design]
