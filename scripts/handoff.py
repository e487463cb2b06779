#!/usr/bin/env python3
# ============================================================================
# handoff.py : hand-off views of one routed build
# ============================================================================

import argparse
import collections
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains

CORNERS = ("slow", "typ", "fast")
LIBERTY_CORNERS = ("slow", "fast")
CHAINS = {"snf_part": 4, "snf_top": 20}
OBS_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SUPPLY_LAYER = "TopMetal1"
MACRO = re.compile(r"^\s*(RM_IHPSG13_\w+|snf_part)\s+\S+\s*\(", re.MULTILINE)


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read(path):
    with open(path, errors="replace") as handle:
        return handle.read()


# ---------------------------------------------------------------- inputs
# Each entry is (handoff path, source, databases it must not be older than,
# required). The first database is the one the file comes from.

def inputs(build):
    part = os.path.join(build, "snf_part")
    top = os.path.join(build, "snf_top")
    part_odb = os.path.join(part, "6_final.odb")
    top_odb = os.path.join(top, "6_final.odb")
    views = os.path.join(part, "views")
    entries = [
        ("gds/snf_part.gds", os.path.join(part, "6_final.gds"), [part_odb], True),
        ("gds/snf_top.gds", os.path.join(top, "6_final.gds"), [top_odb, os.path.join(part, "6_final.gds")], True),
        ("abstract/snf_part.lef", os.path.join(views, "snf_part.lef"), [part_odb], True),
    ]
    for corner in CORNERS:
        required = corner in LIBERTY_CORNERS
        entries.append(("abstract/snf_part_%s.lib" % corner, os.path.join(views, "snf_part_%s.lib" % corner),
                        [part_odb], required))
        entries.append(("abstract/snf_part_%s.insertion" % corner,
                        os.path.join(views, "snf_part_%s.insertion" % corner), [part_odb], required))
        entries.append(("abstract/snf_part_%s_latency.rpt" % corner,
                        os.path.join(views, "snf_part_%s_latency.rpt" % corner), [part_odb], required))
    for level, odb in (("snf_part", part_odb), ("snf_top", top_odb)):
        entries.append(("netlist/%s.v" % level, os.path.join(build, level, "6_final.v"), [odb], True))
        for corner in CORNERS:
            entries.append(("spef/%s_%s.spef" % (level, corner),
                            os.path.join(build, level, "6_final_%s.spef" % corner), [odb], True))
    entries.append(("checks/rule_counts.rpt", os.path.join(build, "checks", "rule_counts", "rule_counts.rpt"),
                    [top_odb, part_odb], True))
    entries.append(("checks/level_figures.rpt", os.path.join(build, "checks", "level_figures", "level_figures.rpt"),
                    [top_odb, part_odb], True))
    return part_odb, top_odb, entries


def check_files(entries, databases, problems):
    present = []
    for database in databases:
        if not os.path.isfile(database) or os.path.getsize(database) == 0:
            problems.append("missing or empty database %s" % database)
    for target, source, references, required in entries:
        if not os.path.exists(source):
            if required:
                problems.append("missing %s" % source)
            continue
        if os.path.getsize(source) == 0:
            problems.append("empty %s" % source)
            continue
        for reference in references:
            if os.path.exists(reference) and os.path.getmtime(source) < os.path.getmtime(reference):
                problems.append("%s is older than %s" % (source, reference))
        present.append((target, source, references))
    return present


# ---------------------------------------------------------------- constraints
# The modes and their files are read from the sign-off configurations. Each
# file must hash as the level's sign-off run recorded it.

def constraints(problems):
    entries = []
    for level in CHAINS:
        with open(os.path.join("signoff", level + ".toml"), "rb") as handle:
            modes = tomllib.load(handle).get("mode", [])
        if not modes:
            problems.append("signoff/%s.toml names no mode" % level)
        for mode in modes:
            for order, sdc in enumerate(mode["sdc"], 1):
                target = "sdc/%s_%s/%d_%s" % (level, mode["name"], order, os.path.basename(sdc))
                if not os.path.isfile(sdc) or os.path.getsize(sdc) == 0:
                    problems.append("missing or empty %s" % sdc)
                    continue
                entries.append((target, sdc, []))
    return entries


def compare_signoff(build, entries, problems):
    sources = {source for _, source, _ in entries}
    for level in CHAINS:
        report = os.path.join(build, "signoff", level, "report.json")
        if not os.path.isfile(report):
            problems.append("missing sign-off report %s" % report)
            continue
        with open(report) as handle:
            recorded = json.load(handle).get("inputs", {})
        recorded = {os.path.join(build, key[len("build/"):]) if key.startswith("build/") else key: digest
                    for key, digest in recorded.items()}
        needed = [os.path.join(build, level, "6_final.odb")]
        needed += sorted(source for source in sources if source.startswith("sdc/%s_" % level))
        for path in needed:
            if path not in recorded:
                problems.append("%s is not among the inputs of %s" % (path, report))
        for path, digest in sorted(recorded.items()):
            if path not in needed and path not in sources or not os.path.isfile(path):
                continue
            if sha256(path) != digest:
                problems.append("%s differs from the file signed off in %s" % (path, report))


