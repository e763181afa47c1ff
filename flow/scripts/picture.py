# ==============================================================================
# picture.py : layout picture from the boxes of picture_dump.tcl
# ==============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

COLORS = {
    "die":      0x000000,
    "row":      0xdddddd,
    "cell":     0x7777ff,
    "hold":     0x22bb22,
    "clock":    0xff8800,
    "tap":      0xaaaaaa,
    "macro":    0xff4444,
    "blockage": 0x444444,
    "partial":  0xffaa00,
    "pin_M4":   0x00aa00,
    "pin_M5":   0xaa00aa,
    "pin_M6":   0x008888,
}
HATCHED = ("row", "partial", "blockage")

boxes_path = os.environ["PICTURE_BOXES"]
png_path = os.environ["PICTURE_PNG"]
if not os.path.exists(boxes_path):
    sys.exit(f"picture: no box file {boxes_path}")

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("top")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLORS)}

# Boxes in database units of the flow (4000 per um)
for line in open(boxes_path):
    kind, *coords = line.split()
    if len(coords) != 4:
        sys.exit(f"picture: unreadable line: {line.strip()}")
    x1, y1, x2, y2 = map(int, coords)

    # Supply pins on M8 and M9 cover the whole block and are left out
    if kind not in layers:
        continue
    if kind == "die":
        outline = [db.Point(x1, y1), db.Point(x2, y1), db.Point(x2, y2), db.Point(x1, y2), db.Point(x1, y1)]
        top.shapes(layers[kind]).insert(db.Path(outline, 400))
    else:
        top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))

# Rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("top").cell_index(), 0)
for number, name in enumerate(COLORS):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.fill_color = COLORS[name]
    node.frame_color = COLORS[name]
    node.dither_pattern = 5 if name in HATCHED else 0
    node.width = 0
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.max_hier()
view.save_image(png_path, 1400, 900)
