import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

outline_file, marker_file, image_file, table_file = sys.argv[1:5]

# OUTLINE
# One line a shape: kind, an optional name, then llx lly urx ury in microns
shapes = collections.defaultdict(list)
with open(outline_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 6:
            kind, name, *box = fields
        else:
            kind, *box = fields
            name = kind
        shapes[kind].append((name, tuple(map(float, box))))

die = shapes["die"][0][1]
core = shapes["core"][0][1] if shapes["core"] else die


def inside(x, y, box, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


# ZONES
# A marker counts in the first zone that holds it, in this order. A macro's
# pin edge is the 10 um band along its edge that faces its channel.
def zone_of(x, y):
    if not inside(x, y, core):
        return "core margin"
    for name, box in shapes["strap"]:
        if inside(x, y, box, 1.0):
            return "power via column"
    for name, box in shapes["macro"]:
        if inside(x, y, box):
            return "over macro"
        if inside(x, y, box, 10.0):
            return "macro edge"
    for name, box in shapes["region"]:
        if inside(x, y, box):
            return f"fence {name}"
    return "centre and bands"


# MARKERS
pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
with open(marker_file) as handle:
    text = handle.read()
markers = []
for entry in text.split("violation type:")[1:]:
    found = pattern.search(entry)
    if not found:
        sys.exit(f"marker_map: unread entry: {entry.strip()[:80]}")
    kind = entry.split("\n")[0].strip()
    box = tuple(float(value) for value in found.groups()[:4])
    markers.append((kind, found.group(5), box))

by_zone = collections.Counter()
by_kind = collections.Counter()
zone_area = collections.Counter()
for kind, layer, box in markers:
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    by_zone[zone_of(x, y)] += 1
    by_kind[(kind, layer)] += 1

with open(table_file, "w") as table:
    table.write(f"{len(markers)} markers\n\nzone                      markers\n")
    for zone, count in by_zone.most_common():
        table.write(f"{zone:24s} {count:8d}\n")
    table.write("\ntype and layer            markers\n")
    for (kind, layer), count in by_kind.most_common():
        table.write(f"{kind + ' ' + layer:24s} {count:8d}\n")

# PICTURE
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("markers")
layers = {
    "die": (1, 0xffffff, 0x000000),
    "macro": (2, 0x70c070, 0x305030),
    "region": (3, 0x6080ff, 0x101838),
    "strap": (4, 0x606060, 0x303030),
    "Metal2": (12, 0xff2020, 0xff2020),
    "Metal3": (13, 0xffa020, 0xffa020),
    "Metal4": (14, 0xffff40, 0xffff40),
    "Metal5": (15, 0x40ffff, 0x40ffff),
    "other": (16, 0xff40ff, 0xff40ff),
}
indices = {name: layout.layer(number, 0) for name, (number, _, _) in layers.items()}
for kind in ("die", "macro", "region", "strap"):
    for name, box in shapes[kind]:
        top.shapes(indices[kind]).insert(db.DBox(*box))

# Every marker is drawn as a 3 um square at its centre, so that single ones
# show at full size and the few large ones hide nothing.
for kind, layer, box in markers:
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    half = 1.5
    target = indices[layer] if layer in indices else indices["other"]
    top.shapes(target).insert(db.DBox(x - half, y - half, x + half, y + half))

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
print(f"marker map: {len(markers)} markers, " + ", ".join(f"{zone} {count}" for zone, count in by_zone.most_common()))
