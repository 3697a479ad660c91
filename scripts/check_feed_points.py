#!/usr/bin/env python3
"""Compare the [power] sources of sign-off configurations with the feed points
that scripts/feed_points.tcl prints for the power grid."""
import argparse
import re
import sys
import tomllib


def generated(path):
    text = open(path).read()
    points = {}
    for name, body in re.findall(r'^sources\.(VDD|VSS) = \[\n(.*?)^\]', text, re.S | re.M):
        found = re.findall(r'\["met5", ([-0-9.]+), ([-0-9.]+)\]', body)
        points[name] = sorted((float(x), float(y)) for x, y in found)
    return points


def configured(path):
    with open(path, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    return {name: sorted((float(x), float(y)) for layer, x, y in entries if layer == "met5")
            for name, entries in sources.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("points")
    parser.add_argument("configs", nargs="+")
    args = parser.parse_args()
    expected = generated(args.points)
    if set(expected) != {"VDD", "VSS"} or not all(expected.values()):
        print(f"FAIL feed-points: no VDD and VSS lists in {args.points}")
        return 1
    failed = False
    for config in args.configs:
        found = configured(config)
        for name in ("VDD", "VSS"):
            want = expected[name]
            have = found.get(name, [])
            missing = [p for p in want if all(abs(p[0] - q[0]) > 0.01 or abs(p[1] - q[1]) > 0.01 for q in have)]
            extra = [q for q in have if all(abs(p[0] - q[0]) > 0.01 or abs(p[1] - q[1]) > 0.01 for p in want)]
            if missing or extra:
                failed = True
                print(f"FAIL feed-points {config} {name}: {len(missing)} strap ends missing, "
                      f"{len(extra)} points off the straps (first {(missing + extra)[0]})")
            else:
                print(f"feed-points {config} {name}: {len(have)} points on the {len(want)} strap ends")
    if failed:
        print("FAIL feed-points")
        return 1
    print("PASS feed-points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
