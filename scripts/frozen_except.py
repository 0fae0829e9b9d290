#!/usr/bin/env python3
"""Frozen-placement exceptions of an ECO"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Print the frozen.except list of an ECO level from its change report")
    parser.add_argument("changes", help="the ECO stage's change report (reports/*_eco.changes)")
    parser.add_argument("--pattern", action="append", default=[], help="a name pattern to keep at the head of the list")
    parser.add_argument("--per-line", type=int, default=10)
    args = parser.parse_args()

    # Read the removed and moved cells, which leave or change their place in the start's layout
    names = []
    with open(args.changes) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 2 and fields[0] in ("removed", "moved"):
                # The DEF's escapes before brackets are dropped, as sign-off drops them from the names it compares,
                # which also keeps the list valid TOML
                names.append(fields[1].replace("\\", ""))
            elif len(fields) != 2:
                sys.exit(f"{args.changes}: unparsed line: {line.rstrip()}")
    if not names:
        sys.exit(f"{args.changes}: no removed or moved cell")
    names = sorted(set(names), key=lambda name: (len(name), name))
    print(f"{len(names)} removed or moved cells from {args.changes}", file=sys.stderr)

    # Write the list in the configuration's layout
    rows = [[f'"{pattern}"'] for pattern in args.pattern]
    quoted = [f'"{name}"' for name in names]
    rows += [quoted[start:start + args.per_line] for start in range(0, len(quoted), args.per_line)]
    print("except = [")
    for index, row in enumerate(rows):
        print("    " + ", ".join(row) + ("," if index < len(rows) - 1 else ""))
    print("]")


if __name__ == "__main__":
    main()
