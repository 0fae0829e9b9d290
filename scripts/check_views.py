#!/usr/bin/env python3
"""Hand-off views of the top"""

import argparse
import fnmatch
import re
import sys

import klayout.db as db

CORNERS = ("slow", "typical", "fast")
INPUT_CHECKS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling")
OUTPUT_ARCS = ("rising_edge", "falling_edge")

# Wires that join a pin cross the clearance that the abstract leaves round it, in um
PIN_REACH = 0.05

ORIENT = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135,
}


class Unreadable(Exception):
    pass


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, message):
        if condition:
            print("ok   " + message)
        else:
            print("FAIL " + message)
            self.failures += 1
        return condition


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(str(error))


def section(text, name, path):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        raise Unreadable("%s has no %s section" % (path, name))
    return found.group(1)


# Pins, die, wires and vias of the final DEF, in database units
def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not (units and die):
        raise Unreadable("%s has no units or rectangular die area" % path)
    design = {"units": int(units.group(1)), "die": db.Box(*(int(value) for value in die.groups())), "pins": {}}

    # Gather each pin's shapes, placed and oriented
    for entry in section(text, "PINS", path).split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        shapes = set()
        for port in re.split(r"\+\s*PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            rects = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                               port)
            if not place or not rects:
                raise Unreadable("pin %s of %s has no placed shape" % (name, path))
            trans = db.Trans(ORIENT[place.group(3)], int(place.group(1)), int(place.group(2)))
            for layer, *corners in rects:
                box = trans * db.Box(*(int(value) for value in corners))
                shapes.add((layer, box.left, box.bottom, box.right, box.top))
        design["pins"][name] = {"direction": direction.group(1) if direction else None,
                                "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    # Gather the routed segments of every net as centre lines by layer, those of the port nets also by the ports that
    # they join, and the via points
    design["wires"], design["port_wires"], design["vias"] = {}, {}, []
    for name in ("SPECIALNETS", "NETS"):
        for entry in section(text, name, path).split("\n    - ")[1:]:
            ports = re.findall(r"\(\s*PIN\s+(\S+)\s*\)", entry.split(";")[0])
            for layer, route in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*?)(?=\n\s*(?:NEW|;|\+)|;)", entry, re.S):
                points, last = [], None
                for x, y, _ in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)", route):
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    last = (x, y)
                    points.append(last)
                wires = design["wires"].setdefault(layer, db.Edges())
                owns = [design["port_wires"].setdefault(port, {}).setdefault(layer, db.Edges()) for port in ports]
                for start, end in zip(points, points[1:]):
                    segment = db.Edge(start[0], start[1], end[0], end[1])
                    wires.insert(segment)
                    for own in owns:
                        own.insert(segment)
                if points and re.search(r"\)\s+[A-Za-z]\w*\s*$", route.strip()):
                    design["vias"].append(points[-1])
    if not design["wires"]:
        raise Unreadable("%s holds no routed wires" % path)
    return design


