#!/usr/bin/env python3
# Test-chip and production revisions compared

import argparse
import hashlib
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
# The resizer names each hold buffer that it inserts hold<N>.
HOLD_BUFFER = re.compile(r"^hold\d+$")

failures = []


def check(ok, text):
    print(f"eco compare: {'pass' if ok else 'MISS'} {text}")
    if not ok:
        failures.append(text)


def read_def(path):
    """Units, components by name (master, x, y, orientation, status) and a digest of the supply wiring."""
    units = None
    components = {}
    special = hashlib.sha256()
    special_lines = 0
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "SPECIALNETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "SPECIALNETS":
                special.update(" ".join(words).encode() + b"\n")
                special_lines += 1
            elif section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parts = statement.split()
                    statement = ""
                    if parts[0] != "-":
                        raise netlist.NetlistError(f"{path}: cannot read component {' '.join(parts[:3])}")
                    name = parts[1].replace("\\", "")
                    place = None
                    for index, word in enumerate(parts):
                        if word in ("PLACED", "FIXED", "COVER", "FIRM") and parts[index + 1] == "(":
                            place = (int(parts[index + 2]), int(parts[index + 3]), parts[index + 5], word)
                    if place is None:
                        raise netlist.NetlistError(f"{path}: component {name} is not placed")
                    components[name] = (parts[2], *place)
    if units is None or not components or not special_lines:
        raise netlist.NetlistError(f"{path} has no units, components or supply wiring")
    return units, components, special.hexdigest()


def read_changes(path, level):
    """Added cells of the change list with the place where the repair put them and the place they ended at."""
    added = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 11:
                raise netlist.NetlistError(f"{path}:{number}: {len(fields)} fields, not 11")
            step, name, kind, old_master, master, old_x, old_y, x, y, x0, y0 = fields
            name = name.replace("\\", "")
            if kind == "added":
                added[name] = (master, float(x0), float(y0), float(x), float(y), step)
                continue

            # A later step that changes an added cell carries it on from where the last step left it
            if name in added:
                last_master, first_x, first_y, last_x, last_y, _ = added[name]
                if (old_master != last_master or abs(float(old_x) - last_x) > 0.001
                        or abs(float(old_y) - last_y) > 0.001):
                    raise netlist.NetlistError(f"{path}:{number}: {name} does not start where its last change "
                                               f"left it")
                added[name] = (master, first_x, first_y, float(x), float(y), step)
    print(f"eco compare: {level} change list {path}: {len(added)} added cells")
    return added


