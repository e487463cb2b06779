#!/usr/bin/env python3
# ============================================================================
# drc_nested.py : top DRC markers inside the partitions' kit SRAMs
# ============================================================================
# The kit's SRAMs are black boxes where they are placed, but inside a
# hardened partition the top's DRC reads their own layout too. A marker is
# nested when all its points lie inside such an SRAM's outline.

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"drc_nested: {message}", file=sys.stderr)
    sys.exit(1)


def read_components(def_path, masters):
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not section:
        fail(f"{def_path}: no units or components section")
    scale = float(units.group(1))
    placed = []
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         entry, re.S)
        if match and match.group(2) in masters:
            placed.append((match.group(1), match.group(2), int(match.group(3)) / scale,
                           int(match.group(4)) / scale, match.group(5)))
    return placed


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail("no macro sizes in the LEF files")
    return sizes


def outline(x, y, orient, width, height):
    # A DEF location is the placed box's lower left for N and FS alike.
    if orient not in ("N", "FS"):
        fail(f"orientation {orient} is not handled")
    return (x, y, x + width, y + height)


def read_markers(lyrdb_paths):
    markers = []
    declared = set()
    for path in lyrdb_paths:
        text = Path(path).read_text()
        declared |= set(re.findall(r"<category>\s*<name>'?([^<']+)'?</name>", text))
        items = re.findall(r"<item>(.*?)</item>", text, re.S)
        for item in items:
            category = re.search(r"<category>'?([^<']+)'?</category>", item)
            values = re.findall(r"<value>(.*?)</value>", item, re.S)
            if not category or not values:
                fail(f"{path}: an item without category or value")
            points = []
            for value in values:
                points += [(float(x), float(y)) for x, y in
                           re.findall(r"(-?[\d.]+),(-?[\d.]+)", value)]
            if not points:
                fail(f"{path}: an item of {category.group(1)} without coordinates")
            markers.append((category.group(1), points))
            declared.add(category.group(1))
    return markers, declared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition", default="snf_part")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--markers", nargs="+", required=True)
    parser.add_argument("--nested", nargs="+", required=True,
                        help="categories expected only inside the nested SRAMs")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    srams = [name for name in sizes if name.startswith("RM_IHPSG13_")]
    partitions = read_components(args.top_def, {args.partition})
    inner = read_components(args.partition_def, set(srams))
    if not partitions or not inner:
        fail("no partition instances or no SRAMs inside the partition")

    boxes = []
    for _, _, px, py, porient in partitions:
        if porient != "N":
            fail(f"partition orientation {porient} is not handled")
        for _, master, sx, sy, sorient in inner:
            x0, y0, x1, y1 = outline(sx, sy, sorient, *sizes[master])
            boxes.append((px + x0, py + y0, px + x1, py + y1))

    def nested(points):
        return any(all(x0 <= x <= x1 and y0 <= y <= y1 for x, y in points)
                   for x0, y0, x1, y1 in boxes)

    counts = {}
    markers, declared = read_markers(args.markers)
    for category, points in markers:
        inside, outside = counts.get(category, (0, 0))
        if nested(points):
            counts[category] = (inside + 1, outside)
        else:
            counts[category] = (inside, outside + 1)

    print(f"{len(boxes)} kit SRAM outlines inside {len(partitions)} partition instances")
    print(f"{'Category':32s} {'Nested':>8s} {'Elsewhere':>10s}")
    for category in sorted(counts):
        print(f"{category:32s} {counts[category][0]:8d} {counts[category][1]:10d}")

    # A rule that the deck ran and that found nothing is declared without items.
    missing = [category for category in args.nested if category not in declared]
    if missing:
        fail(f"{', '.join(missing)} not among the rules of the marker files")
    stray = [category for category in args.nested if counts.get(category, (0, 0))[1]]
    if stray:
        fail(f"markers outside the nested SRAMs: {', '.join(stray)}")
    print("every marker of " + ", ".join(args.nested) + " lies inside a nested kit SRAM")


if __name__ == "__main__":
    main()
