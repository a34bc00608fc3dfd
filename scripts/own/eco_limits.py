#!/usr/bin/env python3
# Production limits against the locked limits

import argparse
import sys
import tomllib


def fail(message):
    print(f"FAIL eco limits: {message}")
    sys.exit(1)


def differences(expected, found, path=""):
    """Every key path where the two parsed files differ."""
    if isinstance(expected, dict) and isinstance(found, dict):
        result = []
        for key in sorted(set(expected) | set(found)):
            where = f"{path}.{key}" if path else key
            if key not in found:
                result.append(f"{where} missing")
            elif key not in expected:
                result.append(f"{where} added ({found[key]!r})")
            else:
                result.extend(differences(expected[key], found[key], where))
        return result
    if isinstance(expected, list) and isinstance(found, list):
        if len(expected) != len(found):
            return [f"{path} has {len(found)} entries, not {len(expected)}"]
        result = []
        for index, (left, right) in enumerate(zip(expected, found)):
            result.extend(differences(left, right, f"{path}[{index}]"))
        return result
    if type(expected) is not type(found) or expected != found:
        return [f"{path} is {found!r}, not {expected!r}"]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--locked", required=True)
    parser.add_argument("--production", required=True)
    parser.add_argument("--hold-uncertainty-ns", type=float, required=True)
    parser.add_argument("--max-slew-ns", type=float, required=True)
    args = parser.parse_args()
    print(f"eco limits: {args.production} against {args.locked}")

    # Read both files
    try:
        with open(args.locked, "rb") as stream:
            expected = tomllib.load(stream)
        with open(args.production, "rb") as stream:
            found = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read: {error}")

    # Apply the production margins to the locked limits
    timing = expected.get("timing")
    clocks = timing.get("clock") if isinstance(timing, dict) else None
    if not clocks or "max_slew_ns" not in timing:
        fail(f"{args.locked} has no clock entries or no max_slew_ns")
    timing["max_slew_ns"] = args.max_slew_ns
    for clock in clocks:
        if len(clock.get("uncertainty_ns", [])) != 2:
            fail(f"{args.locked}: clock {clock.get('name')} has no hold and setup uncertainty")
        clock["uncertainty_ns"][0] = args.hold_uncertainty_ns
    print(f"eco limits: expected the locked file with max_slew_ns {args.max_slew_ns} and hold uncertainty "
          f"{args.hold_uncertainty_ns} on {len(clocks)} clock entries")

    # Compare key by key
    found_differences = differences(expected, found)
    for text in found_differences:
        print(f"eco limits: differs {text}")
    if found_differences:
        fail(f"{len(found_differences)} differences from the locked file beyond the production margins")
    print(f"PASS eco limits: {args.production} equals {args.locked} but for the production margins")


if __name__ == "__main__":
    main()
