# Core clock tree picture

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("tree_file", help="outline written by scripts/tree_picture.tcl")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--star", action="store_true", help="draw straight lines from each driver to its loads")
parser.add_argument("--sink-nets", choices=["thin", "none"], default="thin",
                    help="how to draw the nets from the leaves to the sinks")
args = parser.parse_args()

# read the outline
boxes = {"die": [], "core": [], "macro": []}
cells = {}
nets = {}
print(f"reading {args.tree_file}")
with open(args.tree_file) as file:
    for number, line in enumerate(file, 1):
        kind, *fields = line.split() or [""]
        level = fields.pop(0) if kind in ("cell", "net") and fields else ""
        try:
            values = [float(value) for value in fields]
        except ValueError:
            sys.exit(f"{args.tree_file}:{number}: a coordinate is not a number")
        if kind in boxes and len(values) == 4:
            boxes[kind].append(db.DBox(*values))
        elif kind == "cell" and len(values) == 4:
            cells.setdefault(level, []).append(db.DBox(*values))
        elif kind == "net" and len(values) >= 2 and len(values) % 2 == 0:
            points = [db.DPoint(values[index], values[index + 1]) for index in range(0, len(values), 2)]
            nets.setdefault(level, []).append(points)
        else:
            sys.exit(f"{args.tree_file}:{number}: unexpected line: {line.strip()}")
if len(boxes["die"]) != 1 or len(boxes["core"]) != 1 or not nets:
    sys.exit(f"{args.tree_file} lacks the die, the core or the tree")
die = boxes["die"][0]

# order the levels from the port down
fixed = ["port", "entry", "tap", "trim", "gate", "leaf", "past_leaf"]
trunk = sorted((level for level in nets if re.fullmatch(r"H\d+", level)), key=lambda level: int(level[1:]))
levels = fixed[:2] + trunk + fixed[2:]
levels = [level for level in levels if level in nets or level in cells]
levels += sorted(level for level in set(nets) | set(cells) if level not in levels)
print("levels: " + ", ".join(f"{level} {len(cells.get(level, []))}" for level in levels))

# pick each level's colour, line width and marker size in pixels, the
# port, entry and H-tree taking the widest
palette = [0x000000, 0xd62728, 0xff7f0e, 0x8c564b, 0x9467bd, 0x1f77b4, 0xe377c2, 0x2ca02c, 0x17becf,
           0xbcbd22, 0x7f7f7f]
colours = {level: palette[index % len(palette)] for index, level in enumerate(levels)}
line_widths = {"tap": 2, "trim": 1, "gate": 1, "leaf": 1, "past_leaf": 2}
markers = {"tap": 6, "trim": 4, "gate": 4, "leaf": 3, "past_leaf": 4}


# pale the nets to the sinks, which in full colour would hide the tree
def paler(colour):
    return sum(((colour >> shift & 0xff) * 2 + 0xff * 3) // 5 << shift for shift in (16, 8, 0))


net_colours = {level: paler(colour) if level == "leaf" else colour for level, colour in colours.items()}

# fit the die and a legend strip below it to the width
margin = 8
legend_height = 32
scale = die.width() / (args.width - 2 * margin)
height = int(round(die.height() / scale)) + 2 * margin + legend_height
frame = db.DBox(die.left - margin * scale, die.top + margin * scale - height * scale,
                die.right + margin * scale, die.top + margin * scale)

# build a layout with layers for the outlines, the legend and each level
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
outline = layout.layer(1, 0)
text = layout.layer(2, 0)
for box in boxes["die"] + boxes["core"] + boxes["macro"]:
    top.shapes(outline).insert(box)
layers = {level: layout.layer(10 + index, 0) for index, level in enumerate(levels)}
marker_layers = {level: layout.layer(10 + index, 1) for index, level in enumerate(levels)}

# draw the nets, then a marker on every cell
for level in levels:
    if level == "leaf" and args.sink_nets == "none":
        continue
    width = line_widths.get(level, 3) * scale
    for driver, *loads in nets.get(level, []):
        for load in loads:
            if args.star:
                points = [driver, load]
            else:
                points = [driver, db.DPoint(load.x, driver.y), load]
            top.shapes(layers[level]).insert(db.DPath(points, width))
    size = markers.get(level, 7) * scale / 2
    for box in cells.get(level, []):
        top.shapes(marker_layers[level]).insert(db.DBox(box.center().x - size, box.center().y - size,
                                                 box.center().x + size, box.center().y + size))

# draw the legend along the bottom, one swatch and name for each level
font = db.TextGenerator.default_generator()
glyph = 12 * scale / font.dheight()
x = die.left
y = frame.bottom + legend_height * scale / 2
for level in levels:
    top.shapes(marker_layers[level]).insert(db.DBox(x, y - 6 * scale, x + 12 * scale, y + 6 * scale))
    label = font.text(level.replace("_", " "), layout.dbu, glyph)
    label.move(int((x + 18 * scale) / layout.dbu), int((y - 6 * scale) / layout.dbu))
    top.shapes(text).insert(label)
    x = label.bbox().right * layout.dbu + 24 * scale

# show the outlines at the bottom, then the nets, then the cells, the trunk on top
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.active_cellview().cell = top
view.max_hier()
view.clear_layers()
styles = [(outline, 0x606060, 1)]
styles += [(layers[level], net_colours[level], 0) for level in reversed(levels)]
styles += [(marker_layers[level], colours[level], 0) for level in reversed(levels)]
styles += [(text, 0x000000, 0)]
for layer, colour, pattern in styles:
    properties = lay.LayerProperties()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(frame)

# save a small picture
view.save_image_with_options(args.png_file, args.width, height, 0, 2, 0, frame, False)
print(f"wrote {args.png_file}, {args.width} x {height} pixels")
