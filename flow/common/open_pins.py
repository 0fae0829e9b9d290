"""Pin access in a block abstract"""

import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser(description="Clear the obstructions of a LEF abstract around its pins.")
parser.add_argument("abstract", help="LEF abstract of one block")
parser.add_argument("--gds", help="the block's GDS, whose metal of other nets near each pin the obstructions keep; "
                    "without it the whole clearance is cut, and the level above may come closer to that metal than the "
                    "spacing rules allow")
parser.add_argument("--margin", type=float, default=0.036, help="clearance around each pin, in um")
parser.add_argument("--notch", action="store_true", help="leave the north-east quarter of the outline free")
parser.add_argument("--notch-clearance", type=float, default=0.0,
                    help="strip inside the notch's edges that stays blocked, with a way through it to each pin, in um")
parser.add_argument("--layers", nargs="+", help="keep obstructions on these layers alone, each of which must have some")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Work in tenths of a nanometre, finer than any coordinate of the abstract
SCALE = 10000

# The kit's stream layers of the metals, drawn and pin shapes
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
DRAWN, PIN = 0, 251


def box(numbers):
    x0, y0, x1, y1 = (round(float(value) * SCALE) for value in numbers)
    return db.Box(x0, y0, x1, y1)


text = open(args.abstract).read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
outline = db.Box(0, 0, round(float(size.group(1)) * SCALE), round(float(size.group(2)) * SCALE))
area = db.Region(outline)
notch_left, notch_bottom = outline.right // 2, outline.top // 2
clearance = round(args.notch_clearance * SCALE)
if args.notch:
    area -= db.Region(db.Box(notch_left + clearance, notch_bottom + clearance, outline.right, outline.top))

# Gather the pins' shapes by layer
pins = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
    layer = None
    for line in pin.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            pins.setdefault(layer, db.Region()).insert(box(words[1:5]))

# Gather the obstructions by layer, in their order
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
layers, obstructions, layer = [], {}, None
for line in obstruction.group(1).splitlines():
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
        layers.append(layer)
        obstructions[layer] = db.Region()
    elif words[:1] == ["RECT"]:
        obstructions[layer].insert(box(words[1:5]))

# Keep the listed layers alone
if args.layers:
    missing = [layer for layer in args.layers if layer not in obstructions]
    if missing:
        raise SystemExit(f"{args.abstract} has no obstructions on {' '.join(missing)}")
    dropped = [layer for layer in layers if layer not in args.layers]
    if dropped:
        print(f"Dropped the obstructions on {' '.join(dropped)}")
    layers = [layer for layer in layers if layer in args.layers]

# Open a way through the notch's strip in front of each pin on the notch's edges
margin = round(args.margin * SCALE)
if args.notch and clearance:
    for layer, region in pins.items():
        ways = []
        for pin in region.each():
            edge = pin.bbox()
            if edge.right == notch_left and edge.top > notch_bottom:
                ways.append(db.Box(edge.right, edge.bottom, notch_left + clearance, edge.top))
            elif edge.top == notch_bottom and edge.left >= notch_left:
                ways.append(db.Box(edge.left, edge.top, edge.right, notch_bottom + clearance))
        for way in ways:
            region.insert(way)

# The block's metal on each pin layer, as drawn, in the abstract's units
metal = {layer: db.Region() for layer in pins}
if args.gds:
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(macro):
        raise SystemExit(f"{args.gds} has no cell {macro}")
    cell = layout.cell(macro)
    to_scale = db.ICplxTrans(layout.dbu * SCALE)
for layer in pins if args.gds else []:
    if layer not in METAL_LAYERS:
        raise SystemExit(f"pins of {args.abstract} lie on {layer}, which is no metal of the kit")
    near = pins[layer].sized(2 * margin).transformed(to_scale.inverted())
    drawn = db.Region()
    for datatype in (DRAWN, PIN):
        index = layout.find_layer(METAL_LAYERS[layer], datatype)
        if index is not None:
            drawn.insert(db.RecursiveShapeIterator(layout, cell, index, near, False))
    # Pin shapes carry their net's name as a property, and shapes of different properties stay apart in a merge
    drawn.remove_properties()
    metal[layer] = drawn.merged().transformed(to_scale)
    if metal[layer].is_empty():
        raise SystemExit(f"{args.gds} has no {layer} metal at the pins")

# Cut each pin with its clearance out of the obstructions of its layer, so that the level above can reach it. Within
# that clearance the abstract keeps the block's metal that is not the pin's own (none that touches a pin), exactly as
# drawn, since the abstract's grown obstructions there would hide how close that metal comes to the pins.
cleared = 0
lines = ["  OBS"]
for layer in layers:
    region = obstructions[layer].merged() & area
    if layer in pins:
        before = region.area()
        zone = pins[layer].sized(margin) & area
        others = metal[layer].not_interacting(pins[layer]) & zone
        region = (region - zone + others).merged()
        cleared += before - region.area()
    lines.append(f"    LAYER {layer} ;")
    for shape in region.decompose_trapezoids_to_region().each():
        edge = shape.bbox()
        corners = (edge.left, edge.bottom, edge.right, edge.top)
        lines.append("     RECT  " + " ".join(f"{value / SCALE:.4f}".rstrip("0").rstrip(".") for value in corners) + " ;")
lines.append("  END")
text = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]
with open(args.out, "w") as handle:
    handle.write(text)
print(f"Cleared {cleared / SCALE / SCALE:.2f} um2 of obstructions around the pins, into {args.out}")
