# Estimated parasitics of a placed level

set flow_root $::env(FLOW_ROOT)
set level $::env(LEVEL)
set layout $::env(LAYOUT)
set out $::env(OUT_DIR)
set block_views [split [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}]]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

source $flow_root/flow/common/platform.tcl
file mkdir $out

# Read the placed level and its libraries
puts "estimate: $level from $layout"
if {![file exists $layout]} {
    puts "FAIL estimate: missing $layout"
    exit 1
}
foreach lib [corner_libs SS] {
    read_liberty $lib
}
foreach view $block_views {
    if {[string match *.lib $view]} {
        read_liberty $view
    }
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs [lsearch -all -inline $block_views *.lef]] {
        read_lef $lef
    }
    read_def $layout
}

# Estimate the wires as the flow does, and write them with the netlist
source $flow_root/flow/common/rc.tcl
estimate_parasitics -placement -spef_file $out/$level.spef
write_verilog -remove_cells [list $tap_cell] $out/$level.v
puts "estimate: wrote $out/$level.spef and $out/$level.v"
