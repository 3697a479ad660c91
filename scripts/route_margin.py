#!/usr/bin/env python3
"""Overflow of a global route from its log: the final congestion table and
the last overflow count, or a failure where the log holds neither."""
import re
import sys


def main(path):
    text = open(path).read()
    heading = re.search(r'^Route margin: (.*)$', text, re.M)
    table = re.search(r'Final congestion report:\n(.*?\n-+\nTotal[^\n]*)', text, re.S)
    counts = re.findall(r'Overflow: (\d+) tracks on (\d+) gcell edges', text)
    if not heading or not table:
        print(f"FAIL route-margin: no final congestion report in {path}")
        return 1
    print(f"route-margin: {heading.group(1)}")
    print(table.group(1))
    total = re.search(r'^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)', table.group(1), re.M)
    if not total:
        print(f"FAIL route-margin: cannot read the Total line in {path}")
        return 1
    print(f"route-margin: overflow {total.group(3)} tracks (horizontal {total.group(1)}, vertical {total.group(2)})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
