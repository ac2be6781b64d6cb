import re
import sys

import klayout.db as db
import klayout.lay as lay

outline_file, congestion_file, image_file = sys.argv[1:4]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = {
    "die": (1, 0xffffff, 0x000000),
    "macro": (2, 0x70c070, 0x305030),
    "region": (3, 0x6080ff, 0x101838),
    "overflow_1": (11, 0xffff40, 0xffff40),
    "overflow_2": (12, 0xffa020, 0xffa020),
    "overflow_4": (13, 0xff2020, 0xff2020),
}
indices = {name: layout.layer(number, 0) for name, (number, _, _) in layers.items()}

# OUTLINE
# One line a shape: kind, an optional name, then llx lly urx ury in microns.
# The core and the supply straps are not drawn here.
with open(outline_file) as handle:
    for line in handle:
        kind, *box = line.split()
        if kind in ("core", "strap"):
            continue
        top.shapes(indices[kind]).insert(db.DBox(*map(float, box[-4:])))

# OVERFLOW
# Each entry of the report is one gcell and direction; overflow is summed
# over the directions of a gcell.
overflow = {}
pattern = re.compile(r"overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
with open(congestion_file) as handle:
    text = handle.read()
for entry in text.split("violation type:")[1:]:
    found = pattern.search(entry)
    if not found:
        sys.exit(f"congestion_map: unread entry: {entry.strip()[:80]}")
    box = tuple(float(value) for value in found.groups()[1:])
    overflow[box] = overflow.get(box, 0) + int(found.group(1))
for box, amount in overflow.items():
    level = "overflow_4" if amount >= 4 else "overflow_2" if amount >= 2 else "overflow_1"
    top.shapes(indices[level]).insert(db.DBox(*box))

view = lay.LayoutView()
view.show_layout(layout, False)
for name, (number, frame, fill) in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1600, 1000)
print(f"congestion map: {len(overflow)} gcells with overflow, {sum(overflow.values())} in total")
