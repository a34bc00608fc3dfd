#!/usr/bin/env python3
# Clock skew across the hierarchy

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from collections import defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from flat_timing import check_hierarchy, misfit_pattern, pairs, parasitics_paths  # noqa: E402

SEQUENTIAL = re.compile(r"^(SDFH|DFF|DHL|DLL|ICG|fakeram)")
CLOCK_PINS = {"CLK", "clk"}


def fail(message):
    print(f"FAIL clock skew: {message}")
    sys.exit(1)


def flatten(modules, top, directions):
    """Leaf cells of the hierarchy: (full name, region, master, [(pin, direction, net id)])."""
    cells = []
    counter = [0]

    def new_net():
        counter[0] += 1
        return counter[0]

    def walk(module, prefix, region, port_nets):
        local = dict(port_nets)

        def net_id(bit):
            if bit.startswith("1'b"):
                return None
            if bit not in local:
                local[bit] = new_net()
            return local[bit]

        for left, right in module.assigns:
            cells.append((f"{prefix}assign:{left}", region, "assign", [("A", "input", net_id(right)),
                                                                       ("Y", "output", net_id(left))]))
        for instance in module.instances:
            child = modules.get(instance.master)
            if child is not None:
                mapping = {}
                for pin, bits in instance.pins.items():
                    for name, bit in zip(child.port_bits(pin), bits):
                        identity = net_id(bit)
                        if identity is not None:
                            mapping[name] = identity
                walk(child, f"{prefix}{instance.name}/", instance.name if region == "top" else region, mapping)
                continue
            pins = directions.get(instance.master)
            if pins is None:
                raise netlist.NetlistError(f"no view of cell {instance.master}")
            connections = []
            for pin, bits in instance.pins.items():
                direction = pins.get(pin) or pins.get(f"{pin}[0]")
                for bit in bits:
                    connections.append((pin, direction, net_id(bit)))
            cells.append((prefix + instance.name, region, instance.master, connections))

    walk(modules[top], "", "top", {})
    return cells


def read_arrivals(path):
    registers = {}
    blocks = defaultdict(list)
    with open(path) as stream:
        for line in stream:
            name, clock, early, late = line.rstrip("\n").split("\t")
            if early == "-":
                continue
            middle = (float(early) + float(late)) / 2
            if name.startswith("block:"):
                blocks[name[6:]].append(middle)
            else:
                registers[name.replace("\\", "")] = (clock.split(",")[0], middle)
    return registers, blocks


