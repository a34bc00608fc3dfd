# Page-table walk accelerator top
include = "signoff/ptw.limits.toml"
design = "designs/ptw.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/ptw/synth.v"
def = "$build/ptw/final/ptw.def"
gds = "$build/ptw/final/ptw.gds"

# Scan ports in func
# They carry no data while scan_en is 0, so the functional SDC gives them 100 ps
# outside and most of the cycle inside; shift mode holds them to the limits' 4 ns.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/lib/model/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/lib/model/fakeram7_256x32.sv"]

[[macro]]
name = "ptw_slice"
lef = "$build/ptw_slice/views/ptw_slice.lef"
gds = "$build/ptw_slice/final/ptw_slice.gds"
lib = { slow = "$build/ptw_slice/views/ptw_slice_slow.lib", fast = "$build/ptw_slice/views/ptw_slice_fast.lib", typical = "$build/ptw_slice/views/ptw_slice_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ptw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptw_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
