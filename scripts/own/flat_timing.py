#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# The warnings of the timer that mean that the parasitics or the netlists do not fit together are given with the
# timer (--misfit), since each timer words and numbers them its own way.
def misfit_pattern(text):
    try:
        return re.compile(text)
    except re.error as error:
        fail(f"cannot read the pattern of misfit warnings: {error}")


def fail(message):
    print(f"FAIL flat timing: {message}")
    sys.exit(1)


def pairs(values, what):
    found = {}
    for value in values or []:
        if "=" not in value:
            fail(f"{what} {value} is not LEVEL=PATH")
        key, path = value.split("=", 1)
        found[key] = path
    return found


def parasitics_paths(corners, levels, estimates, single, parasitics):
    """The SPEF of each level at each corner, and the first one missing."""
    spef = {}
    for corner in corners:
        spef[corner] = {}
        for level in levels:
            if estimates:
                path = estimates.get(level)
            elif single:
                path = single.get(level)
            else:
                path = os.path.join(parasitics[level], f"{corner}.spef") if level in parasitics else None
            if path is None or not os.path.exists(path):
                return spef, f"no parasitics for {level} at {corner} ({path or 'none given'})"
            spef[corner][level] = path
    return spef, None


def check_hierarchy(netlists, top):
    """Port widths of every block instance against the block's netlist."""
    directions, _, _ = netlist.read_pin_directions(netlist.platform_lefs())
    modules = netlist.read_modules(list(netlists.values()))
    if top not in modules:
        raise netlist.NetlistError(f"no module {top} in the netlists")
    netlist.Design(modules[top], modules, directions)
    return [i.name for i in modules[top].instances if i.master in modules]


def run_session(command, environment, log_path, misfit):
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment})
    found = None
    misfits = []
    with open(log_path) as log:
        for line in log:
            if line.startswith("RESULT "):
                found = line.split()
            elif misfit.match(line):
                misfits.append(line.strip())
            elif line.startswith("FAIL "):
                print(line.strip())
    return result.returncode, found, misfits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=PATH, blocks first")
    parser.add_argument("--parasitics", action="append", help="LEVEL=DIR holding CORNER.spef")
    parser.add_argument("--estimate", action="append", help="LEVEL=SPEF of wire estimates, for every corner")
    parser.add_argument("--spef", action="append", help="LEVEL=SPEF of one extraction, for every corner")
    parser.add_argument("--mode", action="append", required=True, help="MODE=SDC")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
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
    modes = pairs(args.mode, "mode")
    estimate = bool(estimates)
    label = ("ESTIMATE from placement" if estimate else
             "one extraction for every corner, not sign-off's" if single else "sign-off's extracted parasitics")
    print(f"flat timing: {args.top}, {label}, {args.clocks} clocks, corners {' '.join(args.corners)}, "
          f"modes {' '.join(modes)}")
    if len([given for given in (estimates, parasitics, single) if given]) > 1:
        fail("give one kind of parasitics")
    if args.clocks == "ideal" and not estimate:
        fail("ideal clocks are only for estimates")

    # Inputs, parasitics first
    spef, missing = parasitics_paths(args.corners, netlists, estimates, single, parasitics)
    if missing:
        fail(missing)
    for level, path in netlists.items():
        if not os.path.exists(path):
            fail(f"missing netlist of {level}: {path}")
    for mode, path in modes.items():
        if not os.path.exists(path):
            fail(f"missing constraints of {mode}: {path}")
    try:
        instances = check_hierarchy(netlists, args.top)
    except netlist.NetlistError as error:
        fail(f"the netlists do not fit together: {error}")
    print(f"flat timing: {len(instances)} block instances in {args.top}: {' '.join(instances)}")

    # One timer session for each corner and mode
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    order = list(netlists)
    order.remove(args.top)
    order.append(args.top)
    jobs = {}
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner in args.corners:
            for mode, sdc in modes.items():
                report_dir = os.path.join(args.work, f"{mode}_{corner}")
                environment = {
                    "CORNER": corner,
                    "TOP": args.top,
                    "NETLISTS": " ".join(netlists[level] for level in order),
                    "SPEF": " ".join(f"{level}={path}" for level, path in spef[corner].items()),
                    "MODE": mode,
                    "MODE_SDC": sdc,
                    "EXTRA_SDC": args.extra_sdc,
                    "CLOCKS": args.clocks,
                    "REPORT_DIR": report_dir,
                }
                log_path = os.path.join(args.work, f"{mode}_{corner}.log")
                print(f"flat timing: {mode} at {corner} started, log in {log_path}")
                jobs[(mode, corner)] = pool.submit(run_session, f"{args.timer} {script}", environment, log_path, misfit)
        results = {key: job.result() for key, job in jobs.items()}
    print(f"flat timing: sessions took {time.time() - started:.0f} s")

    # Table of results
    misses = []
    print(f"flat timing: {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} "
          f"{'clocked registers':>17}  (ps)")
    for (mode, corner), (code, found, misfits) in results.items():
        if misfits:
            print(f"flat timing: {mode} {corner}: {len(misfits)} parasitics or pins that do not fit the netlists, "
                  f"such as: {misfits[0]}")
            misses.append(f"{mode} {corner} netlists and parasitics do not fit")
        if code != 0 or found is None:
            misses.append(f"{mode} {corner} did not finish (exit {code})")
            continue
        figures = dict(zip(found[3::2], found[4::2]))
        setup = float(figures["setup_wns"])
        total = float(figures["setup_tns"])
        hold = float(figures["hold_wns"])
        unannotated = int(figures["unannotated"])
        registers = int(figures["registers"])
        unclocked = int(figures["unclocked"])
        print(f"flat timing: {mode:6} {corner:6} {setup:10.1f} {total:10.1f} {hold:9.1f} "
              f"{f'{registers - unclocked} of {registers}':>17}"
              + (f"  {unannotated} loaded nets without parasitics" if unannotated else ""))
        if unannotated:
            misses.append(f"{mode} {corner} {unannotated} loaded nets without parasitics")
        if unclocked:
            with open(os.path.join(args.work, f"{mode}_{corner}", "unclocked.rpt")) as stream:
                names = [line.strip() for _, line in zip(range(3), stream)]
            print(f"flat timing: {mode} {corner}: {unclocked} of {registers} register clock pins get no clock, "
                  f"such as {', '.join(names)}")
            misses.append(f"{mode} {corner} {unclocked} of {registers} register clock pins without a clock")
        if not registers:
            misses.append(f"{mode} {corner} no register clock pins found")
        if setup < 0:
            misses.append(f"{mode} {corner} setup {setup:.1f} ps")
        if hold < 0:
            misses.append(f"{mode} {corner} hold {hold:.1f} ps")
    worst_setup = min((float(dict(zip(r[1][3::2], r[1][4::2]))["setup_wns"]) for r in results.values() if r[1]),
                      default=None)
    worst_hold = min((float(dict(zip(r[1][3::2], r[1][4::2]))["hold_wns"]) for r in results.values() if r[1]),
                     default=None)
    summary = (f"worst setup {worst_setup:.1f} ps, worst hold {worst_hold:.1f} ps" if worst_setup is not None
               else "no figures")
    tag = " (ESTIMATE, not for sign-off)" if estimate else " (one SPEF for every corner, not for sign-off)" if single else ""
    if misses:
        fail(f"{summary}{tag}: " + "; ".join(misses))
    print(f"PASS flat timing: {summary} over {len(results)} corners and modes{tag}")


if __name__ == "__main__":
    main()
