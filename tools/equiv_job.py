#!/usr/bin/env python3
"""Job file of eqcheck for a gate netlist against the reference written from the RTL."""

import argparse


def quoted(value):
    return "'" + str(value).replace("'", "''") + "'"


def listed(values):
    return "[" + ", ".join(quoted(value) for value in values) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="reference from gatesyn ref, below the working folder")
    parser.add_argument("--netlist", required=True, help="netlist, below the working folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True, metavar="FILE")
    parser.add_argument("--clock", action="append", required=True, metavar="PORT")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--hints", action="append", default=[], metavar="DIR")
    parser.add_argument("--golden-x", choices=("free", "dont_care"), default="free")
    parser.add_argument("--budget", type=int, required=True, metavar="SECONDS")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--report", default="report.json")
    parser.add_argument("--log", default="eqcheck.log")
    parser.add_argument("--output", "-o", required=True)
    args = parser.parse_args()

    constants = {}
    for hold in args.hold:
        port, _, value = hold.partition("=")
        if value not in ("0", "1"):
            parser.error(f"--hold {hold}: the value must be 0 or 1")
        constants[port] = value
    boxes = args.reference + ".boxes"

    lines = [
        "input_paths:",
        f"  - [{quoted(args.reference)}, {quoted(boxes)}]",
        f"  - [{quoted(args.netlist)}, {quoted(boxes)}]",
        f"verilog_design1_top: {quoted(args.top)}",
        f"verilog_design2_top: {quoted(args.top)}",
        f"liberty_files: {listed(args.liberty)}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
    ]
    if args.hints:
        lines.append(f"hints: {listed(args.hints)}")

    # Several clocks need the control rule off, so glitches and crossings go unchecked.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}")

    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        f"report_json: {quoted(args.report)}",
        f"log_file: {quoted(args.log)}",
    ]
    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
