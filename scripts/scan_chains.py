#!/usr/bin/env python3
"""Trace the scan chains of a flat sky130hd netlist from scan_in[k] to scan_out[k]."""

import argparse
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
CHAINS = 8
CHAIN_CLOCKS = ["pclk"] + ["clk"] * (CHAINS - 1)

# Cells that a chain may pass through between two flops, with their input and
# output pins and whether they invert
BUFFER_KINDS = re.compile(r"^(buf|bufbuf|clkbuf|dlygate4sd[123]|dlymetal6s[246]s|clkdlybuf4s(15|18|25|50))_\d+$")
INVERTER_KINDS = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP_KINDS = re.compile(r"^s(e)?df[a-z]+_\d+$")
CLOCK_GATE_KINDS = re.compile(r"^(s)?dlclkp_\d+$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text at character {position}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            result.append((kind, match.group()))
        position = match.end()
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name -> (direction, width)
        self.instances = {}    # instance name -> (master, {pin: net or None})
        self.assigns = []      # (target net, source net)


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.index})")
        self.index += 1
        return value

    def identifier(self):
        kind, value = self.items[self.index]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a name, found {value!r} (token {self.index})")
        self.index += 1
        return value[1:] if kind == "escaped" else value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # A single-bit net, or None for a constant, an empty pin or a wider expression
    def net(self):
        value = self.peek()
        if value == ")":
            return None
        if value == "{":
            self.skip_group("{", "}")
            return None
        kind = self.items[self.index][0]
        if kind == "number":
            self.take()
            return None
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            if self.peek() == ":":
                self.take(":")
                self.take()
                self.take("]")
                return None
            self.take("]")
            return f"{name}[{bit}]"
        return name

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "#":
            self.take("#")
            self.skip_group("(", ")")
        if self.peek() == "(":
            self.skip_group("(", ")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout"):
                self.take()
                width = 1
                while self.peek() in ("wire", "reg", "logic", "signed"):
                    self.take()
                if self.peek() == "[":
                    high, low = self.range()
                    width = abs(high - low) + 1
                while True:
                    module.ports[self.identifier()] = (word, width)
                    if self.take() == ";":
                        break
            elif word == "assign":
                self.take()
                target = self.net()
                self.take("=")
                source = self.net()
                self.take(";")
                if target is not None:
                    module.assigns.append((target, source))
            elif word in ("wire", "supply0", "supply1", "tri", "reg", "parameter", "localparam", "specify"):
                self.skip_statement()
            else:
                self.instance(module)

    def instance(self, module):
        master = self.identifier()
        if self.peek() == "#":
            self.take("#")
            self.skip_group("(", ")")
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() != ".":
                raise NetlistError(f"instance {name}: connections by position are not read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.net()
            if self.peek() != ")":
                raise NetlistError(f"instance {name}: pin {pin} has an expression that is not read")
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    parser = Parser(tokens(text))
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    if top not in modules:
        raise NetlistError(f"no module {top} in {path}")
    return modules[top]


def cell_kind(master):
    return master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else None


class Design:
    def __init__(self, module):
        self.module = module
        self.loads = {}      # net -> [(instance, pin)]
        self.driver = {}     # net -> (instance, pin)
        for name, (master, pins) in module.instances.items():
            kind = cell_kind(master) or ""
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in ("Q", "Q_N", "X", "Y", "GCLK", "HI", "LO"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for index, (target, source) in enumerate(module.assigns):
            alias = f"assign#{index}"
            module.instances[alias] = ("assign", {"A": source, "X": target})
            self.driver[target] = (alias, "X")
            if source is not None:
                self.loads.setdefault(source, []).append((alias, "A"))

    def kind(self, instance):
        master = self.module.instances[instance][0]
        return "assign" if master == "assign" else cell_kind(master)

    def pins(self, instance):
        return self.module.instances[instance][1]

    def is_scan_flop(self, instance):
        kind = self.kind(instance)
        return bool(kind and SCAN_FLOP_KINDS.match(kind))

    # Follows a net through buffers and inverters; returns every scan input
    # and scan_out bit that it reaches, each with its inversion
    def reached(self, net, inverted):
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("port", current, parity))
            for instance, pin in self.loads.get(current, []):
                kind = self.kind(instance) or ""
                if kind == "assign" or (BUFFER_KINDS.match(kind) and pin == "A"):
                    output = self.pins(instance).get("X")
                    if output is not None:
                        pending.append((output, parity))
                elif INVERTER_KINDS.match(kind) and pin == "A":
                    output = self.pins(instance).get("Y")
                    if output is not None:
                        pending.append((output, 1 - parity))
                elif SCAN_FLOP_KINDS.match(kind) and pin == "SCD":
                    found.append(("flop", instance, parity))
        return found

    # Root port of a clock pin, through buffers, inverters and clock gates
    def clock_root(self, net):
        for _ in range(200):
            if net in self.module.ports:
                return net
            if net not in self.driver:
                return f"undriven {net}"
            instance, _pin = self.driver[net]
            kind = self.kind(instance) or ""
            if kind == "assign" or BUFFER_KINDS.match(kind) or INVERTER_KINDS.match(kind):
                net = self.pins(instance).get("A")
            elif CLOCK_GATE_KINDS.match(kind):
                net = self.pins(instance).get("CLK")
            else:
                return f"{kind} {instance}"
            if net is None:
                return f"unconnected input of {instance}"
        return "a loop"


def trace(design, chain):
    """Returns the flops of one chain in shift order, the inversion from
    scan_in to scan_out, and a fault message or None."""
    flops = []
    on_chain = set()
    found = design.reached(f"scan_in[{chain}]", 0)
    while True:
        if not found:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            return flops, 0, f"broken after {where}: reaches neither a scan input nor scan_out"
        if len(found) > 1:
            ends = ", ".join(name for _kind, name, _parity in found[:4])
            return flops, 0, f"forks after {flops[-1] if flops else 'scan_in'}: {ends}"
        kind, name, parity = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return flops, parity, f"ends on {name}"
            return flops, parity, None
        if name in on_chain:
            return flops, parity, f"loops back to {name}"
        flops.append(name)
        on_chain.add(name)
        pins = design.pins(name)
        found = []
        for output, flip in (("Q", 0), ("Q_N", 1)):
            if pins.get(output) is not None:
                found += design.reached(pins[output], parity ^ flip)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="wse_top")
    parser.add_argument("--plusargs", required=True, help="file for the lengths and inversions, as plusargs")
    parser.add_argument("--stitch-log", help="log of the stitching stage, whose chain lengths must agree")
    options = parser.parse_args()

    stated = {}
    if options.stitch_log:
        try:
            with open(options.stitch_log) as handle:
                for line in handle:
                    match = re.match(r"^\s+chain (\d+) \((\w+)\):\s+(\d+) flops", line)
                    if match:
                        stated[int(match.group(1))] = int(match.group(3))
        except OSError as error:
            print(f"cannot read the stitching log: {error}")
            return 1
        if sorted(stated) != list(range(CHAINS)):
            print(f"{options.stitch_log} states lengths for chains {sorted(stated)}, not 0 to {CHAINS - 1}")
            return 1

    try:
        design = Design(read_netlist(options.netlist, options.top))
    except (OSError, NetlistError) as error:
        print(f"cannot read {options.netlist}: {error}")
        return 1

    failed = False
    plusargs = []
    chained = set()
    print(f"{'chain':>5} {'length':>7} {'stated':>7} {'inverts':>7}  clock  fault")
    for chain in range(CHAINS):
        flops, parity, fault = trace(design, chain)
        chained.update(flops)
        roots = sorted({design.clock_root(design.pins(flop).get("CLK")) for flop in flops})
        if fault is None and roots != [CHAIN_CLOCKS[chain]]:
            fault = f"clocked by {', '.join(roots) or 'nothing'}, expected {CHAIN_CLOCKS[chain]}"
        if fault is None and not flops:
            fault = "holds no flop"
        if fault is None and stated and stated[chain] != len(flops):
            fault = f"the stitching log states {stated[chain]} flops"
        print(f"{chain:>5} {len(flops):>7} {stated.get(chain, '-'):>7} {parity:>7}  {'/'.join(roots):5}  {fault or ''}")
        failed |= fault is not None
        plusargs += [f"+chain_length_{chain}={len(flops)}", f"+chain_invert_{chain}={parity}"]

    # Flops outside every chain are listed, since spare flops stand there too
    loose = sorted(name for name in design.module.instances
                   if design.is_scan_flop(name) and name not in chained)
    plain = sorted(name for name, (master, _pins) in design.module.instances.items()
                   if re.match(r"^e?df", cell_kind(master) or ""))
    print(f"scan flops on chains {len(chained)}, outside chains {len(loose)}, flops without scan {len(plain)}")
    for name in loose[:10]:
        print(f"  outside every chain: {name}")
    for name in plain[:10]:
        print(f"  no scan: {name}")

    if failed:
        print("chain trace FAILED")
        return 1
    with open(options.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
