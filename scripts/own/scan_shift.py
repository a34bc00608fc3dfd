#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from cell_models import write_cell_library  # noqa: E402

SHIFT_PERIOD_NS = 10.0


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def lfsr_seed(index):
    return (0xACE1 ^ (index * 0x9E37)) & 0xFFFF or 1


def write_testbench(path, module, cycles):
    inputs = [port for port in module.ports if module.direction.get(port) == "input"]
    outputs = [port for port in module.ports if module.direction.get(port) != "input"]
    scan_in_width = len(module.port_bits("scan_in"))
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]

    # Ports of the design
    for port in inputs + outputs:
        msb, lsb = module.width.get(port, (None, None))
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        kind = "reg" if port in inputs else "wire"
        lines.append(f"  {kind} {width}{port};")
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    lines += [f"  {module.name} dut (", connections, "  );", ""]

    # Shift clock and controls
    half = SHIFT_PERIOD_NS / 2
    clocks = [port for port in inputs if port in ("clk", "reg_clk")]
    others = [port for port in inputs if port not in clocks + ["scan_en", "test_mode", "scan_in"]]
    lines.append("  integer cycle;")
    lines.append(f"  reg [15:0] lfsr [0:{scan_in_width - 1}];")
    lines.append("  integer chain;")
    lines.append("  initial begin")
    for port in clocks:
        lines.append(f"    {port} = 1'b0;")
    lines.append("    scan_en = 1'b1;")
    lines.append("    test_mode = 1'b1;")
    for port in others:
        lines.append(f"    {port} = '0;")
    for index in range(scan_in_width):
        lines.append(f"    lfsr[{index}] = 16'h{lfsr_seed(index):04x};")
    lines.append("    for (chain = 0; chain < %d; chain = chain + 1) scan_in[chain] = lfsr[chain][0];" % scan_in_width)
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append('      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);')
    lines.append(f"      #{half};")
    for port in clocks:
        lines.append(f"      {port} = 1'b1;")
    lines.append(f"      #{half};")
    for port in clocks:
        lines.append(f"      {port} = 1'b0;")
    lines.append("      #0.1;")
    lines.append(f"      for (chain = 0; chain < {scan_in_width}; chain = chain + 1) begin")
    lines.append("        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};")
    lines.append("        scan_in[chain] = lfsr[chain][0];")
    lines.append("      end")
    lines.append("    end")
    lines.append('    $display("SHIFT done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def bit_index(bit):
    return int(bit.split("[")[1].rstrip("]"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist of the level and of each hardened block")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell model files")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command, with {top} and {files}")
    parser.add_argument("--compare", type=int, default=64, help="cycles compared after each chain fills")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    print(f"scan shift: {args.top} from {', '.join(args.netlist)}")
    for path in args.netlist + args.models:
        if not os.path.exists(path):
            fail(f"missing input {path}")

    # Trace the chains in the netlist
    try:
        directions, _, _ = netlist.read_pin_directions(netlist.platform_lefs())
        modules = netlist.read_modules(args.netlist)
        if args.top not in modules:
            fail(f"no module {args.top} in the netlists")
        chains = netlist.level_chains(modules, args.top, directions)
    except netlist.NetlistError as error:
        fail(str(error))
    broken = [chain for chain in chains.values() if chain["error"]]
    for chain in broken:
        print(f"scan shift: chain from {chain['input']} {chain['error']}")
    if broken:
        fail(f"{len(broken)} of {len(chains)} chains at {args.top} are broken in the netlist")
    if not chains:
        fail(f"{args.top} has no scan input")
    chained = sum(chain["flops"] for chain in chains.values())
    flops = netlist.count_scan_flops(modules, args.top)
    print(f"scan shift: {len(chains)} chains hold {chained} of {flops} scan flops")
    if chained != flops:
        fail(f"{flops - chained} scan flops of {args.top} are on no chain")
    plain = netlist.plain_flops(modules, args.top)
    if plain:
        fail(f"{len(plain)} flops or latches of {args.top} have no scan input, such as {plain[0]}")
    outputs = [chain["output"] for chain in chains.values()]
    if len(set(outputs)) != len(outputs):
        fail("two chains end at one scan output")

    # Simulate the shift
    longest = max(chain["flops"] for chain in chains.values())
    cycles = longest + args.compare + 2
    library = os.path.join(args.work, "cells.v")
    flavours = sorted({netlist.flavour(i.master) for m in modules.values() for i in m.instances} - {None})
    write_cell_library(args.cells, flavours, library)
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_testbench(bench, modules[args.top], cycles)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as stream:
        for path in [library] + args.models + args.netlist + [bench]:
            stream.write(os.path.abspath(path) + "\n")
    command = args.simulator.format(top="scan_shift_tb", files=file_list)
    log_path = os.path.join(args.work, "simulation.log")
    print(f"scan shift: {cycles} cycles at {1000 / SHIFT_PERIOD_NS:.0f} MHz, log in {log_path}")
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)
    print(f"scan shift: simulation took {time.time() - started:.0f} s")
    samples = {}
    done = False
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if len(words) == 4 and words[0] == "SHIFT":
                samples[int(words[1])] = (words[2][::-1], words[3][::-1])
            elif words[:2] == ["SHIFT", "done"]:
                done = True
    if result.returncode != 0 or not done or len(samples) != cycles:
        os.system(f"tail -n 20 {shlex.quote(log_path)}")
        fail(f"the simulation did not finish (exit {result.returncode}, {len(samples)} of {cycles} cycles)")

    # Compare each chain's output with its input, delayed by its length and inverted where the links invert
    misses = 0
    for chain in sorted(chains.values(), key=lambda c: bit_index(c["input"])):
        source = bit_index(chain["input"])
        sink = bit_index(chain["output"])
        length = chain["flops"]
        invert = chain["inversions"] % 2
        sent = [samples[t][0][source] for t in range(cycles)]
        seen = [samples[t][1][sink] for t in range(cycles)]

        def matches(delay):
            window = range(delay, min(delay + args.compare, cycles))
            if len(window) < args.compare:
                return False
            return all(seen[t] in "01" and int(seen[t]) ^ invert == int(sent[t - delay]) for t in window)

        ok = matches(length)
        found = next((d for d in range(cycles - args.compare + 1) if matches(d)), None)
        polarity = "inverted" if invert else "true"
        state = "ok" if ok else "MISS"
        measured = "nowhere" if found is None else f"after {found} cycles"
        unknown = sum(1 for t in range(length, cycles) if seen[t] not in "01")
        print(f"scan shift: {chain['input']} -> {chain['output']}, {length} flops, {polarity}, seen {measured}"
              + (f", {unknown} unknown" if unknown else "") + f": {state}")
        if not ok:
            misses += 1

    if misses:
        fail(f"{misses} of {len(chains)} chains at {args.top} do not shift (longest {longest} flops)")
    print(f"PASS scan shift: {len(chains)} of {len(chains)} chains at {args.top} shift in exactly their length "
          f"(longest {longest} flops, {chained} flops)")


if __name__ == "__main__":
    main()
