# Clock cut at every clock gate

set_disable_timing [get_cells -hierarchical -filter "ref_name =~ ICG*"]
