# Page-table walk accelerator top (ptw), production revision
# The test-chip limits with the production margins: 10 ps of hold uncertainty and 110 ps of data transition.
# cells: twice the top's own count at its first synthesis (46,000), which replaced the first estimate of 17,000.
kind = "block"
kit = "asap7"
cells = 92000

[limits]
ir_drop_pct = 2.4

[timing]
max_delay_ns = 1.25
max_slew_ns = 0.110

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["rdreq_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["rddata_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["bank_*"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["bi_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_warm_batch_cycles"
max = 48

# A resident level step returns its next address within 4 cycles, subtract included.
# The bench prints FIGURE level_step_cycles N: the latency of one warm five-level walk alone
# less that of one warm four-level walk alone, both timed at the ports.
[[goal]]
figure = "bench_level_step_cycles"
max = 4

# The outline: eight slices at 53% utilization, channels of at most 12 um, and the spine,
# in a rectangle of about 2.5:1 with the long edge north.
[[goal]]
figure = "die_area_um2"
max = 222000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.4
max = 2.6
