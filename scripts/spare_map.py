"""Spare-cell map of a routed wse_top DEF: every group with its cells, place and clocks, and what a revision used."""
import argparse
import collections
import csv
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--out", required=True, help="folder for spare_map.csv, spare_map.rst and spare_map.png")
parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs, for the outlines in the picture")
args = parser.parse_args()

component_line = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
net_start = re.compile(r"^\s*- (\S+)")
connection = re.compile(r"\( (\S+) (\S+) \)")

# Components and nets
components = {}
nets = {}
pins_of = collections.defaultdict(dict)
units = 1000
die = None
section = None
current = None
with open(args.def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = [n / units for n in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
            section = line.split()[0].lower()
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = component_line.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
        elif section == "nets":
            match = net_start.match(line)
            if match:
                current = match.group(1).replace("\\", "")
                nets[current] = []
                collecting = True
            if current is not None and collecting:
                for inst, pin in connection.findall(line.split("+")[0]):
                    inst = inst.replace("\\", "")
                    nets[current].append((inst, pin))
                    pins_of[inst][pin] = current
                if "+" in line or line.rstrip().endswith(";"):
                    collecting = False
if die is None:
    raise SystemExit(f"no DIEAREA in {args.def_file}")

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI"}


def driver(net):
    for inst, pin in nets.get(net, []):
        if inst == "PIN":
            return ("PIN", pin)
        if pin in OUTPUTS:
            return (inst, pin)
    return None


# Clock of a flop: up the tree through buffers, inverters and clock gates to a port
def clock_of(inst):
    net = pins_of[inst].get("CLK")
    gates = []
    for _ in range(60):
        if net is None:
            return "none"
        source = driver(net)
        if source is None:
            return "undriven"
        cell, pin = source
        if cell == "PIN":
            return pin + (f" gated by {gates[0]}" if gates else "")
        master = components.get(cell, ("",))[0]
        if "dlclkp" in master:
            gates.append(cell)
            net = pins_of[cell].get("CLK")
        else:
            net = pins_of[cell].get("A")
    return "untraced"


# Groups and their use: a spare is used once an input leaves its group's tie
# net or its output drives something, and a tie cell once it drives logic
group_name = re.compile(r"^spare_(\d+)_(.+)$")
groups = collections.defaultdict(list)
for name, (master, x, y) in components.items():
    match = group_name.match(name)
    if match:
        groups[int(match.group(1))].append(name)


def used(name, group):
    master = components[name][0]
    tie = f"spare_{group}_tie_lo"
    if name.endswith("_tie"):
        return any(not inst.startswith(f"spare_{group}_") for inst, _ in nets.get(tie, []))
    for pin, net in pins_of[name].items():
        if pin in ("CLK", "SCD", "SCE") or pin.startswith("V"):
            continue
        if pin in OUTPUTS:
            if "sdf" not in master and len(nets.get(net, [])) > 1:
                return True
        elif net != tie:
            return True
    return False


rows = []
used_cells = []
for group in sorted(groups):
    members = sorted(groups[group])
    xs = [components[m][1] for m in members]
    ys = [components[m][2] for m in members]
    kinds = collections.Counter(components[m][0].replace("sky130_fd_sc_hd__", "") for m in members)
    clocks = [clock_of(m) for m in members if "sdf" in components[m][0]]
    taken = [m for m in members if used(m, group)]
    for name in taken:
        used_cells.append((group, name, components[name][0], components[name][1], components[name][2]))
    rows.append({
        "group": group,
        "x_um": round(sum(xs) / len(xs), 1),
        "y_um": round(sum(ys) / len(ys), 1),
        "cells": ", ".join(f"{kind} x{count}" for kind, count in sorted(kinds.items())),
        "flop_clocks": "; ".join(clocks),
        "used": ", ".join(name.split("_", 2)[2] for name in taken),
    })

os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "spare_map.csv"), "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)

plain = sum(1 for row in rows for clock in row["flop_clocks"].split("; ") if clock in ("clk", "pclk"))
flops = sum(len(row["flop_clocks"].split("; ")) for row in rows if row["flop_clocks"])
with open(os.path.join(args.out, "spare_map.rst"), "w") as stream:
    title = f"Spare cells of {os.path.basename(args.def_file)}"
    stream.write(f"{title}\n{'=' * len(title)}\n\n")
    stream.write(f"{len(rows)} groups, {sum(len(g) for g in groups.values())} cells, {flops} scan flops of which "
                 f"{plain} sit on a free-running clock leaf. {len(used_cells)} cells are used.\n\n"
                 "In spare_map.png the SRAMs are grey, groups with used cells red and labelled by number, groups "
                 "with a flop on a free-running leaf green, and groups whose flops are all behind a clock gate "
                 "blue.\n\n")
    stream.write("Used cells\n----------\n\n.. list-table::\n   :header-rows: 1\n\n")
    stream.write("   * - Group\n     - Cell\n     - Master\n     - Place (um)\n")
    for group, name, master, x, y in used_cells:
        stream.write(f"   * - {group}\n     - ``{name}``\n     - {master.replace('sky130_fd_sc_hd__', '')}\n"
                     f"     - {x:.2f}, {y:.2f}\n")
    stream.write("\nGroups\n------\n\n.. list-table::\n   :header-rows: 1\n\n")
    stream.write("   * - Group\n     - Centre (um)\n     - Flop clocks\n     - Used\n")
    for row in rows:
        stream.write(f"   * - {row['group']}\n     - {row['x_um']}, {row['y_um']}\n"
                     f"     - {row['flop_clocks'] or '-'}\n     - {row['used'] or '-'}\n")

# Picture: die, macros, groups by their flops' clocks, used groups labelled
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spare_map")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "gated", "plain", "used", "label"])}
x0, y0, x1, y1 = die
for edge in (db.DBox(x0, y0, x1, y0 + 2), db.DBox(x0, y1 - 2, x1, y1), db.DBox(x0, y0, x0 + 2, y1), db.DBox(x1 - 2, y0, x1, y1)):
    top.shapes(layers["die"]).insert(edge)
sizes = {}
for lef in args.lef:
    text = open(lef).read()
    for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[macro] = (float(width), float(height))
for name, (master, x, y) in components.items():
    if master in sizes:
        width, height = sizes[master]
        top.shapes(layers["macro"]).insert(db.DBox(x, y, x + width, y + height))
labelled = 0
for row in rows:
    x, y = row["x_um"], row["y_um"]
    kind = "used" if row["used"] else ("plain" if any(c in ("clk", "pclk") for c in row["flop_clocks"].split("; "))
                                       else "gated")
    top.shapes(layers[kind]).insert(db.DBox(x - 12, y - 12, x + 12, y + 12))
    if row["used"]:
        labelled += 1
        top.shapes(layers["label"]).insert(db.DText(str(row["group"]), x - 10, y + (20 if labelled % 2 else -50)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "3")
view.set_config("default-text-size", "30")
view.show_layout(layout, False)
colours = {"die": 0x000000, "macro": 0x9a9a9a, "gated": 0x3060d0, "plain": 0x20a040, "used": 0xe02020,
           "label": 0x000000}
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20))
view.save_image(os.path.join(args.out, "spare_map.png"), 2000, 660)
print(f"spare map: {len(rows)} groups, {len(used_cells)} cells used, written to {args.out}")
