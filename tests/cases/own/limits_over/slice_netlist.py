#!/usr/bin/env python3
# Slice stand-in netlist over every design limit

import sys

FLOPS = 601

lines = [
    "// Slice stand-in over every design limit, written by slice_netlist.py",
    "",
    "module ptw_slice (clk, scan_en, d, scan_in, scan_out);",
    "  input clk;",
    "  input scan_en;",
    "  input d;",
    "  input [1:0] scan_in;",
    "  output [1:0] scan_out;",
]
lines += [f"  wire q{index};" for index in range(FLOPS)]
lines += ["  wire inverted;", "  wire delayed;", "  wire held;", ""]

# One chain one flop over the limit, and scan_in[1] reaches no flop
source = "scan_in[0]"
for index in range(FLOPS):
    data = "held" if index == 0 else "d"
    lines.append(f"  SDFHx1_ASAP7_75t_R flop{index} (.CLK(clk), .D({data}), .SE(scan_en), .SI({source}), .QN(q{index}));")
    source = f"q{index}"
lines.append(f"  INVx1_ASAP7_75t_SL inverter0 (.A({source}), .Y(inverted));")
lines.append("  INVx1_ASAP7_75t_SL inverter1 (.A(inverted), .Y(scan_out[0]));")
lines.append("")

# Hold buffers on the data input
lines.append("  BUFx2_ASAP7_75t_R hold1 (.A(d), .Y(delayed));")
lines.append("  BUFx2_ASAP7_75t_R hold2 (.A(delayed), .Y(held));")
lines.append("endmodule")

with open(sys.argv[1], "w") as stream:
    stream.write("\n".join(lines) + "\n")
