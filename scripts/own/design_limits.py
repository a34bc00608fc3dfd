#!/usr/bin/env python3
# Utilization, threshold, hold-buffer and scan chain limits

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# Cells that the placement adds and that hold no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# The resizer names each hold buffer that it inserts hold<N>.
HOLD_BUFFER = re.compile(r"^hold\d+$")

failures = []


def check(ok, text):
    print(f"design limits: {'pass' if ok else 'MISS'} {text}")
    if not ok:
        failures.append(text)


def read_def(path):
    units = 1000.0
    components = []
    rows = []
    with open(path) as stream:
        in_components = False
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11]),
                             int(words[12])))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and words[0] == "-":
                components.append((words[1].replace("\\", ""), words[2]))
    return units, components, rows


def read_sites(lefs):
    sites = {}
    for path in lefs:
        site = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["SITE"] and len(words) == 2:
                    site = words[1]
                elif site and words[:1] == ["SIZE"]:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
    return sites


def level_figures(level, def_path, sizes, sites, blocks, limits):
    print(f"design limits: {level} from {def_path}")
    units, components, rows = read_def(def_path)
    if not components or not rows:
        raise netlist.NetlistError(f"{def_path} has no components or no rows")

    # Core area from the rows, as the floorplan check takes it
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = sites[site]
        left = min(left, x / units)
        bottom = min(bottom, y / units)
        right = max(right, x / units + max(count_x - 1, 0) * step_x / units + width)
        top = max(top, y / units + max(count_y - 1, 0) * step_y / units + height)
    core = (right - left) * (top - bottom)

    cells = 0
    slvt = 0
    cell_area = 0.0
    hold_area = 0.0
    holds = 0
    placed_area = 0.0
    for name, master in components:
        if master in blocks:
            width, height = blocks[master]
            placed_area += width * height
            continue
        if master not in sizes:
            raise netlist.NetlistError(f"no view of cell {master} ({name})")
        width, height = sizes[master]
        area = width * height
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        placed_area += area
        if PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        cells += 1
        cell_area += area
        if netlist.flavour(master) == "SL":
            slvt += 1
        if HOLD_BUFFER.match(name):
            holds += 1
            hold_area += area

    # Utilization of a partition
    utilization = limits["utilization"]
    if level == utilization["level"]:
        figure = 100.0 * placed_area / core
        low = utilization["target_pct"] - utilization["below_pct"]
        high = utilization["target_pct"] + utilization["above_pct"]
        check(low <= figure <= high, f"{level} utilization {figure:.1f}% of {core:.1f} um2 "
              f"(plan {utilization['target_pct']:.0f}%, {low:.0f}% to {high:.0f}%)")

    # Threshold mix and hold buffers
    share = 100.0 * slvt / cells
    limit = limits["cells"]["slvt_max_pct"]
    check(share <= limit, f"{level} SLVT cells {share:.1f}% ({slvt} of {cells}, at most {limit:g}%)")
    share = 100.0 * hold_area / cell_area
    limit = limits["cells"]["hold_buffer_area_max_pct"]
    check(share <= limit, f"{level} hold buffers {share:.1f}% of cell area ({holds} buffers, {hold_area:.1f} of "
          f"{cell_area:.1f} um2, at most {limit:g}%)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, nargs=3, metavar=("NAME", "DEF", "NETLIST"),
                        help="each level, hardened blocks first")
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as stream:
            limits = tomllib.load(stream)
        lefs = netlist.platform_lefs()
        directions, sizes, _ = netlist.read_pin_directions(lefs)
        sites = read_sites(lefs)
        for name, def_path, netlist_path in args.level:
            for path in (def_path, netlist_path):
                if not os.path.exists(path):
                    raise netlist.NetlistError(f"missing input {path}")
        modules = netlist.read_modules([netlist_path for _, _, netlist_path in args.level])
        blocks = {}
        for name, def_path, _ in args.level:
            units, _, _ = read_def(def_path)
            with open(def_path) as stream:
                for line in stream:
                    if line.startswith("DIEAREA"):
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        blocks[name] = ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
                        break

        for name, def_path, _ in args.level:
            level_figures(name, def_path, sizes, sites, {k: v for k, v in blocks.items() if k != name}, limits)

            # Scan chains of the level, blocks' chains counted whole
            if name not in modules:
                raise netlist.NetlistError(f"no module {name} in the netlists")
            chains = netlist.level_chains(modules, name, directions)
            broken = [chain for chain in chains.values() if chain["error"]]
            for chain in broken:
                check(False, f"{name} chain from {chain['input']} {chain['error']}")
            limit = limits["scan"]["chain_max_flops"]
            whole = [chain for chain in chains.values() if not chain["error"]]
            own = [chain for chain in whole if not any(":" in link for link in chain["links"])]
            if whole:
                longest = max(whole, key=lambda chain: chain["flops"])
                own_longest = max((chain["flops"] for chain in own), default=0)
                check(longest["flops"] <= limit, f"{name} longest scan chain {longest['flops']} flops at "
                      f"{longest['input']} (at most {limit}), {len(whole)} chains, {len(own)} of them through "
                      f"{name}'s own flops alone, the longest of those {own_longest}")
                over = [chain for chain in whole if chain["flops"] > limit]
                if over:
                    print(f"design limits: {name} chains over {limit}: "
                          + ", ".join(f"{chain['input']} {chain['flops']}" for chain in over[:8]))
            else:
                check(False, f"{name} has no scan chain")
    except (netlist.NetlistError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL design limits: cannot run: {error}")
        sys.exit(1)

    if failures:
        print(f"FAIL design limits: {len(failures)} misses: {'; '.join(failures)}")
        sys.exit(1)
    print("PASS design limits: utilization, SLVT share, hold-buffer area and scan chain length within their limits")


if __name__ == "__main__":
    main()
