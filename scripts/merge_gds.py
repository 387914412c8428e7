"""GDS of the routed block from its DEF and the kit's cell and memory layouts."""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--kit-dir", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

flow_home = os.environ["FLOW_HOME"]
pdk_root = os.environ["PDK_ROOT"]
platform = os.path.join(flow_home, "platforms", "sky130hd")
memories = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8",
            "sky130_sram_1kbyte_1rw1r_8x1024_8"]

# Layer map and reader settings from the platform's technology. LEF paths are
# given in full, because the reader counts relative ones from the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
                    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef")] \
    + [os.path.abspath(os.path.join(args.kit_dir, name + ".lef")) for name in memories]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.join(platform, "gds", "sky130_fd_sc_hd.gds")] \
    + [os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros", "gds", name + ".gds")
       for name in memories]
# Every cell and memory takes its own layout, never the LEF abstract
config.macro_resolution_mode = 2
# The options hand out a copy of their configuration, so it goes back in.
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Cells that still have no layout would come out empty
missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.cell_index() != top.cell_index()]
if missing:
    print(f"cells without a layout: {sorted(missing)[:20]}")
    sys.exit(1)

# The block's pins are drawn on the pin datatype (16) alone. A copy on the
# drawing datatype (20) lets the wires of the next level join them.
copied = 0
for layer_number in (67, 68, 69, 70, 71, 72):
    pins = layout.find_layer(layer_number, 16)
    if pins is None:
        continue
    drawing = layout.layer(layer_number, 20)
    shapes = top.shapes(pins)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1

layout.write(args.out)
print(f"{len(list(top.each_inst()))} instances, {copied} pin shapes copied to the drawing layers")
print(f"wrote {args.out}")
