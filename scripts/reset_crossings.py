#!/usr/bin/env python3
"""Structural reset-domain crossing check of the RTL.

usage: reset_crossings.py DESIGN_JSON --out DIR --domain CLOCK=RESET [--domain CLOCK=RESET ...]
                          [--yosys PATH] [--jobs N] [--timeout SECONDS]

Yosys (read_slang) elaborates the design of DESIGN_JSON flat, with test_mode
and scan_en tied to 0, and writes a JSON netlist. The analysis below reads
that netlist bit by bit. The rule is stated in RULE and in the report header.
Exit status: 0 on pass, 1 on a violation, 2 when the check cannot run.
"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

RULE = """\
Rule, checked in functional mode (test_mode and scan_en tied to 0, then
constant propagation):
- Storage elements are every flop and latch bit after elaboration, every SRAM
  macro and every clock gate cell (kit cells, read as black boxes with the
  pin directions of their models). A clock is traced to a clock port through
  clock gates; one that reaches no clock port stops the check.
- The reset sources of an element are the reset pins that reach its
  asynchronous clear, set or load, through logic and through the clear and
  data inputs of flops (so a flop cleared by a reset synchronizer of rst_n has
  the source rst_n). An element with no asynchronous reset of its own belongs
  to the reset domain of its clock (see the domain list below).
- A reset crossing is a storage element F whose data, enable or synchronous
  reset input reads, through combinational logic, either a storage element G
  with an asynchronous reset source R that is not among F's sources (F's
  domain reset for an element without its own), or a reset pin directly.
- A crossing is accepted only when F is the first stage of a synchronizer: a
  flop without enable or synchronous reset whose D is driven straight, with no
  logic, by that one signal, and whose output goes only to the D of one such
  flop on the same clock net (the second stage), again with no logic. Every
  other crossing is a violation.
