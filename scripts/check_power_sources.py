#!/usr/bin/env python3
"""Compares the power.sources lists of a sign-off configuration with those
that flow/power_sources.tcl derives from the floorplan's M9 straps.

Usage: check_power_sources.py CONFIG.toml GENERATED.txt
Prints PASS or FAIL lines and exits 1 on any difference or unreadable input.
"""
import re
import sys
import tomllib


def generated_sources(path):
    text = open(path).read()
    sources = {}
    for net, body in re.findall(r"^sources\.(\w+) = \[\n(.*?)^\]", text, re.M | re.S):
        points = []
        for line in body.splitlines():
            match = re.fullmatch(r'\s*\["(\w+)", ([-\d.]+), ([-\d.]+)\],', line)
            if not match:
                raise ValueError(f"unparsed line in {path}: {line!r}")
            points.append([match[1], float(match[2]), float(match[3])])
        sources[net] = points
    return sources


def main():
    if len(sys.argv) != 3:
        print("FAIL usage: check_power_sources.py CONFIG.toml GENERATED.txt")
        return 1
    try:
        config = tomllib.load(open(sys.argv[1], "rb"))
        listed = config["power"]["sources"]
        derived = generated_sources(sys.argv[2])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1
    failed = False
    for net in ("VDD", "VSS"):
        want = derived.get(net)
        have = [[layer, float(x), float(y)] for layer, x, y in listed.get(net, [])]
        if not want:
            print(f"FAIL {net}: no derived feed points")
            failed = True
        elif have != want:
            missing = [p for p in want if p not in have]
            extra = [p for p in have if p not in want]
            print(f"FAIL {net}: {len(have)} listed, {len(want)} derived; "
                  f"not listed {missing[:3]}, not derived {extra[:3]}")
            failed = True
        else:
            print(f"PASS {net}: {len(have)} feed points match the M9 straps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
