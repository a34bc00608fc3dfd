#!/usr/bin/env python3
# Clock network transitions across the hierarchy

import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from flat_timing import misfit_pattern, pairs, parasitics_paths  # noqa: E402

KINDS = {"port", "input", "output", "sink"}


def fail(message):
    print(f"FAIL clock transitions: {message}")
    sys.exit(1)


def block_levels(netlists, top):
    """Level of each block instance of the top, by instance name."""
    directions, _, _ = netlist.read_pin_directions(netlist.platform_lefs())
    modules = netlist.read_modules(list(netlists.values()))
    if top not in modules:
        raise netlist.NetlistError(f"no module {top} in the netlists")
    netlist.Design(modules[top], modules, directions)
    return {instance.name: instance.master for instance in modules[top].instances if instance.master in modules}


def session(command, environment, log_path, misfit):
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment})
    found = None
    misfits = []
    with open(log_path) as log:
        for line in log:
            if line.startswith("RESULT transitions "):
                found = line.split()
            elif misfit.match(line):
                misfits.append(line.strip())
            elif line.startswith("FAIL "):
                print(line.strip())
    return result.returncode, found, misfits


def read_transitions(path, top, blocks):
    """Worst pin of each level and clock, and every pin over the limit, from one corner's table."""
    pins = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[3] not in KINDS:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            clock, name, master, kind, slew = fields
            try:
                value = float(slew)
            except ValueError:
                raise ValueError(f"{path}:{number}: no transition in '{line.strip()}'") from None
            if value != value or value < 0 or value > 1e5:
                raise ValueError(f"{path}:{number}: transition {slew} is not a time")
            head = name.split("/", 1)[0] if "/" in name else ""
            level = blocks.get(head, top)
            pins.append((level, clock, name, master, kind, value))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=PATH, blocks first")
    parser.add_argument("--parasitics", action="append", help="LEVEL=DIR holding CORNER.spef")
    parser.add_argument("--sdc", required=True, help="constraints of the functional mode")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script, which is appended")
    parser.add_argument("--misfit", required=True, help="pattern of the timer's warnings that parasitics or pins "
                        "do not fit the netlists")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    misfit = misfit_pattern(args.misfit)

    # Inputs, parasitics first
    netlists = pairs(args.netlist, "netlist")
    parasitics = pairs(args.parasitics, "parasitics")
    print(f"clock transitions: {args.top}, sign-off's extracted parasitics, corners {' '.join(args.corners)}, "
          f"limit {args.limit_ps:g} ps")
    if not parasitics:
        fail("no parasitics given")
    spef, missing = parasitics_paths(args.corners, netlists, {}, {}, parasitics)
    if missing:
        fail(missing)
    for level, path in netlists.items():
        if not os.path.exists(path):
            fail(f"missing netlist of {level}: {path}")
    if not os.path.exists(args.sdc):
        fail(f"missing constraints {args.sdc}")
    try:
        blocks = block_levels(netlists, args.top)
    except netlist.NetlistError as error:
        fail(f"the netlists do not fit together: {error}")
    levels = [args.top] + sorted(set(blocks.values()))
    print(f"clock transitions: levels {' '.join(levels)}, {len(blocks)} block instances")

    # One timer session for each corner
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_transitions.tcl")
    order = [level for level in netlists if level != args.top] + [args.top]
    started = time.time()
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner in args.corners:
            environment = {
                "CORNER": corner, "TOP": args.top, "MODE": "func", "MODE_SDC": args.sdc, "EXTRA_SDC": "",
                "CLOCKS": "propagated", "CLOCK_ONLY": "1", "REPORT_DIR": os.path.join(args.work, corner),
                "NETLISTS": " ".join(netlists[level] for level in order),
                "SPEF": " ".join(f"{level}={path}" for level, path in spef[corner].items()),
            }
            log_path = os.path.join(args.work, f"{corner}.log")
            print(f"clock transitions: {corner} started, log in {log_path}")
            jobs[corner] = pool.submit(session, f"{args.timer} {script}", environment, log_path, misfit)
        results = {corner: job.result() for corner, job in jobs.items()}
    print(f"clock transitions: timer sessions took {time.time() - started:.0f} s")

    # Worst pin of each level and corner
    misses = []
    summary = []
    for corner in args.corners:
        code, found, misfits = results[corner]
        if misfits:
            print(f"clock transitions: {corner}: {len(misfits)} parasitics or pins that do not fit the netlists, "
                  f"such as: {misfits[0]}")
            misses.append(f"{corner} netlists and parasitics do not fit")
        if code != 0 or found is None:
            misses.append(f"{corner} did not finish (exit {code})")
            continue
        figures = dict(zip(found[2::2], found[3::2]))
        try:
            sinks = int(figures["sinks"])
            unreached = int(figures["unreached"])
            pins = read_transitions(os.path.join(args.work, corner, "transitions.tsv"), args.top, blocks)
        except (KeyError, ValueError, OSError) as error:
            misses.append(f"{corner} result not read: {error}")
            continue
        if unreached:
            with open(os.path.join(args.work, corner, "unreached.txt")) as stream:
                names = [line.strip() for _, line in zip(range(3), stream)]
            print(f"clock transitions: {corner}: {unreached} register clock pins not reached from a clock source, "
                  f"such as {', '.join(names)}")
            misses.append(f"{corner} {unreached} register clock pins not reached")
        if not sinks:
            misses.append(f"{corner} no register clock pins reached")
        for level in levels:
            own = [pin for pin in pins if pin[0] == level]
            if not own:
                misses.append(f"{corner} no clock pins of {level}")
                continue
            count = sum(1 for pin in own if pin[4] == "sink")
            _, clock, name, master, kind, value = max(own, key=lambda pin: pin[5])
            state = "pass" if value <= args.limit_ps else "MISS"
            print(f"clock transitions: {corner}: {state} {level:10} {len(own):6} pins, {count:6} register clock "
                  f"pins, worst {value:6.1f} ps at {name} ({master}, {clock})")
            summary.append(f"{level} {corner} {value:.1f} ps")
        over = sorted((pin for pin in pins if pin[5] > args.limit_ps), key=lambda pin: -pin[5])
        for level, clock, name, master, kind, value in over[:20]:
            print(f"clock transitions: {corner}: over {value:6.1f} ps at {name} ({master}, {level}, {clock})")
        if over:
            misses.append(f"{corner} {len(over)} pins over {args.limit_ps:g} ps")
    if misses:
        fail(f"{', '.join(summary)}: " + "; ".join(misses))
    print(f"PASS clock transitions: every clock network pin within {args.limit_ps:g} ps, worst "
          f"{', '.join(summary)}")


if __name__ == "__main__":
    main()
