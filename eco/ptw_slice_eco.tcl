# Walk slice production ECO

set corners {SS TT FF}
source $::env(FLOW_ROOT)/flow/common/session.tcl
source $flow_root/eco/common.tcl
file mkdir $build/final
set changes $build/eco_changes.tsv
file delete $changes

# Level-step loop: the walker contexts, the first stage and the bank read
set loop_registers {u_walkers.gen_context* u_lookup.* u_bank.*}

# Read the test-chip revision's final database
eco_read $::env(ECO_START)
remove_fillers
eco_keep_clock_tree
lassign [eco_time start] setup hold
eco_report_group start "level-step loop" $loop_registers

# Compare each endpoint's hold slack with the worst of the eight instances in flat timing
set contexts [eco_context_differences [eco_flat_hold $::env(ECO_CONTEXTS) "u_slice*"]]

# Repair transitions and loads, then step up the drivers that the extraction still reads over the margin
set cells_before [eco_cells]
set pins_before [eco_net_pins]
global_route -start_incremental
eco_repair_transitions $cells_before $pins_before $changes

# Take each endpoint's hold slack from its worst flat context
eco_apply_contexts $contexts $eco_hold_uncertainty
lassign [eco_time contexts] setup hold

# Repair hold in the worst context
lassign [eco_repair_hold $hold $changes] setup hold
eco_report_group hold "level-step loop" $loop_registers

# Fill, then write the production layout
eco_finish