# ---------------------------------------------------------------- contents

def check_lef(path, damage, problems):
    text = read(path)
    if damage:
        text = re.sub(r"(USE POWER ;\s*PORT\s*LAYER) %s" % SUPPLY_LAYER, r"\1 Metal5", text)
        text = re.sub(r"(\n\s*OBS\b.*?)LAYER Metal3 ;", r"\1LAYER Metal2 ;", text, flags=re.S)
    pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    signals = [name for name, body in pins if re.search(r"USE\s+(POWER|GROUND)", body) is None]
    if not signals:
        problems.append("%s has no signal pins" % path)
    for use in ("POWER", "GROUND"):
        supplies = [body for _, body in pins if re.search(r"USE\s+%s\b" % use, body)]
        if not any(re.search(r"LAYER\s+%s\s*;" % SUPPLY_LAYER, body) for body in supplies):
            problems.append("%s has no %s pin on %s" % (path, use.lower(), SUPPLY_LAYER))
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", text, re.S | re.M)
    layers = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    for layer in OBS_LAYERS:
        if layer not in layers:
            problems.append("%s has no obstruction on %s" % (path, layer))


def check_liberty(path, problems):
    if re.search(r'^\s*cell\s*\(\s*"?snf_part"?\s*\)', read(path), re.M) is None:
        problems.append("%s holds no cell snf_part" % path)


def netlist_masters(path):
    return collections.Counter(MACRO.findall(read(path)))


def placements(layout, cell, targets, descend):
    counts = collections.Counter()
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        number = instance.cell_inst.size()
        if child.name in targets:
            counts[child.name] += number
        if child.name in descend:
            for name, count in placements(layout, child, targets, descend).items():
                counts[name] += number * count
    return counts


# The top GDS counts as merged when the partition and every SRAM are real
# cells, not ghosts left by unresolved references, placed as often as the
# netlists instance them.
def check_gds(path, level, expected, damage, problems):
    layout = db.Layout()
    layout.read(path)
    if damage:
        layout.cell("snf_part").prune_subcells()
        layout.cell("snf_part").clear_shapes()
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        problems.append("%s has top cells %s, not %s" % (path, ", ".join(tops) or "none", level))
        return
    for name in expected:
        cell = layout.cell(name)
        if cell is None or cell.is_ghost_cell() or cell.is_empty():
            problems.append("%s holds no layout of %s" % (path, name))
    found = placements(layout, layout.cell(level), set(expected), {"snf_part"})
    for name, count in sorted(expected.items()):
        if found[name] != count:
            problems.append("%s places %s %d times, the netlists %d" % (path, name, found[name], count))


def check_netlist(path, level, supplied, problems):
    header = re.search(r"^module\s+%s\b(.*?)\);" % level, read(path), re.S | re.M)
    ports = set(re.findall(r"\b(VDD|VSS)\b", header.group(1))) if header else set()
    if header is None:
        problems.append("%s holds no module %s" % (path, level))
    elif supplied and ports != {"VDD", "VSS"}:
        problems.append("%s lacks supply ports" % path)
    elif not supplied and ports:
        problems.append("%s has supply ports" % path)


# ---------------------------------------------------------------- supply netlists

def write_supply_netlist(odb, netlist, threads):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "netlist.tcl")
        with open(script, "w") as handle:
            handle.write("read_db {%s}\nwrite_verilog -include_pwr_gnd {%s}\n" % (odb, netlist))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
                                 "-log", netlist + ".log", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
        raise HandoffError("openroad could not write %s:\n%s" % (netlist, result.stdout[-2000:]))
    os.remove(netlist + ".log")


# ---------------------------------------------------------------- scan chains