- A read of another domain's element that has no asynchronous reset of its
  own is not a reset crossing; such reads are listed for information only."""

KIT_CELLS = {
    "sky130_fd_sc_hd__sdlclkp_4": {"kind": "clock gate", "clocks": ["CLK"], "gated": "GCLK"},
    "sky130_sram_1kbyte_1rw1r_32x256_8": {"kind": "sram", "clocks": ["clk0", "clk1"], "gated": None},
    "sky130_sram_2kbyte_1rw1r_32x512_8": {"kind": "sram", "clocks": ["clk0", "clk1"], "gated": None},
}

# functional mode: top-level inputs tied to a constant before the analysis
FUNCTIONAL_TIES = [("test_mode", 0), ("scan_en", 0)]

# storage cell types after proc: clock pin, data pins, asynchronous pins (single
# bit pins first, per-bit pins second)
STORAGE_TYPES = {
    "$dff": ("CLK", ["D"], [], []),
    "$dffe": ("CLK", ["D", "EN"], [], []),
    "$sdff": ("CLK", ["D", "SRST"], [], []),
    "$sdffe": ("CLK", ["D", "EN", "SRST"], [], []),
    "$sdffce": ("CLK", ["D", "EN", "SRST"], [], []),
    "$adff": ("CLK", ["D"], ["ARST"], []),
    "$adffe": ("CLK", ["D", "EN"], ["ARST"], []),
    "$aldff": ("CLK", ["D"], ["ALOAD"], ["AD"]),
    "$aldffe": ("CLK", ["D", "EN"], ["ALOAD"], ["AD"]),
    "$dffsr": ("CLK", ["D"], [], ["SET", "CLR"]),
    "$dffsre": ("CLK", ["D", "EN"], [], ["SET", "CLR"]),
    "$dlatch": ("EN", ["D"], [], []),
    "$adlatch": ("EN", ["D"], ["ARST"], []),
}
# flops that may form a synchronizer stage: no enable, no synchronous reset
PLAIN_FLOPS = {"$dff", "$adff", "$aldff"}
PER_BIT_PINS = {"D", "Q", "AD", "SET", "CLR"}

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
PREFIX = {"$add", "$sub", "$neg"}
WHOLE = {"$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr",
         "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
         "$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or", "$reduce_xor",
         "$reduce_xnor", "$reduce_bool"}
MUXES = {"$mux", "$pmux", "$bmux", "$bwmux", "$demux"}
COMB_TYPES = BITWISE | PREFIX | WHOLE | MUXES
IGNORED_TYPES = {"$scopeinfo", "$check", "$assert", "$assume", "$cover", "$print"}


class CheckError(Exception):
    """The check cannot run; the message says why."""


def param_int(cell, name):
    value = cell["parameters"].get(name)
    if value is None:
        raise CheckError(f"cell {cell['_name']} ({cell['type']}) has no parameter {name}")
    if isinstance(value, int):
        return value
    if not re.fullmatch(r"[01]+", value):
        raise CheckError(f"cell {cell['_name']}: parameter {name} = {value!r} is not a binary number")
    return int(value, 2)


def attribute_set(module, name):
    value = str(module.get("attributes", {}).get(name, "0"))
    return re.fullmatch(r"[01]+", value) is not None and int(value, 2) != 0


class Netlist:
    """Flat bit-level view of the top module of a Yosys JSON netlist."""

    def __init__(self, data, top, clock_ports, reset_ports):
        modules = data.get("modules", {})
        if top not in modules:
            raise CheckError(f"top module {top} is not in the netlist")
        for name, module in modules.items():
            if name == top:
                continue
            if not attribute_set(module, "blackbox"):
                raise CheckError(f"module {name} is not flattened into {top}")
        self.top = top
        self.module = modules[top]
        self.cells = self.module.get("cells", {})
        for name, cell in self.cells.items():
            cell["_name"] = name
        self.clock_ports = clock_ports
        self.reset_ports = reset_ports
        self._ports()
        self._aliases()
        self._drivers_and_loads()
        self._names()

    # ports
    def _ports(self):
        self.input_bit = {}
        self.output_bits = set()
        self.port_bits = {}
        for name, port in self.module.get("ports", {}).items():
            bits = port["bits"]
            self.port_bits[name] = bits
            for i, bit in enumerate(bits):
                if port["direction"] == "input":
                    if not isinstance(bit, int):
                        raise CheckError(f"input port {name} bit {i} is tied to {bit} in the netlist")
                    self.input_bit[bit] = (name, i, len(bits))
                elif port["direction"] == "output":
                    if isinstance(bit, int):
                        self.output_bits.add(bit)
                else:
                    raise CheckError(f"port {name} has direction {port['direction']}, not input or output")
        for name in list(self.clock_ports) + list(self.reset_ports):
            if name not in self.port_bits or self.module["ports"][name]["direction"] != "input":
                raise CheckError(f"{name} is not an input port of {self.top}")
            if len(self.port_bits[name]) != 1:
                raise CheckError(f"port {name} is {len(self.port_bits[name])} bits wide, expected 1")

    def pins(self, cell, pin):
        conns = cell["connections"]
        if pin not in conns:
            raise CheckError(f"cell {cell['_name']} ({cell['type']}) has no connection for pin {pin}")
        return conns[pin]

    def validate(self, cell):
        for pin, bits in cell["connections"].items():
            if not isinstance(bits, list):
                raise CheckError(f"cell {cell['_name']} pin {pin}: cannot parse connection {bits!r}")
            for bit in bits:
                if not (isinstance(bit, int) or bit in ("0", "1", "x", "z")):
                    raise CheckError(f"cell {cell['_name']} pin {pin}: cannot parse connection {bit!r}")

    def direction(self, cell, pin):
        directions = cell.get("port_directions")
        if not directions or pin not in directions:
            raise CheckError(f"cell {cell['_name']} ({cell['type']}) has no direction for pin {pin}")
        return directions[pin]

    # pass-through cells ($buf, $pos) are wires to this check
    def _aliases(self):
        self.alias = {}
        for cell in self.cells.values():
            self.validate(cell)
            if cell["type"] in ("$buf", "$pos"):
                a = self.pins(cell, "A")
                y = self.pins(cell, "Y")
                signed = cell["type"] == "$pos" and param_int(cell, "A_SIGNED") == 1
                for i, bit in enumerate(y):
                    if not isinstance(bit, int):
                        raise CheckError(f"cell {cell['_name']} drives the constant {bit}")
                    if i < len(a):
                        self.alias[bit] = a[i]
                    else:
                        self.alias[bit] = a[-1] if signed and a else "0"

    def canon(self, bit):
        seen = 0
        while isinstance(bit, int) and bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 100000:
                raise CheckError("a loop of buffers in the netlist")
        return bit

    def _drivers_and_loads(self):
        """driver[bit] = (kind, cell, pin, index), kind comb or elem; loads[bit] = [(cell, pin, index)]"""
        self.driver = {}
        self.loads = {}
        self.storage_cells = []
        self.kit_cells = []
        for name, cell in sorted(self.cells.items()):
            ctype = cell["type"]
            if ctype in ("$buf", "$pos") or ctype in IGNORED_TYPES:
                if ctype in IGNORED_TYPES and any(self.direction(cell, p) == "output" for p in cell["connections"]):
                    raise CheckError(f"cell {name} ({ctype}) has an output, which the check does not handle")
                continue
            if ctype in COMB_TYPES:
                kind = "comb"
            elif ctype in STORAGE_TYPES:
                kind = "elem"
                self.storage_cells.append(cell)
            elif ctype in KIT_CELLS:
                kind = "elem"
                self.kit_cells.append(cell)
            elif ctype.startswith("$mem"):
                raise CheckError(f"memory cell {name} ({ctype}) is left after memory_map")
            else:
                raise CheckError(f"cell {name} has the type {ctype}, which the check does not know")
            for pin in cell["connections"]:
                bits = self.pins(cell, pin)
                direction = self.direction(cell, pin)
                for i, bit in enumerate(bits):
                    if direction == "output":
                        if not isinstance(bit, int):
                            continue
                        if bit in self.driver or bit in self.input_bit:
                            raise CheckError(f"net bit {bit} has more than one driver ({name} and another)")
                        self.driver[bit] = (kind, cell, pin, i)
                    elif direction == "input":
                        c = self.canon(bit)
                        if isinstance(c, int):
                            self.loads.setdefault(c, []).append((cell, pin, i))
                    else:
                        raise CheckError(f"cell {name} pin {pin} has direction {direction}")
        for bit in self.output_bits:
            c = self.canon(bit)
            if isinstance(c, int):
                self.loads.setdefault(c, []).append((None, "output port", 0))
        for bit in self.alias:
            if bit in self.driver:
                raise CheckError(f"net bit {bit} has more than one driver")

    def _names(self):
        self.bit_name = {}
        self.netnames = self.module.get("netnames", {})
        entries = []
        for name, net in self.netnames.items():
            if net.get("hide_name", 0):
                continue
            entries.append((name.count("."), len(name), name, net))
        entries.sort(key=lambda e: e[:3])
        for _, _, name, net in entries:
            bits = net["bits"]
            offset = int(net.get("offset", 0))
            upto = int(net.get("upto", 0))
            for i, bit in enumerate(bits):
                if not isinstance(bit, int) or bit in self.bit_name:
                    continue
                index = offset + (len(bits) - 1 - i if upto else i)
                self.bit_name[bit] = name if len(bits) == 1 else f"{name}[{index}]"

    def name_in(self, netname, bit):
        """Name of bit as a bit of the net netname, or None when it is not one."""
        net = self.netnames.get(netname)
        if not net or bit not in net["bits"]:
            return None
        bits = net["bits"]
        if len(bits) == 1:
            return netname
        i = bits.index(bit)
        offset = int(net.get("offset", 0))
        return f"{netname}[{offset + (len(bits) - 1 - i if int(net.get('upto', 0)) else i)}]"

    def name_of_bit(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        if bit in self.bit_name:
            return self.bit_name[bit]
        c = self.canon(bit)
        if c in self.bit_name:
            return self.bit_name[c]
        return f"unnamed net bit {bit}"

    def comb_inputs(self, bit):
        """Input bits that a net bit driven by a combinational cell depends on."""
        kind, cell, pin, i = self.driver[bit]
        ctype = cell["type"]
        if kind != "comb" or pin != "Y":
            raise CheckError(f"cell {cell['_name']} ({ctype}) drives {self.name_of_bit(bit)} from pin {pin}, "
                             f"which the check does not handle")

        def ext(pin, k):
            bits = self.pins(cell, pin)
            if k < len(bits):
                return [bits[k]]
            signed = f"{pin}_SIGNED" in cell["parameters"] and param_int(cell, f"{pin}_SIGNED") == 1
            return [bits[-1]] if signed and bits else []

        if ctype in BITWISE:
            deps = ext("A", i)
            if "B" in cell["connections"]:
                deps += ext("B", i)
            return deps
        if ctype in PREFIX:
            deps = []
            for pin in ("A", "B"):
                if pin in cell["connections"]:
                    bits = self.pins(cell, pin)
                    deps += bits[:i + 1] + ext(pin, i)
            return deps
        if ctype in WHOLE:
            deps = []
            for pin in cell["connections"]:
                if self.direction(cell, pin) == "input":
                    deps += self.pins(cell, pin)
            return deps
        width = param_int(cell, "WIDTH")
        s = self.pins(cell, "S")
        a = self.pins(cell, "A")
        # a select left constant picks one input
        sel = [self.canon(b) for b in s]
        if ctype == "$mux":
            if sel[0] in ("0", "1"):
                return [a[i]] if sel[0] == "0" else [self.pins(cell, "B")[i]]
            return [a[i], self.pins(cell, "B")[i]] + s
        if ctype == "$bwmux":
            if sel[i] in ("0", "1"):
                return [a[i]] if sel[i] == "0" else [self.pins(cell, "B")[i]]
            return [a[i], self.pins(cell, "B")[i], s[i]]
        if ctype == "$pmux":
            b = self.pins(cell, "B")
            if all(x in ("0", "1") for x in sel) and sel.count("1") <= 1:
                return [a[i]] if "1" not in sel else [b[sel.index("1") * width + i]]
            return [a[i]] + [b[j * width + i] for j in range(len(s))] + s
        if ctype == "$bmux":
            return [a[k * width + i] for k in range(len(a) // width)] + s
        if ctype == "$demux":
            return [a[i % width]] + s
        raise CheckError(f"cell {cell['_name']} has the type {ctype}, which the check does not know")


class Element:
    __slots__ = ("eid", "name", "kind", "cell", "ctype", "bit", "clock_pins", "data_pins", "async_pins",
                 "outputs", "clock", "clock_path", "inverted", "own", "effective", "async_note", "through")

    def __init__(self, eid, cell, bit):
        self.eid = eid
        self.cell = cell
        self.ctype = cell["type"]
        self.bit = bit
        self.clock_pins = []   # (pin, bit)
        self.data_pins = []    # (pin, bit)
        self.async_pins = []   # (pin, bit)
        self.outputs = []      # bits
        self.own = frozenset()
        self.effective = frozenset()
        self.async_note = ""
        self.through = []


def build_elements(net):
    elements = []
    elem_of_bit = {}
    for cell in net.storage_cells:
        clock_pin, data_pins, async_single, async_per_bit = STORAGE_TYPES[cell["type"]]
        q = net.pins(cell, "Q")
        width = param_int(cell, "WIDTH")
        if len(q) != width:
            raise CheckError(f"cell {cell['_name']}: Q has {len(q)} bits, WIDTH is {width}")
        clock_bits = net.pins(cell, clock_pin)
        for i in range(width):
            e = Element(len(elements), cell, i)
            e.kind = "latch" if cell["type"].endswith("latch") else "flop"
            e.clock_pins = [(clock_pin, clock_bits[0])]
            for pin in data_pins:
                bits = net.pins(cell, pin)
                e.data_pins.append((pin, bits[i] if pin in PER_BIT_PINS else bits[0]))
            for pin in async_single:
                e.async_pins.append((pin, net.pins(cell, pin)[0]))
            for pin in async_per_bit:
                bit = net.pins(cell, pin)[i]
                if pin == "AD" and not isinstance(net.canon(bit), int):
                    continue  # a constant load value is no source
                e.async_pins.append((pin, bit))
            e.outputs = [q[i]]
            name = None
            if cell["_name"].startswith("$driver$"):
                name = net.name_in(cell["_name"][len("$driver$"):], q[i])
            if name is None and isinstance(q[i], int) and q[i] in net.bit_name:
                name = net.bit_name[q[i]]
            if name is None:
                base = re.sub(r"^\$[a-z]+\\", "", cell["_name"])
                base = re.sub(r"\$\d+$", "", base).lstrip("\\")
                name = base if width == 1 else f"{base}[{i}]"
            e.name = name
            elements.append(e)
            if isinstance(q[i], int):
                elem_of_bit[q[i]] = e
    for cell in net.kit_cells:
        spec = KIT_CELLS[cell["type"]]
        e = Element(len(elements), cell, 0)
        e.kind = spec["kind"]
        e.name = cell["_name"]
        for pin in sorted(cell["connections"]):
            direction = net.direction(cell, pin)
            bits = net.pins(cell, pin)
            if pin in spec["clocks"]:
                if direction != "input" or len(bits) != 1:
                    raise CheckError(f"kit cell {e.name}: clock pin {pin} is not a one-bit input")
                e.clock_pins.append((pin, bits[0]))
            elif direction == "input":
                e.data_pins += [(pin, b) for b in bits]
            else:
                e.outputs += bits
        missing = set(spec["clocks"]) - {p for p, _ in e.clock_pins}
        if missing:
            raise CheckError(f"kit cell {e.name}: clock pins {sorted(missing)} are not connected")
        elements.append(e)
        for bit in e.outputs:
            if isinstance(bit, int):
                elem_of_bit[bit] = e
    return elements, elem_of_bit


class Analysis:
    def __init__(self, net, domains):
        self.net = net
        self.domains = domains
        self.elements, self.elem_of_bit = build_elements(net)
        if not any(e.kind == "flop" for e in self.elements):
            raise CheckError("no flops found in the netlist")
        self.clock_memo = {}
        self.async_memo = {}
        self.sig_memo = {}
        self.reset_nets = {}

    # clocks
    def trace_clock(self, e):
        results = set()
        paths = []
        inverted = False
        for pin, bit in e.clock_pins:
            port, path, inv = self._clock_of(bit, f"{e.name} pin {pin}")
            results.add(port)
            paths += [g for g in path if g not in paths]
            inverted = inverted or inv
        if len(results) != 1:
            raise CheckError(f"the clock pins of {e.name} trace to different clock ports {sorted(results)}")
        e.clock = results.pop()
        e.clock_path = paths
        e.inverted = inverted

    def _clock_of(self, bit, what):
        path = []
        inverted = False
        start = bit
        for _ in range(10000):
            bit = self.net.canon(bit)
            if bit in self.clock_memo:
                port, rest, inv = self.clock_memo[bit]
                return port, path + rest, inverted != inv
            if not isinstance(bit, int):
                raise CheckError(f"the clock of {what} is the constant {bit}, not a clock port")
            if bit in self.net.input_bit:
                port = self.net.input_bit[bit][0]
                if port not in self.net.clock_ports:
                    raise CheckError(f"the clock of {what} traces to input {port}, which is no clock port")
                self.clock_memo[self.net.canon(start)] = (port, path, inverted)
                return port, path, inverted
            drv = self.net.driver.get(bit)
            if drv is None:
                raise CheckError(f"the clock of {what} traces to {self.net.name_of_bit(bit)}, which has no driver")
            if drv[0] == "elem":
                cell = drv[1]
                spec = KIT_CELLS.get(cell["type"])
                if spec and spec["gated"] == drv[2]:
                    path.append(cell["_name"])
                    bit = self.net.pins(cell, spec["clocks"][0])[0]
                    continue
                raise CheckError(f"the clock of {what} comes from the storage element output "
                                 f"{self.net.name_of_bit(bit)}, not from a clock port or clock gate")
            cell = drv[1]
            if cell["type"] == "$not" and len(self.net.pins(cell, "Y")) == 1:
                inverted = not inverted
                bit = self.net.pins(cell, "A")[0]
                continue
            raise CheckError(f"the clock of {what} goes through logic cell {cell['_name']} ({cell['type']}) "
                             f"at {self.net.name_of_bit(bit)}, not only clock gates")
        raise CheckError(f"the clock of {what} loops")

    # reset sources
    def async_sources(self, start):
        """Reset pins reaching this net through logic and the clear and data inputs of flops."""
        start = self.net.canon(start)
        if start in self.async_memo:
            return self.async_memo[start]
        sources = set()
        others = set()
        through = []
        seen = set()
        stack = [start]
        while stack:
            bit = self.net.canon(stack.pop())
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if bit in self.net.input_bit:
                port = self.net.input_bit[bit][0]
                (sources if port in self.net.reset_ports else others).add(port)
                continue
            drv = self.net.driver.get(bit)
            if drv is None:
                raise CheckError(f"the asynchronous reset net {self.net.name_of_bit(bit)} has no driver")
            if drv[0] == "comb":
                stack += self.net.comb_inputs(bit)
                continue
            g = self.elem_of_bit[bit]
            if g.name not in through:
                through.append(g.name)
            stack += [b for _, b in g.data_pins] + [b for _, b in g.async_pins]
        result = (frozenset(sources), frozenset(others), through)
        self.async_memo[start] = result
        return result

    def classify(self):
        for e in self.elements:
            self.trace_clock(e)
        for clock in sorted({e.clock for e in self.elements}):
            if clock not in self.domains:
                raise CheckError(f"clock port {clock} has no domain reset; give --domain {clock}=RESET")
        for e in self.elements:
            own = set()
            notes = []
            live = False
            for pin, bit in e.async_pins:
                c = self.net.canon(bit)
                if not isinstance(c, int):
                    notes.append(f"{pin} tied to {c}")
                    continue
                live = True
                sources, others, through = self.async_sources(c)
                if not sources:
                    raise CheckError(f"the asynchronous {pin} input of {e.name} ({self.net.name_of_bit(c)}) "
                                     f"reaches no reset pin" + (f", only {sorted(others)}" if others else ""))
                if others:
                    notes.append(f"{pin} also reached by inputs {', '.join(sorted(others))}")
                own |= sources
                entry = self.reset_nets.setdefault(c, {"sources": sources, "through": through, "others": others,
                                                       "count": 0})
                entry["count"] += 1
                e.through = through
            e.own = frozenset(own) if live else frozenset()
            e.effective = e.own if e.own else frozenset([self.domains[e.clock]])
            e.async_note = "; ".join(notes)

    # data cones
    def leaf_class(self, bit):
        if bit in self.net.input_bit:
            port = self.net.input_bit[bit][0]
            if port in self.net.reset_ports:
                return ("P", port)
            return None
        g = self.elem_of_bit.get(bit)
        if g is None:
            return None
        if g.own:
            return ("A", g.own)
        return ("N", g.clock)

    def signature(self, start):
        """Set of leaf classes that reach this net through combinational logic."""
        start = self.net.canon(start)
        if not isinstance(start, int):
            return frozenset()
        if start in self.sig_memo:
            return self.sig_memo[start]
        stack = [(start, False)]
        onstack = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.sig_memo and not expanded:
                continue
            leaf = bit in self.net.input_bit or bit in self.elem_of_bit
            if leaf:
                cls = self.leaf_class(bit)
                self.sig_memo[bit] = frozenset([cls]) if cls else frozenset()
                continue
            drv = self.net.driver.get(bit)
            if drv is None:
                raise CheckError(f"net {self.net.name_of_bit(bit)} is read but has no driver")
            inputs = [self.net.canon(b) for b in self.net.comb_inputs(bit)]
            inputs = [b for b in inputs if isinstance(b, int)]
            if expanded:
                onstack.discard(bit)
                acc = set()
                for b in inputs:
                    acc |= self.sig_memo[b]
                self.sig_memo[bit] = frozenset(acc)
                continue
            if bit in onstack:
                continue
            onstack.add(bit)
            stack.append((bit, True))
            for b in inputs:
                if b in onstack:
                    raise CheckError(f"combinational loop through {self.net.name_of_bit(b)}")
                if b not in self.sig_memo:
                    stack.append((b, False))
        return self.sig_memo[start]

    def leaves(self, start, wanted):
        """Leaf bits of the cone of start whose class is in wanted, with their class."""
        found = []
        seen = set()
        stack = [self.net.canon(start)]
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if bit in self.net.input_bit or bit in self.elem_of_bit:
                cls = self.leaf_class(bit)
                if cls in wanted:
                    found.append((bit, cls))
                continue
            if not (self.signature(bit) & wanted):
                continue
            stack += [self.net.canon(b) for b in self.net.comb_inputs(bit)]
        return found

    def first_stage(self, f, leaf_bit):
        """Reason string when f is a synchronizer first stage for leaf_bit, else (None, why not)."""
        if f.kind != "flop":
            return None, f"it is a {f.kind}, not a flop"
        if f.ctype not in PLAIN_FLOPS:
            return None, f"it is a flop with an enable or synchronous reset ({f.ctype})"
        d = [b for p, b in f.data_pins if p == "D"][0]
        if self.net.canon(d) != leaf_bit:
            return None, "its D reaches the signal through logic"
        q = self.net.canon(f.outputs[0])
        loads = self.net.loads.get(q, [])
        if len(loads) != 1:
            return None, f"its output has {len(loads)} loads, not only the D of a second stage"
        cell, pin, index = loads[0]
        if cell is None:
            return None, "its output drives an output port"
        if pin != "D" or cell["type"] not in PLAIN_FLOPS:
            return None, f"its output drives {cell['_name']} pin {pin}, not the D of a plain flop"
        s = self.elem_of_bit.get(self.net.pins(cell, "Q")[index])
        if s is None:
            return None, f"its output drives {cell['_name']}, which is no storage element"
        f_clock = (self.net.canon(f.clock_pins[0][1]), param_int(f.cell, "CLK_POLARITY"))
        s_clock = (self.net.canon(s.clock_pins[0][1]), param_int(s.cell, "CLK_POLARITY"))
        if f_clock != s_clock:
            return None, f"the second stage {s.name} is on another clock net or edge"
        return (f"first stage of a synchronizer: D straight from it, output only to the D of {s.name} "
                f"on the same clock"), None

    def run(self):
        self.classify()
        self.crossings = []      # dicts
        self.domain_reads = []   # (f, g, pins)
        for f in self.elements:
            per_pin = {}
            for pin, bit in f.data_pins:
                per_pin.setdefault(pin, set()).update(self.signature(bit))
            foreign = set()
            for pin, sig in per_pin.items():
                for cls in sig:
                    if cls[0] == "P" or (cls[0] == "A" and not cls[1] <= f.effective) or \
                            (cls[0] == "N" and self.domains[cls[1]] not in f.effective):
                        foreign.add(cls)
            if not foreign:
                continue
            found = {}
            for pin, bit in f.data_pins:
                if not (per_pin[pin] & foreign):
                    continue
                for leaf_bit, cls in self.leaves(bit, frozenset(foreign)):
                    found.setdefault((leaf_bit, cls), set()).add(pin)
            for (leaf_bit, cls), pins in sorted(found.items(), key=lambda x: self.leaf_name(x[0][0])):
                if cls[0] == "N":
                    self.domain_reads.append((f, self.elem_of_bit[leaf_bit], sorted(pins)))
                    continue
                if cls[0] == "P":
                    resets = [cls[1]]
                    source = f"reset pin {cls[1]}"
                else:
                    resets = sorted(cls[1] - f.effective)
                    source = self.elem_of_bit[leaf_bit].name
                accepted, why_not = self.first_stage(f, leaf_bit)
                self.crossings.append({"reader": f, "leaf": leaf_bit, "source": source, "resets": resets,
                                       "pins": sorted(pins), "accepted": accepted, "why_not": why_not,
                                       "pin_read": cls[0] == "P"})

    def leaf_name(self, bit):
        g = self.elem_of_bit.get(bit)
        return g.name if g else self.net.name_of_bit(bit)


def describe_sources(e, domains):
    if e.own:
        return "resets " + ",".join(sorted(e.own))
    return f"no asynchronous reset, domain of {e.clock}: {domains[e.clock]}"


def run_yosys(args, design, out_dir):
    files = design.get("files") or []
    if not files:
        raise CheckError(f"{args.design} lists no files")
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"RTL file {path} is missing")
    models = sorted(glob.glob(os.path.join(args.models, "*.v")))
    if not models:
        raise CheckError(f"no kit cell models in {args.models}")
    known = {os.path.splitext(os.path.basename(m))[0] for m in models}
    missing = sorted(set(KIT_CELLS) - known)
    if missing:
        raise CheckError(f"no model in {args.models} for the kit cells {missing}")
    yosys = shutil.which(args.yosys)
    if not yosys:
        raise CheckError(f"yosys not found ({args.yosys})")
    top = design["top"]
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{k}={v}" for k, v in defines.items()]
    slang = ["read_slang", "--ignore-assertions", "--top", top, "-j", str(args.jobs)]
    slang += [f"-I {i}" for i in design.get("inc") or []] + [f"-D {d}" for d in defines] + files
    json_path = os.path.join(out_dir, "netlist.json")
    lines = ["# written by scripts/reset_crossings.py: flat elaboration in functional mode",
             "read_verilog -lib " + " ".join(models),
             " ".join(slang),
             f"hierarchy -top {top}",
             f"cd {top}"]
    for port, value in FUNCTIONAL_TIES:
        lines += [f"select -assert-count 1 i:{port}",
                  f"delete -port w:{port}",
                  f"connect -set {port} 1'b{value}"]
    # Constant propagation: opt_clean turns the pass-through cells of the
    # frontend into plain connections, so that opt_expr sees the tied inputs.
    # The storage cells are kept, so that opt_clean removes no unread flop.
    # Nothing here merges equal cells.
    lines += ["cd",
              "memory_collect",
              "memory_map",
              "setattr -set keep 1 " + " ".join(f"t:{t}" for t in sorted(STORAGE_TYPES)),
              "opt_clean", "opt_expr", "opt_clean", "opt_expr", "opt_clean",
              "stat",
              f"write_json {json_path}"]
    script = os.path.join(out_dir, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log = os.path.join(out_dir, "yosys.log")
    if os.path.exists(json_path):
        os.remove(json_path)
    try:
        result = subprocess.run([yosys, "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.PIPE, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys did not finish within {args.timeout} s, see {log}") from None
    if result.returncode != 0:
        text = result.stderr
        if os.path.exists(log):
            with open(log) as handle:
                text = handle.read() + text
        for port, _ in FUNCTIONAL_TIES:
            if f"instead of the asserted 1: i:{port}" in text:
                raise CheckError(f"{top} has no input {port}, which functional mode ties to 0")
        errors = []
        for line in text.splitlines():
            if re.search(r"error", line, re.IGNORECASE) and line.strip() not in errors:
                errors.append(line.strip())
        raise CheckError(f"yosys stopped with exit status {result.returncode}, see {log}\n  " +
                         "\n  ".join(errors[-10:]))
    if not os.path.exists(json_path):
        raise CheckError(f"yosys wrote no netlist, see {log}")
    warnings = 0
    with open(log) as handle:
        for line in handle:
            if re.match(r"^\s*(Warning:|.*: warning:)", line):
                warnings += 1
    return json_path, script, log, warnings


def main():
    parser = argparse.ArgumentParser(
        usage="reset_crossings.py DESIGN_JSON --out DIR --domain CLOCK=RESET [--domain ...] "
              "[--yosys PATH] [--jobs N] [--timeout S]",
        description="Structural reset-domain crossing check of the RTL.")
    parser.add_argument("design", help="design.json with the file list and top")
    parser.add_argument("--out", required=True, help="folder for the netlist, logs and report")
    parser.add_argument("--domain", action="append", default=[], metavar="CLOCK=RESET",
                        help="reset domain of the elements of a clock port that have no reset of their own")
    parser.add_argument("--models", default="tb/models", help="folder with the kit cell models")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--jobs", type=int, default=1, help="parser threads for read_slang")
    parser.add_argument("--timeout", type=int, default=240, help="seconds for the yosys run")

    def error(message):
        parser.print_usage(sys.stderr)
        print(f"reset crossings: error: {message}", file=sys.stderr)
        print("RESET CROSSINGS FAIL")
        sys.exit(2)

    parser.error = error
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "report.txt")
    started = time.time()
    try:
        status = check(args, report_path, started)
    except CheckError as exc:
        message = str(exc)
        with open(report_path, "w") as handle:
            handle.write(f"Reset domain crossing check of {args.design}\n\n{RULE}\n\n"
                         f"The check could not run: {message}\n\nRESET CROSSINGS FAIL\n")
        print(f"reset crossings: error: {message}")
        print(f"report: {report_path}")
        print("RESET CROSSINGS FAIL")
        return 2
    return status


def check(args, report_path, started):
    if not os.path.isfile(args.design):
        raise CheckError(f"design file {args.design} is missing")
    try:
        with open(args.design) as handle:
            design = json.load(handle)
    except json.JSONDecodeError as exc:
        raise CheckError(f"cannot parse {args.design}: {exc}") from None
    for key in ("top", "files", "clocks", "reset"):
        if key not in design:
            raise CheckError(f"{args.design} has no {key!r} entry")
    clock_ports = [c["port"] for c in design["clocks"]]
    reset_ports = [design["reset"]["port"]] + [r["port"] for r in design.get("more_resets") or []]
    domains = {}
    for item in args.domain:
        if "=" not in item:
            raise CheckError(f"--domain {item}: expected CLOCK=RESET")
        clock, reset = item.split("=", 1)
        if clock not in clock_ports:
            raise CheckError(f"--domain {item}: {clock} is not a clock of {args.design} ({', '.join(clock_ports)})")
        if reset not in reset_ports:
            raise CheckError(f"--domain {item}: {reset} is not a reset of {args.design} ({', '.join(reset_ports)})")
        domains[clock] = reset
    for clock in clock_ports:
        if clock not in domains:
            raise CheckError(f"clock {clock} of {args.design} has no --domain {clock}=RESET")

    t0 = time.time()
    json_path, script, log, warnings = run_yosys(args, design, args.out)
    t_yosys = time.time() - t0
    t0 = time.time()
    with open(json_path) as handle:
        data = json.load(handle)
    net = Netlist(data, design["top"], set(clock_ports), set(reset_ports))
    del data
    analysis = Analysis(net, domains)
    analysis.run()
    t_analysis = time.time() - t0

    elements = analysis.elements
    crossings = analysis.crossings
    violations = [c for c in crossings if not c["accepted"]]
    accepted = [c for c in crossings if c["accepted"]]
    synchronizers = sorted({c["reader"].name for c in accepted})
    kinds = {}
    for e in elements:
        kinds[e.kind] = kinds.get(e.kind, 0) + 1
    own_count = {}
    domain_count = {}
    for e in elements:
        if e.own:
            key = ",".join(sorted(e.own))
            own_count[key] = own_count.get(key, 0) + 1
        else:
            key = f"{e.clock}: {domains[e.clock]}"
            domain_count[key] = domain_count.get(key, 0) + 1
    macros = set(design.get("macros") or [])
    sram_types = {e.ctype for e in elements if e.kind == "sram"}
    if macros and not sram_types <= macros:
        raise CheckError(f"SRAM types {sorted(sram_types - macros)} are not among the macros of {args.design}")

    kind_text = ", ".join(f"{kinds.get(k, 0)} {label}" for k, label in
                          (("flop", "flop bits"), ("latch", "latch bits"), ("sram", "SRAM macros"),
                           ("clock gate", "clock gates")))
    summary = [
        f"reset crossings: {args.design}, top {design['top']}, functional mode "
        f"({', '.join(f'{p}={v}' for p, v in FUNCTIONAL_TIES)})",
        f"storage elements: {len(elements)} ({kind_text})",
        "  with an asynchronous reset: " + (", ".join(f"{n} from {k}" for k, n in sorted(own_count.items()))
                                            or "none"),
        "  without, in their clock's domain: " + (", ".join(f"{n} on {k}" for k, n in sorted(domain_count.items()))
                                                  or "none"),
        f"reset crossings: {len(crossings)}, accepted at synchronizer first stages: {len(accepted)}, "
        f"violations: {len(violations)}",
        f"synchronizers: {len(synchronizers)}",
        f"reads of other-domain elements without a reset of their own (not reset crossings): "
        f"{len(analysis.domain_reads)}, by {len({f.eid for f, _, _ in analysis.domain_reads})} elements",
        f"times: yosys {t_yosys:.1f} s, analysis {t_analysis:.1f} s",
    ]
    for c in violations:
        f = c["reader"]
        summary.append(f"violation: {f.name} ({f.kind}, {f.clock}, {'+'.join(sorted(f.effective))}) reads "
                       f"{c['source']} (reset {','.join(c['resets'])}) through {'/'.join(c['pins'])}")

    lines = [f"Reset domain crossing check of {args.design}", "", RULE, "",
             f"Top {design['top']}, {len(design['files'])} RTL files, elaborated by {script} "
             f"(log {log}, {warnings} warnings).",
             f"Tied in functional mode: {', '.join(f'{p}={v}' for p, v in FUNCTIONAL_TIES)}.",
             f"Clock ports: {', '.join(clock_ports)}. Reset pins: {', '.join(reset_ports)}.",
             "Domain reset of each clock, for elements without an asynchronous reset of their own: " +
             ", ".join(f"{c} -> {r}" for c, r in sorted(domains.items())) + ".",
             "Kit cells read as black boxes: " + ", ".join(sorted(KIT_CELLS)) + ".",
             "", "Summary", "-------"] + summary + [""]

    lines += ["Violations", "----------"]
    if not violations:
        lines.append("none")
    for c in violations:
        f = c["reader"]
        lines.append(f"{f.name} ({f.kind} {f.ctype}, clock {f.clock}, {describe_sources(f, domains)}) reads "
                     f"{c['source']} through {'/'.join(c['pins'])}: reset {','.join(c['resets'])} is not the "
                     f"reader's; not a synchronizer first stage, since {c['why_not']}")
    lines += ["", "Crossings accepted", "------------------"]
    if not accepted:
        lines.append("none")
    for c in accepted:
        f = c["reader"]
        lines.append(f"{f.name} ({f.kind}, clock {f.clock}, {describe_sources(f, domains)}) reads "
                     f"{c['source']} (reset {','.join(c['resets'])}) through {'/'.join(c['pins'])}: {c['accepted']}")
    lines += ["", "Reads of other-domain elements without a reset of their own (not reset crossings)",
              "----------------------------------------------------------------------------------"]
    if not analysis.domain_reads:
        lines.append("none")
    for f, g, pins in analysis.domain_reads:
        lines.append(f"{f.name} ({f.clock}, {'+'.join(sorted(f.effective))}) reads {g.name} ({g.kind}, "
                     f"{g.clock}, no asynchronous reset) through {'/'.join(pins)}")
    lines += ["", "Asynchronous reset nets", "-----------------------"]
    for bit, entry in sorted(analysis.reset_nets.items(), key=lambda x: net.name_of_bit(x[0])):
        if entry["through"]:
            via = f", through the flops {', '.join(entry['through'])}"
        elif bit in net.input_bit:
            via = ", the pin itself"
        else:
            via = ", from the pins through logic"
        other = f", also reached by {', '.join(sorted(entry['others']))}" if entry["others"] else ""
        lines.append(f"{net.name_of_bit(bit)}: source {','.join(sorted(entry['sources']))}{via}{other}; "
                     f"{entry['count']} element inputs")
    lines += ["", "Storage elements", "----------------",
              "name | kind | cell type | clock (through clock gates) | reset sources"]
    for e in sorted(elements, key=lambda e: e.name):
        clock = e.clock + (" inverted" if e.inverted else "")
        if e.clock_path:
            clock += " through " + ", ".join(e.clock_path)
        note = f" ({e.async_note})" if e.async_note else ""
        lines.append(f"{e.name} | {e.kind} | {e.ctype} | {clock} | {describe_sources(e, domains)}{note}")
    verdict = "RESET CROSSINGS PASS" if not violations else "RESET CROSSINGS FAIL"
    lines += ["", verdict, ""]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines))
    for line in summary:
        print(line)
    print(f"report: {report_path}")
    print(verdict)
    return 0 if not violations else 1


if __name__ == "__main__":
    sys.exit(main())