def analyse(cells, registers, blocks, corner):
    """Worst skew between registers that exchange data, by where they sit."""
    drivers = {}
    loads = defaultdict(list)
    for index, (name, region, master, connections) in enumerate(cells):
        for pin, direction, net in connections:
            if net is None:
                continue
            if direction == "output":
                drivers[net] = index
            else:
                loads[net].append((index, pin))

    # Launch arrivals leave each register's outputs
    reach = defaultdict(dict)
    arrival_of = {}
    missing = []
    for index, (name, region, master, connections) in enumerate(cells):
        if not SEQUENTIAL.match(master) or master.startswith("ICG"):
            continue
        clock_pin = next((pin for pin, _, _ in connections if pin in CLOCK_PINS), None)
        found = registers.get(f"{name}/{clock_pin}")
        if found is None:
            missing.append(name)
            continue
        arrival_of[index] = found
        clock, time_ps = found
        for pin, direction, net in connections:
            if direction == "output" and net is not None:
                reach[net][(clock, region)] = (time_ps, name, time_ps, name)
    if missing:
        print(f"clock skew: {corner}: {len(missing)} registers without a clock arrival, such as {missing[0]}")

    # Carry the earliest and latest launch through the logic, in topological order
    pending = {}
    ready = deque()
    for index, (name, region, master, connections) in enumerate(cells):
        if SEQUENTIAL.match(master):
            continue
        count = sum(1 for _, direction, net in connections
                    if direction != "output" and net is not None and net in drivers
                    and not SEQUENTIAL.match(cells[drivers[net]][2]))
        pending[index] = count
        if count == 0:
            ready.append(index)
    done = 0
    while ready:
        index = ready.popleft()
        done += 1
        name, region, master, connections = cells[index]
        merged = {}
        for pin, direction, net in connections:
            if direction == "output" or net is None:
                continue
            for key, value in reach.get(net, {}).items():
                if key in merged:
                    low, low_name, high, high_name = merged[key]
                    if value[0] < low:
                        low, low_name = value[0], value[1]
                    if value[2] > high:
                        high, high_name = value[2], value[3]
                    merged[key] = (low, low_name, high, high_name)
                else:
                    merged[key] = value
        for pin, direction, net in connections:
            if direction != "output" or net is None:
                continue
            if merged:
                reach[net] = merged
            for load, _ in loads.get(net, []):
                if load in pending:
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    if done != len(pending):
        print(f"clock skew: {corner}: {len(pending) - done} cells on combinational loops are left out")

    # Compare each capture register with the launches that reach it
    worst = {}
    top_against = defaultdict(lambda: [float("inf"), None, float("-inf"), None])
    slice_registers = defaultdict(list)
    for index, (clock, time_ps) in arrival_of.items():
        if cells[index][1] != "top":
            slice_registers[cells[index][1]].append(time_ps)
    for index, (capture_clock, capture_time) in arrival_of.items():
        name, region, master, connections = cells[index]
        for pin, direction, net in connections:
            if direction == "output" or net is None or pin in CLOCK_PINS or pin == "SE":
                continue
            mode = "shift" if pin == "SI" else "func"
            for (clock, launch_region), (low, low_name, high, high_name) in reach.get(net, {}).items():
                if clock != capture_clock:
                    continue
                for launch_time, launch_name in ((low, low_name), (high, high_name)):
                    skew = capture_time - launch_time
                    if launch_region == region:
                        group = "within the level" if region == "top" else "inside a slice"
                    elif "top" in (launch_region, region):
                        group = "top and slice registers"
                        other = launch_region if region == "top" else region
                        top_time, top_name = (capture_time, name) if region == "top" else (launch_time, launch_name)
                        entry = top_against[other]
                        if top_time < entry[0]:
                            entry[0], entry[1] = top_time, top_name
                        if top_time > entry[2]:
                            entry[2], entry[3] = top_time, top_name
                    else:
                        group = "between slices"
                    key = (group, mode)
                    if key not in worst or abs(skew) > abs(worst[key][0]):
                        worst[key] = (skew, launch_name, name)

    figures = {}
    for (group, mode), (skew, launch, capture) in sorted(worst.items()):
        print(f"clock skew: {corner}: {mode:5} {group:24} {abs(skew):6.1f} ps, {launch} to {capture}")
    total = max((abs(value[0]) for value in worst.values()), default=None)
    figures["total"] = total
    inside = [abs(value[0]) for (group, _), value in worst.items() if group == "inside a slice"]
    figures["inside"] = max(inside) if inside else (total if not blocks else None)

    # Slice clock pins, from the first loads behind each
    pins = {name: min(values) for name, values in blocks.items() if values}
    for name in sorted(pins):
        print(f"clock skew: {corner}: clock pin of {name} at {pins[name]:.1f} ps, "
              f"registers at {sum(slice_registers[name]) / max(len(slice_registers[name]), 1):.1f} ps on average")
    figures["pins"] = max(pins.values()) - min(pins.values()) if len(pins) > 1 else (0.0 if pins else None)

    # Top registers against the mean arrival of the slice registers that they exchange data with
    spread = []
    for region, (low, low_name, high, high_name) in top_against.items():
        mean = sum(slice_registers[region]) / len(slice_registers[region])
        gap, name = max((abs(mean - low), low_name), (abs(high - mean), high_name))
        spread.append((gap, region, name))
    if spread:
        gap, region, name = max(spread)
        print(f"clock skew: {corner}: top registers against {region}'s mean register arrival: {gap:.1f} ps at {name}")
        figures["top"] = gap
    else:
        figures["top"] = None
    return figures, len(missing)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=PATH, blocks first")
    parser.add_argument("--parasitics", action="append", help="LEVEL=DIR holding CORNER.spef")
    parser.add_argument("--estimate", action="append", help="LEVEL=SPEF of wire estimates, for every corner")
    parser.add_argument("--spef", action="append", help="LEVEL=SPEF of one extraction, for every corner")
    parser.add_argument("--sdc", required=True, help="constraints of the functional mode")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--limits", required=True)
    parser.add_argument("--extra-sdc", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script, which is appended")
    parser.add_argument("--misfit", required=True, help="pattern of the timer's warnings that parasitics or pins "
                        "do not fit the netlists")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    misfit = misfit_pattern(args.misfit)

    netlists = pairs(args.netlist, "netlist")
    parasitics = pairs(args.parasitics, "parasitics")
    estimates = pairs(args.estimate, "estimate")
    single = pairs(args.spef, "spef")
    estimate = bool(estimates)
    if len([given for given in (estimates, parasitics, single) if given]) > 1:
        fail("give one kind of parasitics")
    tag = " (ESTIMATE, not for sign-off)" if estimate else " (one SPEF for every corner, not for sign-off)" if single else ""
    label = ("ESTIMATE from placement" if estimate else
             "one extraction for every corner, not sign-off's" if single else "sign-off's extracted parasitics")
    print(f"clock skew: {args.top}, {label}, corners {' '.join(args.corners)}")
    try:
        with open(args.limits, "rb") as stream:
            limits = tomllib.load(stream)["skew"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the limits: {error}")
    spef, missing = parasitics_paths(args.corners, netlists, estimates, single, parasitics)
    if missing:
        fail(missing)
    for level, path in netlists.items():
        if not os.path.exists(path):
            fail(f"missing netlist of {level}: {path}")
    if not os.path.exists(args.sdc):
        fail(f"missing constraints {args.sdc}")
    try:
        check_hierarchy(netlists, args.top)
    except netlist.NetlistError as error:
        fail(f"the netlists do not fit together: {error}")

    # Clock arrivals from the timer, a session for each corner
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrival.tcl")
    order = [level for level in netlists if level != args.top] + [args.top]

    def session(corner):
        environment = {
            "CORNER": corner, "TOP": args.top, "MODE": "func", "MODE_SDC": args.sdc, "EXTRA_SDC": args.extra_sdc,
            "CLOCKS": "propagated", "CLOCK_ONLY": "1", "REPORT_DIR": os.path.join(args.work, corner),
            "NETLISTS": " ".join(netlists[level] for level in order),
            "SPEF": " ".join(f"{level}={path}" for level, path in spef[corner].items()),
        }
        log_path = os.path.join(args.work, f"{corner}.log")
        print(f"clock skew: arrivals at {corner}, log in {log_path}")
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(f"{args.timer} {script}"), stdout=log, stderr=subprocess.STDOUT,
                                    env={**os.environ, **environment})
        with open(log_path) as log:
            text = log.read()
        misfits = [line for line in text.splitlines() if misfit.match(line)]
        return result.returncode, "RESULT arrivals" in text, misfits

    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(args.corners, pool.map(session, args.corners)))
    print(f"clock skew: timer sessions took {time.time() - started:.0f} s")
    misses = []
    for corner, (code, finished, misfits) in results.items():
        if code != 0 or not finished:
            fail(f"the arrivals at {corner} were not written (exit {code})")
        if misfits:
            print(f"clock skew: {corner}: {len(misfits)} parasitics or pins that do not fit the netlists, "
                  f"such as: {misfits[0]}")
            misses.append(f"{corner} netlists and parasitics do not fit")

    # Register pairs from the netlists
    try:
        directions, _, _ = netlist.read_pin_directions(netlist.platform_lefs())
        modules = netlist.read_modules([netlists[level] for level in order])
        cells = flatten(modules, args.top, directions)
    except netlist.NetlistError as error:
        fail(str(error))
    print(f"clock skew: {len(cells)} leaf cells in the flat hierarchy")

    names = {"total": ("across the hierarchy", limits["total_ps"]),
             "inside": ("inside a slice", limits["inside_slice_ps"]),
             "pins": ("between slice clock pins", limits["slice_pins_ps"]),
             "top": ("between top registers and slices", limits["top_to_slice_ps"])}
    summary = []
    for corner in args.corners:
        registers, blocks = read_arrivals(os.path.join(args.work, corner, "arrival.tsv"))
        figures, unclocked = analyse(cells, registers, blocks, corner)
        if unclocked:
            misses.append(f"{corner} {unclocked} registers without a clock arrival")
        for key, (text, limit) in names.items():
            value = figures.get(key)
            if value is None:
                if key in ("pins", "top") and len(netlists) == 1:
                    continue
                misses.append(f"{corner} no figure {text}")
                continue
            state = "pass" if value <= limit else "MISS"
            print(f"clock skew: {corner}: {state} {text} {value:.1f} ps (at most {limit:g})")
            if value > limit:
                misses.append(f"{corner} {text} {value:.1f} ps over {limit:g}")
        if figures.get("total") is not None:
            summary.append(f"{corner} {figures['total']:.1f} ps")
    if misses:
        fail(f"skew {', '.join(summary)}{tag}: " + "; ".join(misses))
    print(f"PASS clock skew: skew {', '.join(summary)} across the hierarchy, split within its budgets{tag}")


if __name__ == "__main__":
    main()
