# Layout picture from a DEF

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--routing", action="store_true", help="draw the signal wires too")
args = parser.parse_args()

# read the DEF with the technology, cell and macro abstracts
print(f"reading {args.def_file}")
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.produce_blockages = False
lefdef.produce_via_geometry = False
lefdef.produce_routing = args.routing
lefdef.produce_special_routing = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
if top is None:
    sys.exit("no top cell in the DEF")
box = top.dbbox()
print(f"top {top.name}, {box.width():.1f} x {box.height():.1f} um")

# draw cell and macro outlines, hide everything else
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.active_cellview().cell = top
colours = {"OUTLINE": 0x3060c0}

# with the wires drawn, the cell outlines would cover the band, so only
# the wires are shown, from met2 up (met1 is mostly the cells' own pins)
if args.routing:
    colours.update({"met2": 0xc04040, "met3": 0xc0a020, "met4": 0x8040c0})
node = view.begin_layers()
while not node.at_end():
    layer = node.current()
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    name = info.name if info is not None else ""
    purpose = name.split(".")[0] if name else ""
    shown = purpose in colours or name.startswith("OUTLINE")
    if args.routing and name.startswith("OUTLINE"):
        shown = False
    layer.visible = shown
    if shown:
        colour = colours.get(purpose, colours["OUTLINE"])
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 1
    node.next()
view.zoom_box(box)

# save a small picture
height = int(args.width * box.height() / box.width())
view.save_image(args.png_file, args.width, height)
print(f"wrote {args.png_file}, {args.width} x {height} pixels")
