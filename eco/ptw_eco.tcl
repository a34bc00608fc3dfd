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

# Repair transitions and loads within the margin of the production limits
# The test controls are free for the repair, as in the flow.
set cells_before [eco_cells]
set pins_before [eco_net_pins]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
set inserted [eco_legalize $cells_before]

# Space the long output wires over the north row from their neighbours
# Sign-off's extraction lumps each of these M7 wires into one resistor with its coupling at the port, and read
# the slowest of them 1.52 times slower than this one (wr_data[208], 127.6 against 84.4 ps). Every output port
# above the limit over that ratio here gets triple spacing on M7, and is routed again.
create_ndr -name eco_port_wire -spacing {M7 *3}
set spaced {}
foreach port [all_outputs] {
    if {[get_property $port slew_max] <= $eco_port_wire_slew} continue
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    assign_ndr -ndr eco_port_wire -net [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend spaced [$net getName]
}
puts "eco: [llength $spaced] output wires over [format %.1f $eco_port_wire_slew] ps spaced from their neighbours"
set stream [open $changes a]
foreach name $spaced {
    puts $stream [join [list transitions $name spaced_wire - eco_port_wire - - - - - -] \t]
}
close $stream
eco_route $pins_before $cells_before
eco_record_changes transitions $cells_before $inserted $changes
write_db $build/eco_transitions.odb
lassign [eco_time transitions] setup hold

# Take each endpoint's hold slack from its worst flat context
eco_apply_contexts $contexts $eco_hold_uncertainty
lassign [eco_time contexts] setup hold

# Repair hold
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
    puts "eco: hold met"
}
write_db $build/eco_hold.odb
lassign [eco_time hold] setup hold
eco_report_group hold "bank pick" $pick_registers

# Fill, then write the production layout
eco_finish
