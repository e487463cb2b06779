#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py : antenna ratios with the metal that joins a diffusion
# ============================================================================
# The kit's antenna deck clears a gate once any diffusion (a driver or a
# diode) lies on its net, even where only a higher metal joins it. Here a
# layer's area counts toward the cumulative ratio unless a diffusion is
# joined through that layer and those below it, and the metal and gates
# inside macros count as well. The deck is derived from the kit's own at
# run time and is never kept in the repository.

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

KIT_DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# Each edit must match exactly once, so that a changed deck stops the check
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("area(#{var}) / area)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
    ("script_dir = File.expand_path(File.dirname(__FILE__))", f"script_dir = '{KIT_DECKS}'"),
]

# Cumulative ratio of each rule's layer, named as the deck names it
RATIO_OF = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
            "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
            "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
            "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
            "TopVia2": "sum_v1_tv2"}
LAYERS = list(RATIO_OF)


def write_deck(path):
    text = (KIT_DECKS / "antenna.drc").read_text()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"antenna-strict: '{old}' found {count} times in the kit's deck, 1 expected")
        text = text.replace(old, new)
    path.write_text(text)


def read_items(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna-strict: cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        sys.exit(f"antenna-strict: {report} has no item list")

    # One entry per gate, with the first layer that breaks the limit
    gates = {}
    for item in items:
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.find("values")]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        if polygon is None:
            sys.exit(f"antenna-strict: item of {category} without a polygon")
        ratios = {}
        for value in values:
            if value.startswith("[#") and "] float: " in value:
                name, number = value[2:].split("] float: ")
                ratios[name] = float(number)
        layer = category.partition("_")[2]
        entry = gates.setdefault(polygon, {})
        entry[category] = ratios.get(RATIO_OF.get(layer, ""))
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    # KLayout reads relative names against the deck's folder
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "strict.drc"
    report = out / "antenna.lyrdb"
    if report.exists():
        report.unlink()
    if not Path(args.gds).is_file():
        sys.exit(f"antenna-strict: {args.gds} is missing")
    write_deck(deck)

    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}",
               "-rd", f"threads={args.threads}"]
    with open(out / "klayout.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"antenna-strict: KLayout ran over {args.timeout} s")
    if result.returncode != 0:
        sys.exit(f"antenna-strict: KLayout exited with {result.returncode}, see {out}/klayout.log")

    gates = read_items(report)
    for polygon, categories in sorted(gates.items()):
        first = min(categories, key=lambda name: LAYERS.index(name.partition("_")[2])
                    if name.partition("_")[2] in LAYERS else len(LAYERS))
        ratio = categories[first]
        figure = f"{ratio:.0f}" if ratio is not None else "?"
        print(f"{first:18s} ratio {figure:>6s}  gate {polygon[len('polygon: '):]}"
              f"  ({len(categories)} rules)")
    verdict = "FAIL" if gates else "PASS"
    print(f"ANTENNA STRICT {verdict}: {len(gates)} gates over the limit in {args.gds}")
    sys.exit(1 if gates else 0)


if __name__ == "__main__":
    main()