def scan_map(level, netlists, out_dir):
    modules = scan_chains.parse(netlists)
    scan_chains.index_drivers(modules)
    blocks = {name for cell, name, _ in modules[level].instances if cell in modules}
    cache = {}
    rows = []
    order = []
    for chain in range(CHAINS[level]):
        result = scan_chains.trace(modules, modules[level], "scan_out[%d]" % chain, cache)
        if result["start"] != "scan_in[%d]" % chain:
            raise HandoffError("%s: scan_out[%d] is fed from %s" % (level, chain, result["start"]))
        inner = [flop.split("/")[0] for flop in result["flops"] if flop.split("/")[0] in blocks]
        rows.append([level, chain, "scan_in[%d]" % chain, "scan_out[%d]" % chain, len(result["flops"]),
                     len(result["flops"]) - len(inner), " ".join(sorted(set(inner))) or "-",
                     result["lockups"], result["inversions"]])
        order.append("chain %d scan_in[%d] length %d" % (chain, chain, len(result["flops"])))
        order.extend("  " + flop for flop in result["flops"])

    with open(os.path.join(out_dir, "%s_chains.csv" % level), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "chain", "scan_in", "scan_out", "length", "own_flops", "partition",
                         "lockups", "inversions"])
        writer.writerows(rows)
    with open(os.path.join(out_dir, "%s_scan_order.txt" % level), "w") as handle:
        handle.write("\n".join(order) + "\n")
    return rows


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--damage", action="store_true", help="damage the LEF and the top GDS in memory")
    arguments = parser.parse_args()
    build = os.path.normpath(arguments.build)
    out = arguments.out
    shutil.rmtree(out, ignore_errors=True)

    # Files, ages and sign-off hashes
    problems = []
    part_odb, top_odb, entries = inputs(build)
    present = check_files(entries, [part_odb, top_odb], problems)
    present += constraints(problems)
    sources = {source for _, source, _ in present}
    for source in (os.path.join(build, "checks", name, name + ".rpt") for name in ("rule_counts", "level_figures")):
        for database in ("snf_part/6_final.odb", "snf_top/6_final.odb"):
            if source in sources and database not in read(source):
                problems.append("%s does not name %s" % (source, database))

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True, check=True).stdout
    tree = "dirty" if status.strip() else "clean"
    compare_signoff(build, present, problems)

    # Abstract, layouts and netlists
    part_netlist = os.path.join(build, "snf_part", "6_final.v")
    top_netlist = os.path.join(build, "snf_top", "6_final.v")
    lef = os.path.join(build, "snf_part", "views", "snf_part.lef")
    if lef in sources:
        check_lef(lef, arguments.damage, problems)
    for source in sorted(sources):
        if source.endswith(".lib"):
            check_liberty(source, problems)
    for level, netlist in (("snf_part", part_netlist), ("snf_top", top_netlist)):
        if netlist in sources:
            check_netlist(netlist, level, False, problems)

    if part_netlist in sources and top_netlist in sources:
        part_masters = netlist_masters(part_netlist)
        top_masters = netlist_masters(top_netlist)
        for name, count in part_masters.items():
            top_masters[name] += count * top_masters["snf_part"]
        for level, masters in (("snf_part", part_masters), ("snf_top", top_masters)):
            gds = os.path.join(build, level, "6_final.gds")
            if gds in sources:
                check_gds(gds, level, masters, arguments.damage and level == "snf_top", problems)

    if problems:
        for problem in problems:
            print("handoff: %s" % problem, file=sys.stderr)
        print("handoff: FAIL, %d problems, nothing handed off" % len(problems), file=sys.stderr)
        return 1

    # Copies
    origin = {}
    try:
        for target, source, references in present:
            destination = os.path.join(out, target)
            os.makedirs(os.path.dirname(destination), exist_ok=True)
            shutil.copy2(source, destination)
            origin[target] = " ".join(references) if references else source

        # Netlists with supply pins
        for level, odb in (("snf_part", part_odb), ("snf_top", top_odb)):
            target = "netlist/%s_supply.v" % level
            write_supply_netlist(odb, os.path.join(out, target), arguments.threads)
            check_netlist(os.path.join(out, target), level, True, problems)
            origin[target] = odb

        # Scan chain maps
        os.makedirs(os.path.join(out, "scan"))
        scan_map("snf_part", [part_netlist], os.path.join(out, "scan"))
        top_rows = scan_map("snf_top", [top_netlist, part_netlist], os.path.join(out, "scan"))
        for level, netlists in (("snf_part", part_netlist), ("snf_top", top_netlist + " " + part_netlist)):
            origin["scan/%s_chains.csv" % level] = netlists
            origin["scan/%s_scan_order.txt" % level] = netlists
        if problems:
            raise HandoffError("\n".join(problems))
    except (HandoffError, scan_chains.TraceError, OSError) as error:
        shutil.rmtree(out, ignore_errors=True)
        for line in str(error).splitlines():
            print("handoff: %s" % line, file=sys.stderr)
        print("handoff: FAIL, nothing handed off", file=sys.stderr)
        return 1

    # Manifest
    with open(os.path.join(out, "manifest.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "bytes", "sha256", "source", "run", "commit", "tree"])
        for target in sorted(origin):
            path = os.path.join(out, target)
            writer.writerow([target, os.path.getsize(path), sha256(path), origin[target], arguments.run, commit, tree])

    lengths = [row[4] for row in top_rows]
    print("handoff: %d files in %s, run %s, commit %s (%s)" % (len(origin) + 1, out, arguments.run, commit[:12], tree))
    print("handoff: chains of the assembled top %d to %d flops, ratio %.3f"
          % (min(lengths), max(lengths), max(lengths) / min(lengths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
