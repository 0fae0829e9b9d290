#!/usr/bin/env python3
"""Layout targets of the ring stop and the top"""

import argparse
import fnmatch
import re
import sys
import tomllib

from check_floorplan import Checker, read_lef

SLVT_LIMIT_PCT = 32.0
PARTITION_COUNT = 4
CHANNEL_LIMIT = 12.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
SRAM_NOTCH_REACH = 1.0
TOUCH = 0.005
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")

# Edges of the L that each group of top ports must stand on
PIN_SIDES = (
    (("cluster0_*", "cluster1_*"), ("south",)),
    (("cluster2_*", "cluster3_*"), ("west",)),
    (("mem_*",), ("notch west", "notch south")),
    (("apb_*", "clk", "pclk", "rst_n", "presetn", "scan_*", "test_mode"), ("east",)),
)

# Highest signal and supply layers that sign-off's routing check allows at each level
ROUTING_LIMITS = {"ring_stop": ("M5", "M5"), "hatysa": ("M7", "M9")}

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


class Unreadable(Exception):
    pass


def statements(handle, section):
    text = ""
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            return
        text += " " + stripped
        if stripped.endswith(";"):
            yield text.strip()
            text = ""
    raise Unreadable("section %s has no end" % section)


def skip_section(handle, section):
    for line in handle:
        if line.lstrip().startswith("END " + section):
            return
    raise Unreadable("section %s has no end" % section)


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": []}
    declared = {}
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(number) for number in re.findall(r"-?\d+", line)]
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES") and words[-1] == ";":
                section = words[0]
                declared[section] = int(words[1])
                for statement in statements(handle, section):
                    if statement.startswith("-"):
                        parse_statement(design, section, statement)
            elif words[0] in ("NETS", "SPECIALNETS") and words[-1] == ";":
                skip_section(handle, words[0])
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
    if not ended:
        raise Unreadable("%s has no END DESIGN, it may still be being written" % path)
    for key in ("name", "units", "die"):
        if key not in design:
            raise Unreadable("%s has no %s" % (path, key.upper()))
    for section, key in (("COMPONENTS", "components"), ("PINS", "pins")):
        if len(design[key]) != declared.get(section, 0):
            raise Unreadable("%s declares %d %s but holds %d" % (
                path, declared.get(section, 0), section, len(design[key])))
    units = design["units"]
    design["die"] = [value / units for value in design["die"]]
    if len(design["die"]) != 4 or design["die"][:2] != [0.0, 0.0]:
        raise Unreadable("%s has a die area that is no rectangle from the origin" % path)
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    name = words[1].replace("\\", "")
    units = design["units"]
    if section == "COMPONENTS":
        match = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        place = (float(match.group(1)) / units, float(match.group(2)) / units, match.group(3)) if match else None
        design["components"][name] = {"master": words[2], "place": place}
    elif section == "PINS":
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        rects = []
        for port in re.split(r"\+\s+PORT\b", statement):
            match = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not match:
                continue
            x, y, orient = float(match.group(1)), float(match.group(2)), match.group(3)
            for shape in re.findall(r"LAYER\s+\S+[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [ORIENT[orient](float(shape[0]), float(shape[1])),
                           ORIENT[orient](float(shape[2]), float(shape[3]))]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                rects.append((min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "rects": rects}
    elif section == "BLOCKAGES" and re.match(r"-\s+PLACEMENT\b", statement) and "SOFT" not in statement \
            and "PARTIAL" not in statement:
        numbers = [float(number) / units for number in re.findall(r"-?\d+", statement.split("RECT")[1])]
        design["blockages"].append(tuple(numbers[:4]))


def box_of(component, masters):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def known_masters(design, masters):
    missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if missing:
        raise Unreadable("%s uses masters that no LEF given defines: %s" % (design["name"], " ".join(missing[:5])))


def count_cells(design, masters):
    counts = {"SL": 0, "L": 0, "R": 0}
    for component in design["components"].values():
        master_class = masters[component["master"]]["class"]
        if master_class.startswith(("BLOCK", "PAD")) or master_class.startswith(PHYSICAL_CLASSES):
            continue
        if not master_class.startswith("CORE"):
            raise Unreadable("%s has class '%s', neither logic nor physical" % (component["master"], master_class))
        match = VT.search(component["master"])
        if not match:
            raise Unreadable("%s has no threshold flavour in its name" % component["master"])
        counts[match.group(1)] += 1
    return counts


def check_slvt(checker, partition, top, masters, copies):
    print("SLVT share")

    def report(label, counts):
        logic = sum(counts.values())
        share = 100.0 * counts["SL"] / logic if logic else 100.0
        checker.check(logic > 0 and share <= SLVT_LIMIT_PCT,
                      "%s: %d SLVT, %d LVT, %d RVT of %d logic cells, SLVT %.1f%% (limit %.0f%%)" % (
                          label, counts["SL"], counts["L"], counts["R"], logic, share, SLVT_LIMIT_PCT))

    partition_counts = count_cells(partition, masters)
    top_counts = count_cells(top, masters)
    report(partition["name"], partition_counts)
    report(top["name"], top_counts)
    whole = {vt: top_counts[vt] + copies * partition_counts[vt] for vt in top_counts}
    report("whole design (%s + %d x %s)" % (top["name"], copies, partition["name"]), whole)


def check_channels(checker, boxes):
    print("Channels between partitions")
    checker.check(len(boxes) == PARTITION_COUNT, "%d partitions placed, %d expected" % (len(boxes), PARTITION_COUNT))
    names = sorted(boxes)
    measured = 0
    for axis, label, across in ((0, "x", 1), (1, "y", 0)):
        for name in names:
            box = boxes[name]
            beside = [(boxes[other][axis] - box[axis + 2], other) for other in names
                      if other != name and boxes[other][across] < box[across + 2] - TOUCH
                      and box[across] < boxes[other][across + 2] - TOUCH
                      and boxes[other][axis] + boxes[other][axis + 2] > box[axis] + box[axis + 2]]
            if not beside:
                continue
            gap, other = min(beside)
            measured += 1
            checker.check(0 <= gap <= CHANNEL_LIMIT,
                          "%s gap from %s to %s is %.2f um (limit %.0f um)" % (label, name, other, gap, CHANNEL_LIMIT))
    checker.check(measured > 0, "%d channels measured" % measured)


def check_outline(checker, top, masters, partition_name):
    print("Outline and notch")
    width, height = top["die"][2], top["die"][3]
    ratio = width / height
    checker.check(abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
                  "die %.2f x %.2f um, %.3f:1 (target %.1f:1 within %.0f%%)" % (
                      width, height, ratio, ASPECT, 100 * ASPECT_TOLERANCE))
    notch = (width / 2, height / 2)
    covering = [blockage for blockage in top["blockages"]
                if blockage[0] <= notch[0] + TOUCH and blockage[1] <= notch[1] + TOUCH
                and blockage[2] >= width - TOUCH and blockage[3] >= height - TOUCH]
    checker.check(bool(covering), "placement blockage over the north-east quarter%s" % (
        " from x %.2f, y %.2f" % covering[0][:2] if covering else ""))
    inside = []
    unplaced = 0
    for name, component in top["components"].items():
        if component["place"] is None:
            unplaced += 1
            continue
        box = box_of(component, masters)
        if box[2] > notch[0] + TOUCH and box[3] > notch[1] + TOUCH:
            inside.append(name)
    checker.check(not inside, "%d cells or macros in the quarter x >= %.2f, y >= %.2f%s" % (
        len(inside), notch[0], notch[1], (": " + ", ".join(sorted(inside)[:5])) if inside else ""))
    if unplaced:
        print("NOTE %d components are unplaced and were not looked at" % unplaced)

    srams = {name: box_of(component, masters) for name, component in top["components"].items()
             if component["place"] and masters[component["master"]]["class"].startswith("BLOCK")
             and component["master"] != partition_name}
    checker.check(bool(srams), "%d buffer SRAMs in the top" % len(srams))
    for name, box in sorted(srams.items()):
        west = notch[0] - box[2] if box[3] > notch[1] else float("inf")
        south = notch[1] - box[3] if box[2] > notch[0] else float("inf")
        reach = min(west, south)
        checker.check(0 <= reach <= SRAM_NOTCH_REACH, "%s lies %.2f um from the notch (limit %.1f um)" % (
            name, reach, SRAM_NOTCH_REACH))


def pin_sides(rects, width, height):
    half_width, half_height = width / 2, height / 2
    edges = (
        ("south", 1, 0.0, 0, 0.0, width),
        ("west", 0, 0.0, 1, 0.0, height),
        ("north", 1, height, 0, 0.0, half_width),
        ("east", 0, width, 1, 0.0, half_height),
        ("notch west", 0, half_width, 1, half_height, height),
        ("notch south", 1, half_height, 0, half_width, width),
    )
    sides = set()
    for rect in rects:
        for side, axis, line, along, start, end in edges:
            touches = rect[axis] - TOUCH <= line <= rect[axis + 2] + TOUCH
            within = start - TOUCH <= rect[along] and rect[along + 2] <= end + TOUCH
            if touches and within:
                sides.add(side)
    return sides


def check_pins(checker, top):
    print("Top pins")
    width, height = top["die"][2], top["die"][3]
    counts = {}
    wrong = []
    for name, pin in sorted(top["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = next((index for index, (patterns, _) in enumerate(PIN_SIDES)
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if group is None:
            wrong.append("%s belongs to no group" % name)
            continue
        if not pin["rects"]:
            wrong.append("%s is unplaced" % name)
            continue
        sides = pin_sides(pin["rects"], width, height)
        expected = PIN_SIDES[group][1]
        for side in sides & set(expected):
            counts[(group, side)] = counts.get((group, side), 0) + 1
        if not sides & set(expected):
            wrong.append("%s on %s" % (name, " and ".join(sorted(sides)) or "no edge"))
    for group, (patterns, sides) in enumerate(PIN_SIDES):
        placed = sum(counts.get((group, side), 0) for side in sides)
        detail = ", ".join("%d %s" % (counts.get((group, side), 0), side) for side in sides)
        checker.check(placed > 0, "%s: %s" % (" ".join(patterns), detail))
    checker.check(not wrong, "%d top pins off their edges%s" % (len(wrong), (": " + "; ".join(wrong[:8])) if wrong else ""))


def note_elsewhere(checker, limits):
    print("Checked elsewhere")
    print("NOTE starting utilization: scripts/check_floorplan.py holds the ring stop's floorplan DEF to "
          "target_utilization of flow/ring_stop/settings.tcl in CI (make ci-ring_stop)")
    for path in limits:
        try:
            with open(path, "rb") as stream:
                settings = tomllib.load(stream)
        except (OSError, tomllib.TOMLDecodeError) as error:
            checker.check(False, "cannot read %s: %s" % (path, error))
            continue
        level = re.sub(r"\.limits\.toml$", "", path.split("/")[-1])
        routing = settings.get("routing", {})
        found = (routing.get("top_layer"), routing.get("top_supply_layer"))

        # An ECO revision and a speed grade keep the layers of their base level
        base = re.sub(r"_(eco\d+|1250)$", "", level)
        if ROUTING_LIMITS.get(base) == found:
            print("NOTE routing layers of %s: sign-off's routing check holds signals to %s and supply to %s (%s)" % (
                level, found[0], found[1], path))
        else:
            checker.check(False, "%s sets [routing] to %s, so sign-off does not hold %s to %s" % (
                path, found, level, ROUTING_LIMITS.get(base)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", nargs="+", required=True, help="sign-off limits of the partition and the top")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        masters, _ = read_lef(arguments.lef)
        print("Reading %s" % arguments.partition_def)
        partition = read_def(arguments.partition_def)
        print("Reading %s" % arguments.top_def)
        top = read_def(arguments.top_def)
        known_masters(partition, masters)
        known_masters(top, masters)
        copies = {name: component for name, component in top["components"].items()
                  if component["master"] == partition["name"]}
        if any(component["place"] is None for component in copies.values()):
            raise Unreadable("a copy of %s is unplaced" % partition["name"])
        check_slvt(checker, partition, top, masters, len(copies))
        check_channels(checker, {name: box_of(component, masters) for name, component in copies.items()})
        check_outline(checker, top, masters, partition["name"])
        check_pins(checker, top)
    except (OSError, Unreadable) as error:
        checker.check(False, "cannot read the layouts: %s" % error)
    note_elsewhere(checker, arguments.limits)
    if checker.failures:
        print("Targets check FAILED: %d failures" % checker.failures)
        sys.exit(1)
    print("Targets check passed")


if __name__ == "__main__":
    main()
