#!/usr/bin/env python3
"""IR drop split between the partition and the top."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


def level_limit(path):
    with open(path, "rb") as stream:
        return float(tomllib.load(stream)["limits"]["ir_drop_pct"])


def rail_drops(path):
    """{rail: drop in percent} from the ir check of one sign-off report; raises ValueError where it did not run."""
    if not path.is_file():
        raise ValueError(f"{path} does not exist")
    report = json.loads(path.read_text())
    if report.get("early"):
        raise ValueError(f"{path} is an early run, which has no ir check")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    drops = {}
    for item in check.get("items", []):
        if item["status"] == "error":
            raise ValueError(f"{path}: the ir check could not run: {item['name']}: {item['text']}")
        found = re.fullmatch(r"drop/(\S+)", item["name"])
        if not found:
            continue
        value = re.match(r"([-+0-9.eE]+) %", item["text"])
        if not value:
            raise ValueError(f"{path}: no drop can be read from {item['name']}: {item['text']}")
        drops[found[1]] = float(value[1])
    if not drops:
        raise ValueError(f"{path}: the ir check measured no rail")
    return report, drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-report", type=Path, required=True)
    parser.add_argument("--top-report", type=Path, required=True)
    parser.add_argument("--partition-limits", type=Path, required=True)
    parser.add_argument("--top-limits", type=Path, required=True)
    parser.add_argument("--total-pct", type=float, required=True, help="drop of both levels together, per rail")
    args = parser.parse_args()

    partition_limit = level_limit(args.partition_limits)
    top_limit = level_limit(args.top_limits)
    print(f"Shares: partition {partition_limit:g}%, top {top_limit:g}%, together {args.total_pct:g}%")
    try:
        partition_report, partition = rail_drops(args.partition_report)
        top_report, top = rail_drops(args.top_report)
    except ValueError as error:
        print(f"IR SPLIT FAIL: {error}")
        return 1

    # Both runs must have judged the same partition layout
    faults = []
    shared = partition_report.get("inputs", {}).keys() & top_report.get("inputs", {}).keys()
    for name in sorted(shared):
        if partition_report["inputs"][name] != top_report["inputs"][name]:
            faults.append(f"the two runs read different copies of {name}")

    # Judge each rail
    print(f"{'rail':<6} {'partition %':>12} {'top %':>8} {'together %':>11}")
    for rail in sorted(partition.keys() | top.keys()):
        if rail not in partition or rail not in top:
            faults.append(f"{rail} is measured at one level only")
            continue
        together = partition[rail] + top[rail]
        print(f"{rail:<6} {partition[rail]:>12.3f} {top[rail]:>8.3f} {together:>11.3f}")
        if partition[rail] > partition_limit:
            faults.append(f"{rail}: the partition drops {partition[rail]:.3f}%, over its share of {partition_limit:g}%")
        if top[rail] > top_limit:
            faults.append(f"{rail}: the top drops {top[rail]:.3f}%, over its share of {top_limit:g}%")
        if together > args.total_pct:
            faults.append(f"{rail}: both levels drop {together:.3f}%, over {args.total_pct:g}%")

    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"IR SPLIT FAIL: {len(faults)} faults")
        return 1
    print("IR SPLIT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
