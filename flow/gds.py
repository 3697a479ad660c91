# GDS of wse_top: the routed DEF with the kit's cell layouts and the SRAMs merged in
# Run as: klayout -b -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS
import glob
import os
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
pdk_root = os.environ["PDK_ROOT"]
platform = os.path.join(flow_home, "platforms", "sky130hd")
sram_masters = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# Layer map and DEF options from the platform's technology. Its LEF paths count
# from the DEF's folder, so every LEF is given here with its full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in
                    [os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
                     os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef")]
                    + [os.path.join("build", "macros", master + ".lef") for master in sram_masters]]
lefdef.read_lef_with_def = False

# Placement blockages and regions are layout aids, not mask data
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts: each abstract from the LEF is replaced by the kit's own cell
sources = [os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")]
sources += [os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros", "gds", master + ".gds")
            for master in sram_masters]
used = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
replaced = set()
for source in sources:
    library = pya.Layout()
    library.read(source)
    for name in sorted(used - replaced):
        if not library.has_cell(name):
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(library.cell(name))
        replaced.add(name)

# Via cells come from the DEF itself; every other cell needs a layout
missing = sorted(name for name in used - replaced if not name.startswith("VIA_") and layout.cell(name).is_empty())
missing = [name for name in missing if any(inst.cell_index == layout.cell(name).cell_index()
                                           for inst in top.each_inst())]
if missing:
    print("GDS: no layout for " + ", ".join(missing[:10]))
    sys.exit(1)

# Pin shapes of the top level are drawn on the pin datatype only, so they are
# copied to the drawing datatype, where the wires that end on them lie
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    drawing = layout.layer(info.layer, 20)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)

layout.write(gds_file)
print("GDS: %s, %d cells from the kit and the SRAMs, %d pin shapes copied to datatype 20"
      % (gds_file, len(replaced), copied))
