# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
source $::env(FLOW_DIR)/common/platform.tcl

set_thread_count $::env(THREADS)

# Slow-corner libraries, every flavour, macros last
read_liberty -dont_use $synthesis_dont_use [corner_libs SS]

# Registers as written
# The register check pairs flops by name with the RTL, so none may be merged, inverted or dropped as constant.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_SOURCES)

# Functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages
report_results
write_netlist $out/synth.v

# Cell counts
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
