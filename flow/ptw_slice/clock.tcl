# Walk slice clock tree

# Tree cells and wires
# LVT buffers keep the insertion delay short, and clock wires are estimated on M5, where they run.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Build the tree with the SRAMs on the register tree
# The slice keeps 40 ps of the 100 ps skew budget across the hierarchy.
set detached [detach_macro_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 40 \
    -sink_clustering_size 24 -sink_clustering_max_diameter 30
attach_macro_clocks $detached
