#!/usr/bin/env python3
# Control outputs after reset, in four states

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CONTROL = re.compile(r"(_valid|_ready|_ack)$")
PORT = re.compile(r"^\s*(input|output)\s+(?:logic|wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(u_\w+)\s*\(")

CLOCK_NS = 1.25
REGISTER_CLOCK_NS = 10.0
HOLD_CYCLES = 40
RUN_CYCLES = 60
SETTLE_CYCLES = 8
PHASES = ("both", "rst_n", "reg_rst_n")


def fail(message):
    print(f"FAIL reset unknowns: {message}")
    sys.exit(1)


def module_ports(sources, name):
    """Ports of a module with an ANSI header, one port a line."""
    for path in sources:
        with open(path) as stream:
            text = stream.read()
        match = re.search(rf"^module\s+{name}\b(.*?)^\);", text, re.DOTALL | re.MULTILINE)
        if not match:
            continue
        ports = []
        for line in match.group(1).splitlines():
            line = re.sub(r"/\*.*?\*/|//.*", "", line)
            found = PORT.match(line)
            if found:
                ports.append((found.group(1), found.group(2) or "", found.group(3)))
        return ports, text
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="ptw")
    parser.add_argument("--block", default="ptw_slice", help="hardened block whose instances' control outputs count too")
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command, with {top} and {files}")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    missing = [path for path in args.sources if not os.path.exists(path)]
    if missing:
        fail(f"missing sources {' '.join(missing)}")
    ports, top_text = module_ports(args.sources, args.top)
    if not ports:
        fail(f"no module {args.top} with an ANSI port list in the sources")
    names = {name for _, _, name in ports}
    for needed in ("clk", "reg_clk", "rst_n", "reg_rst_n"):
        if needed not in names:
            fail(f"{args.top} has no port {needed}")

    # Control outputs of the top and of each block instance
    watched = [name for direction, _, name in ports if direction == "output" and CONTROL.search(name)]
    block_ports, _ = module_ports(args.sources, args.block)
    instances = [m.group(2) for m in map(INSTANCE.match, top_text.splitlines()) if m and m.group(1) == args.block]
    for instance in instances:
        for direction, _, name in block_ports or []:
            if direction == "output" and CONTROL.search(name):
                watched.append(f"dut.{instance}.{name}")
    if not watched:
        fail("no control output found")
    print(f"reset unknowns: {len(watched)} control outputs of {args.top} and {len(instances)} {args.block} instances")

    # Testbench: idle inputs, both clocks running, three resets in turn
    lines = ["`timescale 1ns/1ps", "", "module reset_x_tb;", ""]
    header = re.search(rf"^module\s+{args.top}\b(.*?)\(", top_text, re.DOTALL | re.MULTILINE).group(1)
    lines += [f"  import {package}::*;" for package in re.findall(r"import\s+(\w+)::\*", header)]
    lines.append("")
    for direction, width, name in ports:
        lines.append(f"  logic {width + ' ' if width else ''}{name};")
    lines += ["", f"  {args.top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines += ["  );", ""]
    lines += ["  string phase = \"power-up\";", "  logic checking = 1'b0;", ""]
    lines += [f"  always #{CLOCK_NS / 2} clk = ~clk;", f"  always #{REGISTER_CLOCK_NS / 2} reg_clk = ~reg_clk;", ""]
    lines.append("  // Count unknown control outputs at every falling clk edge")
    lines.append(f"  integer unknown [0:{len(watched) - 1}];")
    lines.append("  integer samples;")
    lines.append("  always @(negedge clk) if (checking) begin")
    lines.append("    samples = samples + 1;")
    for index, name in enumerate(watched):
        lines.append(f"    if ($isunknown({name})) begin")
        lines.append(f"      if (unknown[{index}] == 0) $display(\"RESETX first %s %s %0t\", phase, \"{name}\", $time);")
        lines.append(f"      unknown[{index}] = unknown[{index}] + 1;")
        lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  // Count unknown control outputs at the first falling clk edge, before any reset has passed")
    lines.append("  initial begin")
    lines.append("    integer count;")
    lines.append("    @(negedge clk);")
    lines.append("    count = 0;")
    for name in watched:
        lines.append(f"    if ($isunknown({name})) count = count + 1;")
    lines.append('    $display("RESETX powerup %0d", count);')
    lines.append("  end")
    lines.append("")
    lines.append("  task automatic report(input string name);")
    for index, name in enumerate(watched):
        lines.append(f"    $display(\"RESETX count %s %s %0d %0d\", name, \"{name}\", unknown[{index}], samples);")
        lines.append(f"    unknown[{index}] = 0;")
    lines.append("    samples = 0;")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic wait_register_cycles(input integer count);")
    lines.append("    repeat (count) @(posedge reg_clk);")
    lines.append("  endtask")
    lines.append("")
    inputs = [name for direction, _, name in ports if direction == "input"]
    lines.append("  initial begin")
    lines.append("    clk = 1'b0;")
    lines.append("    reg_clk = 1'b0;")
    for name in inputs:
        if name not in ("clk", "reg_clk"):
            lines.append(f"    {name} = '0;")
    lines.append(f"    for (int i = 0; i < {len(watched)}; i++) unknown[i] = 0;")
    lines.append("    samples = 0;")
    steps = {
        "both": ("rst_n = 1'b0; reg_rst_n = 1'b0;", "rst_n = 1'b1; reg_rst_n = 1'b1;"),
        "rst_n": ("rst_n = 1'b0;", "rst_n = 1'b1;"),
        "reg_rst_n": ("reg_rst_n = 1'b0;", "reg_rst_n = 1'b1;"),
    }
    for name in PHASES:
        assert_text, release_text = steps[name]
        lines.append(f"    phase = \"{name}\";")
        lines.append(f"    {assert_text}")
        lines.append(f"    $display(\"RESETX phase {name} asserted at %0t\", $time);")
        lines.append(f"    wait_register_cycles({SETTLE_CYCLES});")
        lines.append("    checking = 1'b1;")
        lines.append(f"    wait_register_cycles({HOLD_CYCLES - SETTLE_CYCLES});")
        lines.append(f"    {release_text}")
        lines.append(f"    $display(\"RESETX phase {name} released at %0t\", $time);")
        lines.append(f"    wait_register_cycles({RUN_CYCLES});")
        lines.append(f"    report(\"{name}\");")
    lines.append("    $display(\"RESETX done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    bench = os.path.join(args.work, "reset_x_tb.sv")
    with open(bench, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Simulate
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as stream:
        for path in args.sources + [bench]:
            stream.write(os.path.abspath(path) + "\n")
    log_path = os.path.join(args.work, "simulation.log")
    command = args.simulator.format(top="reset_x_tb", files=file_list)
    print(f"reset unknowns: resets {', '.join(PHASES)} in turn, each held {HOLD_CYCLES} reg_clk cycles and "
          f"followed by {RUN_CYCLES}, log in {log_path}")
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)
    print(f"reset unknowns: simulation took {time.time() - started:.0f} s")

    counts = {}
    done = False
    powerup = None
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if words[:1] != ["RESETX"]:
                continue
            if words[1] == "phase":
                print(f"reset unknowns: {words[2]} {words[3]} at {int(words[5]) / 1000:g} ns")
            elif words[1] == "powerup":
                powerup = int(words[2])
                print(f"reset unknowns: {powerup} control outputs unknown at power-up, before any reset")
            elif words[1] == "first":
                print(f"reset unknowns: {words[3]} unknown after {words[2]} at {int(words[4]) / 1000:g} ns")
            elif words[1] == "count":
                counts[(words[2], words[3])] = (int(words[4]), int(words[5]))
            elif words[1] == "done":
                done = True
    if result.returncode != 0 or not done or len(counts) != len(watched) * len(PHASES):
        os.system(f"tail -n 20 {shlex.quote(log_path)}")
        fail(f"the simulation did not finish (exit {result.returncode})")

    # A run that starts from known values would hide every fault
    if not powerup:
        fail("no control output is unknown at power-up, so the simulation does not start from unknown values")

    bad = 0
    samples = 0
    for phase in PHASES:
        phase_bad = [name for name in watched if counts[(phase, name)][0]]
        samples += counts[(phase, watched[0])][1] * len(watched)
        print(f"reset unknowns: after {phase}: {len(phase_bad)} of {len(watched)} control outputs unknown"
              + (f" ({', '.join(phase_bad[:6])})" if phase_bad else ""))
        bad += sum(counts[(phase, name)][0] for name in phase_bad)
    if any(counts[(phase, watched[0])][1] == 0 for phase in PHASES):
        fail("no sample was taken in some phase")
    if bad:
        fail(f"{bad} unknown samples of control outputs in {samples}")
    print(f"PASS reset unknowns: 0 unknown samples of {len(watched)} control outputs in {samples}, "
          f"after both resets and after each alone")


if __name__ == "__main__":
    main()
