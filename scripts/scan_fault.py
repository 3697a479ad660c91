#!/usr/bin/env python3
"""Copy a stitched netlist with one scan chain shortened by a misconnected shift input."""

import argparse
import re
import sys

import scan_chains


def connection_span(text, instance, pin):
    """Start and end in text of the net connected to pin of instance."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance):
        head = re.compile(r"\b" + re.escape(instance) + r"\s*\(")
    else:
        head = re.compile(re.escape("\\" + instance) + r"\s+\(")
    found = head.search(text)
    if not found:
        raise scan_chains.NetlistError(f"instance {instance} not found in the text")
    end = text.index(";", found.end())
    connection = re.compile(r"\.\s*" + pin + r"\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)")
    match = connection.search(text, found.end(), end)
    if not match:
        raise scan_chains.NetlistError(f"pin {pin} of {instance} not found")
    return match.start(1), match.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="wse_top")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=10, help="flop, counted from 0 at scan_in")
    options = parser.parse_args()

    try:
        design = scan_chains.Design(scan_chains.read_netlist(options.netlist, options.top))
        flops, _parity, fault = scan_chains.trace(design, options.chain)
        if fault is not None:
            raise scan_chains.NetlistError(f"chain {options.chain} is already faulty: {fault}")
        if not 1 <= options.position < len(flops):
            raise scan_chains.NetlistError(f"chain {options.chain} has no flop {options.position}")
        with open(options.netlist) as handle:
            text = handle.read()

        # The flop takes the shift input of the one before it, which then
        # drops out of the chain
        skipped = flops[options.position - 1]
        target = flops[options.position]
        source_start, source_end = connection_span(text, skipped, "SCD")
        target_start, target_end = connection_span(text, target, "SCD")
        source = text[source_start:source_end]
        text = text[:target_start] + source + text[target_end:]
    except (OSError, scan_chains.NetlistError) as error:
        print(f"cannot break chain {options.chain}: {error}")
        return 1

    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"chain {options.chain}: SCD of {target} now on {source.strip()}, so {skipped} drops out "
          f"and the chain is {len(flops) - 1} flops long")
    return 0


if __name__ == "__main__":
    sys.exit(main())
