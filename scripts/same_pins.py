#!/usr/bin/env python3
"""Pin comparison of two abstracts"""

import argparse
import re
import sys


def read_abstract(path):
    """Return the macro's name, size and {pin: (direction, use, shapes)} of a LEF abstract."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"{path}: no macro")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        sys.exit(f"{path}: macro {macro.group(1)} has no size")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, text = pin.groups()
        direction = re.search(r"DIRECTION (\S+) ;", text)
        use = re.search(r"USE (\S+) ;", text)
        shapes = []
        layer = None
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            sys.exit(f"{path}: pin {name} has no shape")
        pins[name] = (direction and direction.group(1), use and use.group(1), sorted(shapes))
    if not pins:
        sys.exit(f"{path}: macro {macro.group(1)} has no pins")
    return macro.group(1), size.groups(), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract of the base")
    parser.add_argument("other", help="abstract that must have the same pins")
    parser.add_argument("--signals-only", action="store_true", help="leave the supply pins out")
    arguments = parser.parse_args()

    print(f"Comparing the pins of {arguments.other} with {arguments.reference}")
    reference_name, reference_size, reference_pins = read_abstract(arguments.reference)
    other_name, other_size, other_pins = read_abstract(arguments.other)
    if arguments.signals_only:
        reference_pins = {name: pin for name, pin in reference_pins.items() if pin[1] not in ("POWER", "GROUND")}
        other_pins = {name: pin for name, pin in other_pins.items() if pin[1] not in ("POWER", "GROUND")}

    faults = []
    if (reference_name, reference_size) != (other_name, other_size):
        faults.append(f"macro {other_name} {' x '.join(other_size)} against {reference_name} {' x '.join(reference_size)}")
    missing = sorted(set(reference_pins) - set(other_pins))
    extra = sorted(set(other_pins) - set(reference_pins))
    if missing:
        faults.append(f"{len(missing)} pins missing, first {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins added, first {extra[0]}")
    differ = sorted(name for name in set(reference_pins) & set(other_pins) if reference_pins[name] != other_pins[name])
    if differ:
        first = differ[0]
        faults.append(f"{len(differ)} pins differ in direction, use, layer or shape, first {first}: "
                      f"{other_pins[first]} against {reference_pins[first]}")

    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print("SAME PINS FAIL")
        sys.exit(1)
    print(f"SAME PINS PASS: macro {other_name} {' x '.join(other_size)}, {len(other_pins)} pins equal in direction, "
          f"use, layer and shape")


if __name__ == "__main__":
    main()