def function(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def compare(level, start_path, final_path, changes_path, sizes, limits):
    print(f"eco compare: {level}: {start_path} against {final_path}")
    units, start, start_grid = read_def(start_path)
    final_units, final, final_grid = read_def(final_path)
    if units != final_units:
        raise netlist.NetlistError(f"{level}: the two layouts have different units")

    # Instances of the master, before and after
    def logic(components):
        return {name: value for name, value in components.items() if not PHYSICAL.match(value[0])}

    before = logic(start)
    after = logic(final)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = [name for name in set(before) & set(after)
               if before[name][0] != after[name][0] and function(before[name][0]) != function(after[name][0])]
    swapped = [name for name in set(before) & set(after)
               if before[name][0] != after[name][0] and function(before[name][0]) == function(after[name][0])]
    changed = len(added) + len(resized) + len(swapped)
    share = 100.0 * changed / len(before)
    print(f"eco compare: {level}: {len(before)} instances, {len(added)} added, {len(resized)} resized, "
          f"{len(swapped)} threshold swaps, {len(removed)} removed")
    check(share <= limits.max_change_pct, f"{level} changed instances {share:.2f}% ({changed} of {len(before)}, "
          f"at most {limits.max_change_pct:g}%)")
    check(not removed, f"{level} removed instances {len(removed)}" + (f", such as {removed[0]}" if removed else ""))

    # Moves of the kept cells, and the legalization of the added ones from the change list
    largest = 0.0
    worst = "none"
    for name in set(before) & set(after):
        move = math.hypot(after[name][1] - before[name][1], after[name][2] - before[name][2]) / units
        if move > largest:
            largest, worst = move, name
    if changes_path:
        listed = read_changes(changes_path, level)
        missing = [name for name in added if name not in listed]
        check(not missing, f"{level} added cells missing from the change list {len(missing)}"
              + (f", such as {missing[0]}" if missing else ""))
        for name in added:
            if name not in listed:
                continue
            master, x0, y0, x, y, _ = listed[name]
            final_x, final_y = after[name][1] / units, after[name][2] / units
            if master != after[name][0] or abs(final_x - x) > 0.001 or abs(final_y - y) > 0.001:
                check(False, f"{level} change list place or master of {name} differs from the layout")
                continue
            move = math.hypot(final_x - x0, final_y - y0)
            if move > largest:
                largest, worst = move, f"{name} (legalization)"
    elif added:
        check(False, f"{level} has {len(added)} added cells and no change list for their legalization")
    check(largest <= limits.max_move_um, f"{level} largest move {largest:.3f} um, {worst} "
          f"(at most {limits.max_move_um:g} um)")

    # SRAMs and blocks in place, and the supply wiring as it was
    macros = [name for name, value in before.items() if MACRO.match(value[0]) or value[0] not in sizes]
    moved = [name for name in macros if name not in after or after[name][:5] != before[name][:5]]
    check(macros and not moved, f"{level} SRAMs and blocks in place and orientation: {len(macros) - len(moved)} of "
          f"{len(macros)}" + (f", {moved[0]} moved or turned" if moved else ""))
    check(start_grid == final_grid, f"{level} supply wiring " + ("unchanged" if start_grid == final_grid else "changed"))

    # Threshold mix and hold buffers after the ECO
    cells = [(name, value[0]) for name, value in after.items() if value[0] in sizes and not MACRO.match(value[0])]
    if not cells:
        raise netlist.NetlistError(f"{level}: no standard cells in {final_path}")
    slvt = sum(1 for _, master in cells if netlist.flavour(master) == "SL")
    area = sum(sizes[master][0] * sizes[master][1] for _, master in cells)
    holds = [master for name, master in cells if HOLD_BUFFER.match(name)]
    hold_area = sum(sizes[master][0] * sizes[master][1] for master in holds)
    share = 100.0 * slvt / len(cells)
    check(share <= limits.slvt_max_pct, f"{level} SLVT cells {share:.1f}% ({slvt} of {len(cells)}, "
          f"at most {limits.slvt_max_pct:g}%)")
    share = 100.0 * hold_area / area
    check(share <= limits.hold_area_max_pct, f"{level} hold buffers {share:.2f}% of cell area ({len(holds)} buffers, "
          f"{hold_area:.1f} of {area:.1f} um2, at most {limits.hold_area_max_pct:g}%)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, nargs=4,
                        metavar=("NAME", "START_DEF", "FINAL_DEF", "CHANGES"),
                        help="each master: test-chip DEF, production DEF and the ECO's change list")
    parser.add_argument("--max-change-pct", type=float, required=True)
    parser.add_argument("--max-move-um", type=float, required=True)
    parser.add_argument("--limits", required=True, help="the project's own limits, for the SLVT and hold-buffer shares")
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as stream:
            cells = tomllib.load(stream)["cells"]
        args.slvt_max_pct = float(cells["slvt_max_pct"])
        args.hold_area_max_pct = float(cells["hold_buffer_area_max_pct"])
        _, sizes, _ = netlist.read_pin_directions(netlist.platform_lefs())
        for name, start_path, final_path, changes_path in args.level:
            for path in (start_path, final_path, changes_path):
                if not os.path.exists(path):
                    raise netlist.NetlistError(f"missing input {path}")
            compare(name, start_path, final_path, changes_path, sizes, args)
    except (netlist.NetlistError, OSError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL eco compare: cannot run: {error}")
        sys.exit(1)

    if failures:
        print(f"FAIL eco compare: {len(failures)} misses: {'; '.join(failures)}")
        sys.exit(1)
    print("PASS eco compare: changes, moves, SRAMs, supply wiring, SLVT share and hold buffers within the ECO's limits")


if __name__ == "__main__":
    main()
