# Walk slice, production revision
include = "signoff/ptw_slice_eco.limits.toml"
name = "ptw_slice_eco"
design = "designs/ptw_slice.json"

# The production layout lies under build/eco. Give -D layout=build to judge the test-chip layout by these limits.
[vars]
build = "build"
layout = "build/eco"

[files]
synth = "$build/ptw_slice/synth.v"
def = "$layout/ptw_slice/final/ptw_slice.def"
gds = "$layout/ptw_slice/final/ptw_slice.gds"

# The ECO adds buffers and changes sizes and thresholds on the test-chip revision's final layout.
[frozen]
start = "$build/ptw_slice/final/ptw_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# Slice port budgets, from the plan's split of the boundary cycle
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/lib/model/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/lib/model/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ptw_slice_func.sdc", "eco/production_margins.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptw_slice_shift.sdc", "eco/production_margins.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[[allow]]
what = "unread_input"
names = ["fill_tag[3]", "test_mode"]
reason = "fill_tag[3] is reserved and always 0, because a slice has eight outstanding-line entries; an assertion checks it. test_mode is the plan's scan port, and the slice has no logic that differs in test mode, since its clock gates take scan_en."

# Hand-off views of the production revision, committed under handoff/ and written again by make handoff-views
[[rebuilt]]
committed = "handoff/production/ptw_slice.lef"
built = "$build/handoff/production/ptw_slice.lef"

[[rebuilt]]
committed = "handoff/production/ptw_slice_slow.lib"
built = "$build/handoff/production/ptw_slice_slow.lib"

[[rebuilt]]
committed = "handoff/production/ptw_slice_typical.lib"
built = "$build/handoff/production/ptw_slice_typical.lib"

[[rebuilt]]
committed = "handoff/production/ptw_slice_fast.lib"
built = "$build/handoff/production/ptw_slice_fast.lib"

[[rebuilt]]
committed = "handoff/production/ptw_slice_func.sdc"
built = "$build/handoff/production/ptw_slice_func.sdc"

[[rebuilt]]
committed = "handoff/production/ptw_slice_shift.sdc"
built = "$build/handoff/production/ptw_slice_shift.sdc"

[[rebuilt]]
committed = "handoff/production/ptw_slice_eco_changes.tsv"
built = "$build/handoff/production/ptw_slice_eco_changes.tsv"
