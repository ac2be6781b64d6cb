import re
import sys

lef_path, def_path = sys.argv[1:3]

SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def side_of(name):
    if name.startswith("s_axis_pix_"):
        return "west"
    if name.startswith("m_axis_blob_"):
        return "east"
    return "north"


# DIE AND PINS FROM THE DEF
with open(def_path) as source:
    header = []
    for line in source:
        header.append(line)
        if line.startswith("END PINS"):
            break
header = "".join(header)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header).groups()]
def_pins = set(re.findall(r"^\s*- (\S+) \+ NET", header, re.M))

# MACRO FROM THE LEF
text = open(lef_path).read()
size = [float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()]
pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
    use = re.search(r"USE (\w+) ;", body).group(1)
    shapes = []
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT .*\n)+)", body):
        for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects):
            shapes.append((layer, [float(value) for value in rect]))
    pins[name] = (use, shapes)
obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
blocked = {}
for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT .*\n)+)", obstruction.group(1) if obstruction else ""):
    blocked[layer] = [[float(value) for value in rect] for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects)]

errors = []

# SIZE
width, height = die[2] - die[0], die[3] - die[1]
if abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
    errors.append(f"size {size[0]} x {size[1]} differs from the die {width} x {height}")

# SIGNAL PINS
signals = {name: shapes for name, (use, shapes) in pins.items() if use in ("SIGNAL", "CLOCK")}
for name in sorted(def_pins - set(pins)):
    errors.append(f"pin {name} of the layout is missing")
for name, shapes in sorted(signals.items()):
    side = side_of(name)
    for layer, (x0, y0, x1, y1) in shapes:
        edge = {"west": x0 == 0, "east": abs(x1 - size[0]) < 1e-3, "north": abs(y1 - size[1]) < 1e-3}[side]
        if layer not in SIGNAL_LAYERS or not edge:
            errors.append(f"pin {name} on {layer} at ({x0} {y0}) is not on the {side} edge on Metal2 to Metal5")
    if not shapes:
        errors.append(f"pin {name} has no shape")

# SUPPLY PINS
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if name not in pins or pins[name][0] != use:
        errors.append(f"supply pin {name} with USE {use} is missing")
        continue
    layers = {layer for layer, _ in pins[name][1]}
    straps = sum(1 for layer, (x0, y0, x1, y1) in pins[name][1] if layer == "TopMetal1" and y0 == 0 and abs(y1 - size[1]) < 1e-3)
    if layers != {"TopMetal1"} or straps == 0:
        errors.append(f"supply pin {name} has shapes on {sorted(layers)} and {straps} full-height TopMetal1 straps")
    print(f"LEF {name}: {straps} TopMetal1 straps")

# OBSTRUCTIONS
# Metal1 to TopMetal1 must be blocked over the whole outline, and TopMetal2
# left free.
for layer in BLOCKED_LAYERS:
    covered = any(x0 <= 0 and y0 <= 0 and x1 >= size[0] - 1e-3 and y1 >= size[1] - 1e-3 for x0, y0, x1, y1 in blocked.get(layer, []))
    if not covered:
        errors.append(f"no obstruction over the whole outline on {layer}")
for layer in ("TopVia2", "TopMetal2"):
    if layer in blocked or any(shape_layer == layer for _, shapes in pins.values() for shape_layer, _ in shapes):
        errors.append(f"the abstract has shapes on {layer}")

for error in errors:
    print(f"LEF ERROR {error}")
if errors:
    sys.exit(1)
print(f"LEF abstract {size[0]} x {size[1]} um, {len(signals)} signal pins on their edges, "
      f"obstructions on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}, TopMetal2 free")
