#!/usr/bin/env python3
"""Corner ratios of the kit's flops and buffers"""

import argparse
import gzip
import re
import sys
from pathlib import Path

FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CELLS = [
    ("flop", "SEQ", "220123", "DFFHQN{size}_ASAP7_75t_{suffix}", ("x1", "x2", "x3"), "QN", "CLK"),
    ("BUFx4", "INVBUF", "220122", "BUFx4_ASAP7_75t_{suffix}", ("",), "Y", "A"),
]
# Table points of a clock or input slew up to 40 ps and a load up to 11.52 fF, about where an SRAM's clock and
# outputs work
SLEW_POINTS = 4
LOAD_POINTS = 5


def read_library(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def group(text, keyword, start=0):
    """Yield (name, body) of each group KEYWORD (NAME) { ... } in text."""
    pattern = re.compile(r"\b%s\s*\(\s*\"?([^\)\"]*)\"?\s*\)\s*\{" % keyword)
    for match in pattern.finditer(text, start):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), text[match.end():index]
                    break


def delay_tables(library, cell_name, output_pin, related_pin):
    """Return {table name: values} of the cell's delay arcs from related_pin to output_pin."""
    for name, cell in group(library, "cell"):
        if name != cell_name:
            continue
        tables = {}
        for pin_name, pin in group(cell, "pin"):
            if pin_name != output_pin:
                continue
            for _, timing in group(pin, "timing"):
                if not re.search(r'related_pin\s*:\s*"?%s"?\s*;' % related_pin, timing):
                    continue
                for table in ("cell_rise", "cell_fall"):
                    for _, body in group(timing, table):
                        values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
                        numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values)]
                        if len(numbers) != 49:
                            sys.exit(f"{cell_name}: {table} is not a 7x7 table")
                        tables[table] = numbers
        if not tables:
            sys.exit(f"{cell_name}: no delay arc from {related_pin} to {output_pin}")
        return tables
    sys.exit(f"no cell {cell_name}")


def operating_points(values):
    return [values[row * 7 + column] for row in range(SLEW_POINTS) for column in range(LOAD_POINTS)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib-dir", required=True, type=Path, help="the kit's NLDM folder")
    arguments = parser.parse_args()

    print(f"Ratios over {SLEW_POINTS} slew and {LOAD_POINTS} load points of each delay table")
    print(f"{'cells':8} {'SS/TT':>14} {'FF/TT':>14}")
    for label, kind, date, pattern, sizes, output_pin, related_pin in CELLS:
        ratios = {"SS": [], "FF": []}
        for flavour, suffix in FLAVOURS.items():
            libraries = {}
            for corner in ("SS", "TT", "FF"):
                matches = sorted(arguments.lib_dir.glob(f"asap7sc7p5t_{kind}_{flavour}_{corner}_nldm_{date}.lib*"))
                if not matches:
                    sys.exit(f"no {kind} {flavour} {corner} library in {arguments.lib_dir}")
                libraries[corner] = read_library(matches[0])
            for size in sizes:
                cell_name = pattern.format(size=size, suffix=suffix)
                tables = {corner: delay_tables(libraries[corner], cell_name, output_pin, related_pin)
                          for corner in libraries}
                for corner in ("SS", "FF"):
                    for table, typical in tables["TT"].items():
                        pairs = zip(operating_points(tables[corner][table]), operating_points(typical))
                        ratios[corner].extend(value / reference for value, reference in pairs)
        print(f"{label:8} {min(ratios['SS']):6.3f} - {max(ratios['SS']):5.3f} "
              f"{min(ratios['FF']):6.3f} - {max(ratios['FF']):5.3f}")


if __name__ == "__main__":
    main()
