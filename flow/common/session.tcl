# Session settings shared by every stage

set flow_root $::env(FLOW_ROOT)
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

source $flow_root/flow/common/platform.tcl
source $flow_root/flow/common/checks.tcl

# Slow corner unless the stage names others
if {![info exists corner]} {
    set corner SS
}
if {![info exists corners]} {
    set corners [list $corner]
}

# Views of hardened blocks that this level places
set block_lefs {}
proc block_libs {corner} {
    return {}
}
source $flow_root/flow/$level/setup.tcl

# Steps of the place-and-route tool's own
if {[info exists ::env(LAYOUT_REPORTS)]} {
    source $::env(LAYOUT_REPORTS)
}
