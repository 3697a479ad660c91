#!/usr/bin/env python3
"""Copy of a flat gate netlist for the equivalence check, with ports taken off and an optional fault."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(sky130_\w+)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
SWAPS = {"and2": "or2", "and3": "or3", "and4": "or4", "nand2": "nor2", "nand3": "nor3", "nand4": "nor4"}
SWAPS.update({value: key for key, value in SWAPS.items()})


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


def remove_port(text, port):
    header_end = text.index(";", re.search(r"^\s*module\s", text, re.M).start())
    header, body = text[:header_end], text[header_end:]
    header, count = re.subn(rf"(,\s*{port}\b(?=\s*[,)]))|(\b{port}\s*,\s*)", "", header, count=1)
    if count != 1:
        fail(f"port {port} is not in the module header")

    # The nets keep their drivers, so the port turns into a plain wire.
    body, count = re.subn(rf"\boutput(\s+\[[^\]]*\])?\s+{port}\s*;", rf"wire\1 {port};", body, count=1)
    if count != 1:
        fail(f"output {port} is not declared")
    return header + body


def library_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as library:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", library.read(), re.M))
    return cells


def swapped_cell(cell, known, kinds):
    match = re.fullmatch(r"(sky130_fd_sc_hd__)([a-z0-9]+)(_\d+)", cell)
    if not match or match.group(2) not in kinds:
        return None
    other = match.group(1) + SWAPS[match.group(2)] + match.group(3)
    return other if other in known else None


def insert_fault(text, scope, libraries):
    known = library_cells(libraries)
    instances = []
    driver = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3)) if net}
        instances.append((match, pins))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = len(instances) - 1

    # start from the data and enable pins of the flops in scope and walk back through their cones
    starts = sorted(
        (match.group(2), pins[pin]) for match, pins in instances
        if match.group(2).lstrip("\\").startswith(scope) for pin in ("D", "DE") if pin in pins)
    if not starts:
        fail(f"no flop under {scope}")

    # A plain AND or OR is taken before a NAND or NOR anywhere in the cones.
    for kinds in (("and2", "and3", "and4", "or2", "or3", "or4"), tuple(SWAPS)):
        queue = [(net, name) for name, net in starts]
        seen = set()
        while queue:
            net, flop = queue.pop(0)
            if net in seen or net not in driver:
                continue
            seen.add(net)
            match, pins = instances[driver[net]]
            if "CLK" in pins or "GATE" in pins:
                continue
            other = swapped_cell(match.group(1), known, kinds)
            if other:
                print(f"fault: {match.group(2)} changed from {match.group(1)} to {other}, "
                      f"in the input cone of {flop.strip()}")
                return text[:match.start(1)] + other + text[match.end(1):]
            queue.extend((input_net, flop) for pin, input_net in sorted(pins.items()) if pin not in OUTPUT_PINS)
    fail(f"no AND, OR, NAND or NOR gate found in the input cones under {scope}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--fault-scope", metavar="PREFIX",
                        help="swap one AND or OR gate in the enable cone of the flops under this instance prefix")
    parser.add_argument("--liberty", action="append", default=[], metavar="FILE",
                        help="library that the swapped cell must exist in")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        fail(f"{args.netlist} is not a flat netlist of one module")
    for port in args.remove_port:
        text = remove_port(text, port)
    if args.fault_scope:
        if not args.liberty:
            fail("--fault-scope needs --liberty")
        text = insert_fault(text, args.fault_scope, args.liberty)
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
