# Top production ECO

set corners {SS TT FF}
source $::env(FLOW_ROOT)/flow/common/session.tcl
source $flow_root/eco/common.tcl
file mkdir $build/final
set changes $build/eco_changes.tsv
file delete $changes

# Bank pick: the scheduler's candidates and its registered request
set pick_registers {u_scheduler.*}

# Read the test-chip revision's final layout over the production slice's abstract
eco_read $::env(ECO_START)
remove_fillers
eco_keep_clock_tree
lassign [eco_time start] setup hold
eco_report_group start "bank pick" $pick_registers

# Compare each endpoint's hold slack with flat timing, which times the slices' registers in place of their views
set contexts [eco_context_differences [eco_flat_hold $::env(ECO_CONTEXTS) "top"]]

# Strengthen the drivers of the output ports that sign-off's extraction may read over the limit
# Each such port is driven by a buffer at the spine's north edge, under the port's column, and its wire crosses the
# north row on M7, where no cell can stand. The bound is the limit less the margin, over the ratio of the two
# extractions. Only the driver's threshold changes, because a resized driver routes its wire again, and the router
# then packed these wires closer (19.3 against 12.1 fF on wr_data[320] in a trial).
set cells_before [eco_cells]
set pins_before [eco_net_pins]
global_route -start_incremental
set port_slew_bound [expr {$eco_max_slew * (1.0 - $eco_limit_margin / 100.0) / $eco_port_slew_ratio}]
set ports {}
foreach port [all_outputs] {
    if {[eco_pin_slew $port] > $port_slew_bound} {
        lappend ports [get_full_name $port]
    }
}
puts [format "eco: %d output ports over %.1f ps" [llength $ports] $port_slew_bound]
eco_strengthen_drivers $ports $port_slew_bound 0

# Repair transitions and loads, then step up the drivers that the extraction still reads over the margin
eco_repair_transitions $cells_before $pins_before $changes

# Take each endpoint's hold slack from its worst flat context
eco_apply_contexts $contexts $eco_hold_uncertainty
lassign [eco_time contexts] setup hold

# Repair hold
lassign [eco_repair_hold $hold $changes] setup hold
eco_report_group hold "bank pick" $pick_registers

# Fill, then write the production layout
eco_finish
