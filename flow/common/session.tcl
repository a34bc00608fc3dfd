# Session settings shared by every stage

set flow_root $::env(FLOW_ROOT)
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

source $flow_root/flow/common/platform.tcl
source $flow_root/flow/common/checks.tcl

# Slow corner unless the stage names another
if {![info exists corner]} {
    set corner SS
}

# Views of hardened blocks that this level places
set block_lefs {}
set block_libs {}
source $flow_root/flow/$level/setup.tcl
