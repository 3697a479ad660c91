#!/usr/bin/env python3
"""Fail CI on a routed-layout figure that signoff/pending does not list."""

import re
import sys

# figure: (test that fails, pending key that lists the miss)
RULES = {
    "setup_worst_slack_slow_ns": (lambda v: v < 0.0, "flow_setup_slack"),
    "hold_worst_slack_fast_ns": (lambda v: v < 0.0, "flow_hold_slack"),
    "setup_worst_slack_shift_slow_ns": (lambda v: v < 0.0, "flow_shift_setup_slack"),
    "hold_worst_slack_shift_fast_ns": (lambda v: v < 0.0, "flow_shift_hold_slack"),
    "global_route_overflow": (lambda v: v > 0, "flow_overflow"),
    "router_violations": (lambda v: v > 0, "flow_router_violations"),
    "unrouted_nets": (lambda v: v > 0, "flow_unrouted_nets"),
    "antenna_violations": (lambda v: v > 0, "flow_antenna_violations"),
}


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main(summary_path, pending_path):
    pending = read_pending(pending_path)
    figures = {}
    failed = False
    with open(summary_path) as summary:
        for line in summary:
            if not line.strip():
                continue
            match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", line.strip())
            if not match:
                print("FAIL unparsed summary line: %s" % line.strip())
                failed = True
                continue
            figures[match.group(1)] = float(match.group(2))

    for name, (missed, key) in RULES.items():
        if name not in figures:
            print("FAIL %s missing from %s" % (name, summary_path))
            failed = True
            continue
        value = figures[name]
        if not missed(value):
            print("pass %s %g" % (name, value))
        elif key in pending:
            print("open %s %g, listed as %s" % (name, value, key))
        else:
            print("FAIL %s %g, not listed in %s" % (name, value, pending_path))
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: ci_gate.py SUMMARY PENDING")
    sys.exit(main(sys.argv[1], sys.argv[2]))
