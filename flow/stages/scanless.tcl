# Netlist for the equivalence check

source $::env(FLOW_ROOT)/flow/common/session.tcl
source $flow_root/flow/common/libraries.tcl
read_db $build/place.odb

# Leave out the scan outputs, which the RTL ties low and the chains now drive
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $tap_cell] $build/place_scanless.v
