# Walk slice (ptw_slice), production revision
# The test-chip limits with the production margins: 10 ps of hold uncertainty and 110 ps of data transition.
# Port budgets are not part of this file.
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.6

[timing]
max_delay_ns = 1.25
max_slew_ns = 0.110

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 9.0
macro_mw.fakeram7_256x32 = 4.0

# The outline at 53% utilization on M1 to M6: cells and the three SRAMs over the die.
[[goal]]
figure = "die_area_um2"
max = 17200
