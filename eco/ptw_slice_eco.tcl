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

# Repair transitions and loads within the margin of the production limits
# The test controls are free for the repair, as in the flow.
set cells_before [eco_cells]
set pins_before [eco_net_pins]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
set inserted [eco_legalize $cells_before]
eco_route $pins_before $cells_before
eco_record_changes transitions $cells_before $inserted $changes
lassign [eco_time transitions] setup hold

# Step up the drivers of the pins that the extraction still reads over the margin
if {[eco_strengthen_extracted drivers $changes]} {
    lassign [eco_time drivers] setup hold
}
write_db $build/eco_transitions.odb

# Take each endpoint's hold slack from its worst flat context
eco_apply_contexts $contexts $eco_hold_uncertainty
lassign [eco_time contexts] setup hold

# Repair hold in the worst context
if {$hold < $eco_hold_margin} {
    set cells_before [eco_cells]
    set pins_before [eco_net_pins]
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves -skip_last_gasp \
        -max_buffer_percent $eco_max_buffer_percent
    set inserted [eco_legalize $cells_before]
    eco_route $pins_before $cells_before
    eco_record_changes hold $cells_before $inserted $changes
} else {
    puts "eco: hold met in every context"
}
write_db $build/eco_hold.odb
lassign [eco_time hold] setup hold
eco_report_group hold "level-step loop" $loop_registers

# Fill, then write the production layout
eco_finish
