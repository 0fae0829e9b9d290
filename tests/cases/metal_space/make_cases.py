"""Layouts for the metal spacing deck: one with gaps under the least spacing at short edges, one with them at it"""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--bad", required=True, help="GDS to write with the short gaps")
parser.add_argument("--good", required=True, help="GDS to write with the same shapes at the least spacing")
args = parser.parse_args()

# Each case: GDS layer, wire width, the gap that breaks the rule, the least spacing, and whether the wires run
# vertically (line end above line end) or horizontally (line end beside line end). The deck misses each of these:
# M3 line ends as on the top at a partition's edge (5 nm), M4 line ends (a rule that the deck checks in one direction
# only) and M8 ends narrower than 80 nm.
CASES = [
    ("M3", 30, 18, 5, 18, True),
    ("M3", 30, 18, 12, 18, False),
    ("M4", 40, 24, 20, 24, False),
    ("M8", 80, 40, 30, 40, True),
]


def write(path, bad):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("metal_space")
    for at, (name, layer, width, short_gap, least, vertical) in enumerate(CASES):
        gap = short_gap if bad else least
        shapes = top.shapes(layout.layer(layer, 0))
        x0 = at * 2.0
        if vertical:
            shapes.insert(db.DBox(x0, 0, x0 + width / 1000, 1.0))
            shapes.insert(db.DBox(x0, 1.0 + gap / 1000, x0 + width / 1000, 2.0))
        else:
            shapes.insert(db.DBox(x0, 0, x0 + 0.5, width / 1000))
            shapes.insert(db.DBox(x0 + 0.5 + gap / 1000, 0, x0 + 1.0, width / 1000))
        top.shapes(layout.layer(235, 0)).insert(db.DBox(x0 - 0.2, -0.2, x0 + 1.2, 2.2))
    layout.write(path)


write(args.bad, True)
write(args.good, False)
print(f"Wrote {args.bad} and {args.good}: {len(CASES)} pairs of line ends")
