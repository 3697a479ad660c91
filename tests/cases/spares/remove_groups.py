#!/usr/bin/env python3
"""Copy a DEF without the spare groups that lie in a window."""

import argparse
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_entries(lines, first):
    """Yield the entries of a section, each as its list of lines, until END."""
    entry = []
    for line in lines:
        if line.startswith("END "):
            if entry:
                yield entry
            yield [line]
            return
        entry.append(line)
        if line.rstrip().endswith(";"):
            yield entry
            entry = []
    sys.exit(f"{first.strip()}: no END")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--window", nargs=4, type=float, required=True,
                        metavar=("X0", "Y0", "X1", "Y1"), help="window in um")
    args = parser.parse_args()
    x0, y0, x1, y1 = args.window

    with open(args.source) as source, open(args.target, "w") as target:
        lines = iter(source)
        units = None
        removed = set()
        groups = set()
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])

            if line.startswith("COMPONENTS "):
                if units is None:
                    sys.exit("no UNITS before COMPONENTS")

                # Spare groups by the mean origin of their cells
                entries = list(read_entries(lines, line))
                places = {}
                for entry in entries[:-1]:
                    match = COMPONENT.match("".join(entry).replace("\n", " "))
                    if match and SPARE.match(match.group(1)):
                        group = SPARE.match(match.group(1)).group(1)
                        places.setdefault(group, []).append((int(match.group(2)), int(match.group(3))))
                for group, points in places.items():
                    x = sum(p[0] for p in points) / len(points) / units
                    y = sum(p[1] for p in points) / len(points) / units
                    if x0 <= x <= x1 and y0 <= y <= y1:
                        groups.add(group)

                kept = []
                for entry in entries[:-1]:
                    name = entry[0].split()[1]
                    match = SPARE.match(name)
                    if match and match.group(1) in groups:
                        removed.add(name)
                    else:
                        kept.append(entry)
                target.write(f"COMPONENTS {len(kept)} ;\n")
                for entry in kept:
                    target.writelines(entry)
                target.writelines(entries[-1])
                continue

            if line.startswith("NETS "):
                # Drop the removed cells' connections, and the nets left with none
                entries = list(read_entries(lines, line))
                kept = []
                for entry in entries[:-1]:
                    text = "".join(entry)
                    split = text.find(" + ")
                    head, tail = (text, "") if split < 0 else (text[:split], text[split:])
                    name = head.split()[1]
                    links = CONNECTION.findall(head)
                    left = [link for link in links if link[0] not in removed]
                    if links and not left:
                        continue
                    if len(left) < len(links):
                        connections = " ".join(f"( {inst} {pin} )" for inst, pin in left)
                        head = f"    - {name} {connections}"
                        if not tail:
                            head += " ;\n"
                    kept.append(head + tail)
                target.write(f"NETS {len(kept)} ;\n")
                target.writelines(kept)
                target.writelines(entries[-1])
                continue

            target.write(line)

    if not groups:
        sys.exit("no spare group in the window")
    print(f"removed {len(groups)} spare groups ({len(removed)} cells): {' '.join(sorted(groups, key=int))}")


if __name__ == "__main__":
    main()
