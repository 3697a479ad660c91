# XOR of the base layers of two GDS files of wse_top, which must be empty
# Run as: klayout -b -r scripts/xor_base_layers.py -rd reference=GDS -rd revised=GDS [-rd report=FILE] [-rd threads=N]
import os
import re
import sys

import pya

# Base layers: every layer up to li1 and licon1, by name in the PDK's own
# layer properties for KLayout, which give each purpose its GDS layer and
# datatype. mcon shares li1's layer number (67/44), so layers are picked
# by name and purpose, never by number alone.
BASE_NAMES = ["dnwell", "nwell", "pwell", "pwelliso", "diff", "tap", "nsdm", "psdm", "lvtn", "hvtp",
              "hvtr", "hvi", "vhvi", "ldntm", "tunm", "poly", "npc", "licon1", "li1"]
layer_file = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.tech", "klayout", "tech", "sky130A.lyp")

reference = globals().get("reference")
revised = globals().get("revised")
report = globals().get("report")
threads = int(globals().get("threads") or 3)
if not reference or not revised:
    print("FAIL xor: give -rd reference=GDS -rd revised=GDS")
    sys.exit(2)

known = {}
with open(layer_file) as stream:
    for name, purpose, layer, datatype in re.findall(r"<name>(\w+)\.(\w+) - (\d+)/(\d+)</name>", stream.read()):
        known[(int(layer), int(datatype))] = f"{name}.{purpose}"
base = {key: name for key, name in known.items() if name.split(".")[0] in BASE_NAMES}
if not base:
    print(f"FAIL xor: no base layers found in {layer_file}")
    sys.exit(2)


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


layouts = [load(reference), load(revised)]
tops = [layout.top_cell() for layout in layouts]
if tops[0].name != tops[1].name:
    print(f"FAIL xor: top cells differ ({tops[0].name}, {tops[1].name})")
    sys.exit(1)

# A datatype on a base layer number that the properties do not name cannot
# be judged; other unnamed layers (the DEF reader's outline) are listed only
base_numbers = {layer for layer, _ in base}
present = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        present.add((info.layer, info.datatype))
unknown = sorted(key for key in present if key not in known and key[0] in base_numbers)
unjudged = sorted(key for key in present if key not in known and key[0] not in base_numbers)

lines = []
absent = []
failed = 0
for key in sorted(base):
    indexes = [layout.find_layer(*key) for layout in layouts]
    if all(index is None for index in indexes):
        absent.append(f"{base[key]} {key[0]}/{key[1]}")
        continue
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.tile_size(400.0, 400.0)
    processor.dbu = layouts[0].dbu
    for name, layout, top, index in zip(("a", "b"), layouts, tops, indexes):
        if index is None:
            index = layout.layer(*key)
        processor.input(name, layout, top.cell_index(), index)
    difference = pya.Region()
    processor.output("o", difference)
    processor.queue("_output(o, (a ^ b) & _tile.bbox)")
    processor.execute(f"XOR {base[key]}")
    difference.merge()
    area = difference.area() * layouts[0].dbu ** 2
    verdict = "empty" if difference.is_empty() else f"DIFFERS: {difference.count()} polygons, {area:.3f} um2"
    if not difference.is_empty():
        failed += 1
        box = difference.bbox()
        verdict += f", first near ({box.left * layouts[0].dbu:.2f}, {box.bottom * layouts[0].dbu:.2f})"
    lines.append(f"{base[key]:<20} {key[0]:>3}/{key[1]:<3} {verdict}")

if absent:
    lines.append("absent from both: " + ", ".join(absent))
if unjudged:
    lines.append("not base layers, not compared: " + ", ".join(f"{l}/{d}" for l, d in unjudged))
if unknown:
    lines.append("unnamed datatypes on base layers: " + ", ".join(f"{l}/{d}" for l, d in unknown))
for line in lines:
    print(line)
if report:
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")

if failed or unknown:
    print(f"FAIL xor: {failed} base layers differ, {len(unknown)} layers unknown")
    sys.exit(1)
print(f"PASS xor: {len(base)} base layers of {reference} and {revised} are equal")