# Size, pins and obstructions of the LEF abstract, scaled to the DEF's units
def read_lef(path, units):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise Unreadable("%s has no macro" % path)
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unreadable("%s has no size" % path)

    def scale(value):
        return round(float(value) * units)

    abstract = {"name": macro.group(1), "size": (scale(size.group(1)), scale(size.group(2))), "pins": {},
                "obstructions": {}}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        shapes, layer = set(), None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, *(scale(value) for value in words[1:5])))
        abstract["pins"][pin.group(1)] = {"direction": direction.group(1) if direction else None,
                                          "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    if not obstruction:
        raise Unreadable("%s has no obstructions" % path)
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            region = abstract["obstructions"].setdefault(layer, db.Region())
            region.insert(db.Box(*(scale(value) for value in words[1:5])))
    return abstract


# Direction and timing groups of every pin of the one cell of a Liberty model
def read_liberty(path):
    text = read_text(path)
    if not re.search(r"^\s*cell\s*\(", text, re.M):
        raise Unreadable("%s has no cell" % path)
    pins, bus_direction = {}, None
    blocks = list(re.finditer(r"^\s*(bus|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text, re.M))
    for block, following in zip(blocks, blocks[1:] + [None]):
        kind, name = block.groups()
        body = text[block.end():following.start() if following else len(text)]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", body, re.M)
        if kind == "bus":
            bus_direction = direction.group(1) if direction else None
            continue
        groups = []
        for timing in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", timing)
            kind_of = re.search(r"timing_type\s*:\s*(\w+)", timing)
            delays = [float(first) for first in
                      re.findall(r"cell_(?:rise|fall)\s*\(\w*\)\s*\{\s*values\s*\(\s*\"\s*([-\d.eE+]+)", timing)]
            groups.append({"related": related.group(1) if related else None,
                           "type": kind_of.group(1) if kind_of else "combinational",
                           "early": "sdf_cond" in timing, "delays": delays})
        pins[name] = {"direction": direction.group(1) if direction else bus_direction,
                      "constant": re.search(r"same_signal\s*:\s*\"[01]\"", body) is not None, "timing": groups}
    if not pins:
        raise Unreadable("%s has no pins" % path)
    return pins


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def check_pins(checker, design, abstract, path):
    print("Abstract pins against the final layout")
    lef_names, def_names = set(abstract["pins"]), set(design["pins"])
    missing, extra = sorted(def_names - lef_names), sorted(lef_names - def_names)
    checker.check(not missing, "%d of %d layout pins in %s%s" % (
        len(def_names) - len(missing), len(def_names), path, (": missing " + " ".join(missing[:5])) if missing else ""))
    checker.check(not extra, "no pin of %s outside the layout%s" % (path, (": " + " ".join(extra[:5])) if extra else ""))
    shape_faults = [name for name in sorted(def_names & lef_names)
                    if abstract["pins"][name]["shapes"] != design["pins"][name]["shapes"]]
    checker.check(not shape_faults, "every pin has the layout's layers and shapes%s" % (
        (": %d differ, first %s" % (len(shape_faults), " ".join(shape_faults[:5]))) if shape_faults else ""))
    direction_faults = [name for name in sorted(def_names & lef_names)
                        if (abstract["pins"][name]["direction"], abstract["pins"][name]["use"])
                        != (design["pins"][name]["direction"], design["pins"][name]["use"])]
    checker.check(not direction_faults, "every pin has the layout's direction and use%s" % (
        (": %d differ, first %s" % (len(direction_faults), " ".join(direction_faults[:5]))) if direction_faults else ""))
    supplies = sorted(name for name, pin in abstract["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    layers = sorted({shape[0] for name in supplies for shape in abstract["pins"][name]["shapes"]})
    checker.check(set(supplies) == {"VDD", "VSS"}, "supply pins %s on %s, %d straps" % (
        " ".join(supplies) or "none", " ".join(layers) or "no layer",
        sum(len(abstract["pins"][name]["shapes"]) for name in supplies)))


def check_obstructions(checker, design, abstract, path, clearance):
    print("Abstract outline, notch and obstructions")
    die = design["die"]
    checker.check(die.left == 0 and die.bottom == 0 and abstract["size"] == (die.right, die.top),
                  "%s is %.3f x %.3f um, the layout's die" % (
                      path, abstract["size"][0] / design["units"], abstract["size"][1] / design["units"]))
    notch_left, notch_bottom = die.right // 2, die.top // 2
    strip = round(clearance * design["units"])
    free = db.Region(db.Box(notch_left + strip, notch_bottom + strip, die.right, die.top))
    where = "the notch above (%.3f, %.3f) less its %.2f um edge strip" % (
        notch_left / design["units"], notch_bottom / design["units"], clearance)
    entering = sorted(layer for layer, region in abstract["obstructions"].items() if not (region & free).is_empty())
    checker.check(not entering, "no obstruction enters %s%s" % (where, (": on " + " ".join(entering)) if entering else ""))

    # Hold the layout's own wires and vias out of the free notch
    notch_layers = sorted(layer for layer, edges in design["wires"].items() if not edges.inside_part(free).is_empty())
    checker.check(not notch_layers, "no wire of the layout enters %s%s" % (
        where, (": on " + " ".join(notch_layers)) if notch_layers else ""))
    notch_vias = [point for point in design["vias"] if point[0] > notch_left + strip and point[1] > notch_bottom + strip]
    checker.check(not notch_vias, "no via of the layout in %s%s" % (
        where, (": %d, first at (%d, %d)" % (len(notch_vias), *notch_vias[0])) if notch_vias else ""))

    # Ways through the strip to the pins on the notch's edges may hold only wires of the pin's own net
    ways, foreign = {}, []
    for name, pin in design["pins"].items():
        for layer, left, bottom, right, top in pin["shapes"]:
            if right == notch_left and top > notch_bottom:
                way = db.Box(right, bottom, notch_left + strip, top)
            elif top == notch_bottom and left >= notch_left:
                way = db.Box(left, top, right, notch_bottom + strip)
            else:
                continue
            if way.empty() or way.area() == 0:
                continue
            ways.setdefault(layer, db.Region()).insert(way)
            inside = design["wires"].get(layer, db.Edges()).inside_part(db.Region(way))
            own = design["port_wires"].get(name, {}).get(layer, db.Edges()).inside_part(db.Region(way))
            if not (inside - own).is_empty():
                foreign.append(name)
    checker.check(not foreign, "the ways to %d pins on the notch's edges hold no other net's wire%s" % (
        sum(region.count() for region in ways.values()), (": " + " ".join(sorted(foreign)[:5])) if foreign else ""))

    # Hold every wire of the layout under the abstract's obstructions, or its pins and the ways to them; near a pin,
    # only the pin's own net may leave the obstructions
    reach = round(PIN_REACH * design["units"])
    routed = sorted(design["wires"])
    uncovered = []
    for layer in routed:
        cover = abstract["obstructions"].get(layer, db.Region()).dup()
        cover += ways.get(layer, db.Region()).sized(reach)
        outside = design["wires"][layer].outside_part(cover.merged())
        for name, pin in abstract["pins"].items():
            near = db.Region([db.Box(*shape[1:]).enlarged(reach, reach) for shape in pin["shapes"] if shape[0] == layer])
            if not near.is_empty():
                outside -= design["port_wires"].get(name, {}).get(layer, db.Edges()).inside_part(near)
        if not outside.is_empty():
            uncovered.append("%s (%.1f um)" % (layer, outside.length() / design["units"]))
    checker.check(not uncovered, "the obstructions and pins cover the layout's wires on %s%s" % (
        " ".join(routed), (": not on " + ", ".join(uncovered)) if uncovered else ""))


def clock_to_output(pin):
    return max((max(group["delays"]) for group in pin["timing"]
                if group["type"] in OUTPUT_ARCS and not group["early"] and group["delays"]), default=None)


def check_models(checker, design, models, clocks, untimed):
    ports = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    stale = [pattern for pattern in untimed if not any(matches(name, [pattern]) for name in ports)]
    checker.check(not stale, "every port listed as untimed exists%s" % ((": not " + " ".join(stale)) if stale else ""))
    for corner, (path, pins) in models.items():
        print("Timing model %s" % path)
        missing = sorted(set(ports) - set(pins))
        checker.check(not missing, "%d of %d ports in the model%s" % (
            len(ports) - len(missing), len(ports), (": missing " + " ".join(missing[:5])) if missing else ""))
        extra = sorted(set(pins) - set(ports))
        checker.check(not extra, "no pin of the model outside the layout%s" % ((": " + " ".join(extra[:5])) if extra else ""))
        wrong = sorted(name for name in set(ports) & set(pins)
                       if (pins[name]["direction"] or "").upper() != (ports[name]["direction"] or "").upper())
        checker.check(not wrong, "every port has the layout's direction%s" % (
            (": %d differ, first %s" % (len(wrong), " ".join(wrong[:5]))) if wrong else ""))
        unclocked, exempt = [], 0
        for name in sorted(set(ports) & set(pins)):
            if name in clocks:
                continue
            if matches(name, untimed):
                exempt += 1
                continue
            kinds = INPUT_CHECKS if ports[name]["direction"] == "INPUT" else OUTPUT_ARCS
            if not any(group["type"] in kinds and group["related"] in clocks for group in pins[name]["timing"]):
                unclocked.append(name)
        checker.check(not unclocked, "every clocked port has %s arcs against %s (%d listed as untimed)%s" % (
            "setup or hold and clock-to-output", " or ".join(clocks), exempt,
            (": %d have none, first %s" % (len(unclocked), " ".join(unclocked[:5]))) if unclocked else ""))
        for clock in clocks:
            checker.check(clock in pins and any(group["type"].endswith("clock_tree_path") for group in pins[clock]["timing"]),
                          "%s carries its insertion delay" % clock)

    # Compare the late clock-to-output of every output at the fast and slow corners
    if "slow" in models and "fast" in models:
        print("Clock-to-output, fast against slow")
        slow, fast = models["slow"][1], models["fast"][1]
        compared, slower = 0, []
        ratio_low, ratio_high = None, None
        for name in sorted(set(slow) & set(fast)):
            slow_delay, fast_delay = clock_to_output(slow[name]), clock_to_output(fast[name])
            if slow_delay is None or fast_delay is None:
                continue
            compared += 1
            ratio = fast_delay / slow_delay if slow_delay else float("inf")
            ratio_low = ratio if ratio_low is None else min(ratio_low, ratio)
            ratio_high = ratio if ratio_high is None else max(ratio_high, ratio)
            if fast_delay >= slow_delay:
                slower.append("%s (%.1f ps fast, %.1f ps slow)" % (name, fast_delay, slow_delay))
        checker.check(compared > 0, "%d outputs with clock-to-output at both corners" % compared)
        if compared:
            checker.check(not slower, "the fast model's clock-to-output is below the slow one's at every output, "
                          "fast/slow %.2f to %.2f%s" % (ratio_low, ratio_high,
                                                        (": not at %d, first %s" % (len(slower), slower[0])) if slower else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--lef", required=True, help="the top's abstract")
    parser.add_argument("--lib", nargs="+", required=True, metavar="CORNER=FILE", help="the top's timing models")
    parser.add_argument("--notch-clearance", type=float, default=0.0,
                        help="strip inside the notch's edges that the block's wires may use, in um")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--untimed", nargs="*", default=[], help="ports that need no clock arcs, as patterns")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        print("Reading %s" % arguments.def_file)
        design = read_def(arguments.def_file)
        print("Reading %s" % arguments.lef)
        abstract = read_lef(arguments.lef, design["units"])
        check_pins(checker, design, abstract, arguments.lef)
        check_obstructions(checker, design, abstract, arguments.lef, arguments.notch_clearance)
        models = {}
        for item in arguments.lib:
            corner, _, path = item.partition("=")
            if corner not in CORNERS or not path:
                raise Unreadable("%s names no corner and model" % item)
            print("Reading %s" % path)
            models[corner] = (path, read_liberty(path))
        checker.check(set(models) == set(CORNERS), "models at %s" % " ".join(corner for corner in CORNERS if corner in models))
        check_models(checker, design, models, arguments.clocks, arguments.untimed)
    except Unreadable as error:
        checker.check(False, "cannot read the views: %s" % error)
    if checker.failures:
        print("Views check FAILED: %d failures" % checker.failures)
        sys.exit(1)
    print("Views check passed")


if __name__ == "__main__":
    main()
