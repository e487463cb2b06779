# ============================================================================
# gds.py : stream-out of a routed DEF with the kit's layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")

# ---------------------------------------------------------------- vias
# KLayout drops a via that no LEF or DEF defines with only a warning, so
# every via that a route names must be defined before the DEF is read.
def defined_vias():
    names = set()
    for path in args.lef:
        with open(path) as lef:
            names.update(re.findall(r"^\s*VIA\s+(\S+)", lef.read(), re.MULTILINE | re.IGNORECASE))
    return names


def routed_vias(text):
    used = set()
    keywords = {"NEW", "MASK", "RECT", "VIRTUAL", "SHAPE", "STYLE"}
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.MULTILINE | re.DOTALL)
        if match:
            used.update(re.findall(r"\)\s+([A-Za-z_][^\s;()]*)", match.group(1)))
    return used - keywords


with open(args.def_file) as def_text:
    text = def_text.read()
known = defined_vias()
section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.MULTILINE | re.DOTALL)
if section:
    known.update(re.findall(r"^\s*-\s+(\S+)", section.group(1), re.MULTILINE))
missing = sorted(routed_vias(text) - known)
if missing:
    sys.exit(f"gds: vias without a definition: {' '.join(missing)}")
del text

# ---------------------------------------------------------------- DEF
# Every path is given absolute. The technology file names its LEF and map
# files relative to the DEF's folder, and a DEF read from elsewhere then
# loses its vias with no more than a warning.
tech = db.Technology()
tech.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(tech_dir, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# ---------------------------------------------------------------- cell layouts
# Cells drawn from their LEF are emptied and filled again from the kit's GDS.
# Via cells made from the DEF are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

# ---------------------------------------------------------------- checks
errors = []
# The SRAMs' bit-cell placeholders are empty in the kit's own GDS.
placeholders = "RM_IHPSG13_"
for cell in merged.each_cell():
    if cell.is_empty() and not (cell.name.startswith(placeholders) and "BITKIT" in cell.name):
        errors.append(f"cell {cell.name} is empty")
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")

via_cells = [cell for cell in merged.each_cell() if cell.name.startswith("VIA_")]
via_count = 0
for instance in merged_top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        via_count += instance.size()
if not via_cells or via_count == 0:
    errors.append("no signal vias in the top cell")

for error in errors:
    print(f"gds: {error}", file=sys.stderr)
if errors:
    sys.exit(1)

merged.write(args.out)
print(f"gds: {args.out}, {len(via_cells)} via masters, {via_count} via instances")
