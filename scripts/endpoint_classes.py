#!/usr/bin/env python3
"""Endpoint classes of a timing run

Reads the failing paths that the timer wrote as JSON (one worst path for each
failing endpoint) and sorts every endpoint by unit and by cause.
"""

import argparse
import collections
import json
import re
import sys

CLASSES = ["port or boundary", "SRAM access", "hold buffer", "clock skew", "wire", "logic depth"]


def fail(message):
    print(f"endpoint_classes: FAIL {message}")
    sys.exit(1)


def instance_of(pin):
    # A port has no instance; a pin's instance is the name before its last slash.
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def unit_of(name, depth):
    # Group by the register's hierarchy, with indices folded, so that lanes share a row.
    instance = instance_of(name)
    if not instance:
        base = re.match(r"[a-z]+(_[a-z]+)?", name)
        return "port " + (base.group(0) if base else name) + "*"
    parts = instance.split(".")[:-1]
    if not parts:
        return "(level)"
    unit = ".".join(parts[:depth])
    return re.sub(r"\[\d+\]", "[*]", unit)


def classify(path, macros):
    start = path["startpoint"]
    end = path["endpoint"]
    source = path.get("source_path", [])
    if not source:
        fail(f"path to {end} has no source path")
    cells = {entry.get("instance", ""): entry.get("cell", "") for entry in source}

    # Boundary: a port, or a hardened block's pin at the top
    start_instance = instance_of(start)
    end_instance = instance_of(end)
    end_cell = source[-1].get("cell", "")
    start_cell = cells.get(start_instance, "")
    if not start_instance or not end_instance or path["type"] != "check":
        return "port or boundary", {}
    if start_cell in macros or end_cell in macros:
        return "port or boundary", {}
    if start_cell.startswith("fakeram") or end_cell.startswith("fakeram"):
        return "SRAM access", {}

    # Launch and capture clock arrivals
    # Both clock paths count from their own edge, so their last arrivals differ by the skew,
    # less the pessimism that the common part of the tree gets back.
    launch_path = path.get("source_clock_path", [])
    target = path.get("target_clock_path", [])
    if not launch_path or not target:
        fail(f"path to {end} lacks a launch or capture clock path")
    launch = launch_path[-1]["arrival"]
    capture = target[-1]["arrival"]
    skew = launch - capture - path.get("crpr", 0.0)
    slack = path["slack"]

    # Cell, wire and hold buffer delays of the data path
    data = launch_path[-1:] + source
    wire = 0.0
    hold = 0.0
    stages = 0
    for previous, entry in zip(data, data[1:]):
        step = entry["arrival"] - previous["arrival"]
        if entry.get("instance") != previous.get("instance"):
            wire += step
        else:
            stages += 1
            if re.fullmatch(r"hold\d+", entry.get("instance", "")):
                hold += step
    total = path["data_arrival_time"] - launch
    figures = {"skew": skew, "wire": wire, "hold": hold, "stages": stages, "data": total}
    if hold > 0 and hold >= -slack:
        return "hold buffer", figures
    if skew > 0 and skew >= -slack:
        return "clock skew", figures
    if total > 0 and wire / total >= 0.3:
        return "wire", figures
    return "logic depth", figures


def main():
    parser = argparse.ArgumentParser(description="Sort failing endpoints by unit and cause")
    parser.add_argument("paths", help="JSON paths from the timer")
    parser.add_argument("--macro", action="append", default=[], help="a hardened block's cell name")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--title", default="", help="first line of the table")
    parser.add_argument("-o", "--output", help="table file")
    args = parser.parse_args()

    try:
        with open(args.paths) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {args.paths}: {error}")
    if not text.strip():
        fail(f"{args.paths} is empty")
    try:
        checks = json.loads(text).get("checks", [])
    except json.JSONDecodeError as error:
        fail(f"{args.paths} is not JSON: {error}")

    # Sort every failing endpoint
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0])
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for path in checks:
        if path["slack"] >= 0:
            continue
        kind, _ = classify(path, set(args.macro))
        unit = unit_of(path["endpoint"], args.depth)
        for table, key in ((rows, (unit, kind)), (classes, kind)):
            table[key][0] += 1
            table[key][1] = min(table[key][1], path["slack"])
            table[key][2] += path["slack"]

    # Write the tables
    lines = []
    if args.title:
        lines.append(f"# {args.title}")
    lines.append(f"{'class':<18} {'endpoints':>9} {'worst_ps':>9} {'tns_ps':>10}")
    for kind in CLASSES:
        count, worst, total = classes.get(kind, [0, 0.0, 0.0])
        lines.append(f"{kind:<18} {count:>9} {worst * 1e12:>9.1f} {total * 1e12:>10.1f}")
    lines.append("")
    lines.append(f"{'unit':<40} {'class':<18} {'endpoints':>9} {'worst_ps':>9} {'tns_ps':>10}")
    for (unit, kind), (count, worst, total) in sorted(rows.items(), key=lambda item: item[1][1]):
        lines.append(f"{unit:<40} {kind:<18} {count:>9} {worst * 1e12:>9.1f} {total * 1e12:>10.1f}")
    failing = sum(value[0] for value in classes.values())
    lines.append("")
    lines.append(f"failing endpoints {failing}")
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
