# Top clock tree

# Tree cells and wires
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Build the tree
# The slices' clock pins are sinks with the insertion delay of their timing views, and the top keeps
# 30 ps of the skew budget between its registers and the slices. The own trunk along the spine with
# four column taps replaces this balanced tree in a later version.
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 \
    -sink_clustering_size 24 -sink_clustering_max_diameter 30
