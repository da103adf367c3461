#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_regions.py   placed cells against the floorplan regions
# ---------------------------------------------------------------------------

import argparse
import importlib.util
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def load_floorplan():
    path = os.path.join(ROOT, "flow", "floorplan.py")
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def bel_location(text):
    match = re.match(r"X(\d+)/Y(\d+)/", text)
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def check(netlist_path, variant, out=sys.stdout):
    floorplan = load_floorplan()
    regions = floorplan.regions_of(variant)
    with open(netlist_path) as handle:
        netlist = json.load(handle)

    top = None
    for module in netlist.get("modules", {}).values():
        if module.get("attributes", {}).get("top") is not None or top is None:
            top = module
    if top is None or not top.get("cells"):
        print("check_regions: no cells in %s" % netlist_path, file=out)
        return 1

    cells = [name for name, cell in top["cells"].items() if cell.get("type") in floorplan.PLACEABLE]
    users = {}
    for name, cell in top["cells"].items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port, "input") == "input":
                for bit in bits:
                    users.setdefault(bit, []).append((name, port))
    links = []
    for name, cell in top["cells"].items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) != "output":
                continue
            for bit in bits:
                for user, user_port in users.get(bit, []):
                    if floorplan.is_cluster_link(port, user_port):
                        links.append((name, user))
    assigned = floorplan.assign_regions(cells, links, regions)

    inside = {region[0]: 0 for region in regions}
    outside = {region[0]: [] for region in regions}
    for name, region in assigned.items():
        bel = top["cells"][name].get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            print("check_regions: cell %s has no NEXTPNR_BEL, not a placed design" % name, file=out)
            return 1
        location = bel_location(bel)
        if location is None:
            print("check_regions: cell %s has an unparsed bel '%s'" % (name, bel), file=out)
            return 1
        x, y = location
        if region[2] <= x <= region[4] and region[3] <= y <= region[5]:
            inside[region[0]] += 1
        else:
            outside[region[0]].append((name, x, y))

    status = 0
    print("%-10s  %-22s  %8s  %8s" % ("Region", "Tiles (x0 y0 x1 y1)", "Inside", "Outside"), file=out)
    for name, _, x0, y0, x1, y1, _ in regions:
        print("%-10s  %-22s  %8d  %8d" % (name, "%d %d %d %d" % (x0, y0, x1, y1),
                                          inside[name], len(outside[name])), file=out)
        if inside[name] + len(outside[name]) == 0:
            print("check_regions: region %s holds no cell" % name, file=out)
            status = 1
        for cell, x, y in outside[name][:5]:
            print("    outside: %s at X%d/Y%d" % (cell, x, y), file=out)
        if outside[name]:
            status = 1
    print("check_regions: %s" % ("pass" if status == 0 else "FAIL"), file=out)
    return status


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# The cases are built from the region table, one cell a region at a corner,
# so they follow the table when a region moves.

def case_netlist(variant, move=None, unplace=None, drop=None, carry=None):
    floorplan = load_floorplan()
    regions = floorplan.regions_of(variant)
    cells = {}
    for name, _, x0, y0, x1, y1, prefixes in regions:
        if name == drop:
            continue
        x, y = (x1 + 1, y1) if name == move else (x0, y0)
        attributes = {} if name == unplace else {"NEXTPNR_BEL": "X%d/Y%d/SLICEA" % (x, y)}
        cells[prefixes[0] + "cell_q"] = {"type": "TRELLIS_COMB", "attributes": attributes,
                                         "port_directions": {"FCI": "input"}, "connections": {}}

    # packer-named carry cell chained into the first region's cell
    if carry is not None:
        name, _, x0, y0, x1, y1, prefixes = regions[0]
        x, y = (x0, y0) if carry == "inside" else (x1 + 1, y1)
        cells["$nextpnr_CCU2C_1$CCU2_COMB0"] = {"type": "TRELLIS_COMB",
                                                "attributes": {"NEXTPNR_BEL": "X%d/Y%d/SLICEA" % (x, y)},
                                                "port_directions": {"FCO": "output"},
                                                "connections": {"FCO": [900]}}
        cells[prefixes[0] + "cell_q"]["connections"]["FCI"] = [900]
    return {"modules": {"mtd_top": {"attributes": {"top": "1"}, "cells": cells}}}


def self_test():
    import tempfile
    cases = [
        ("every cell inside",        "A", {},                     0),
        ("one cell outside",         "A", {"move": "sdram"},      1),
        ("one cell without a bel",   "A", {"unplace": "camera1"}, 1),
        ("one region without cells", "B", {"drop": "channel1"},   1),
        ("every cell inside",        "B", {},                     0),
        ("carry cell in its chain",  "A", {"carry": "inside"},    0),
        ("carry cell off its chain", "A", {"carry": "outside"},   1),
    ]
    failures = 0
    for title, variant, change, expected in cases:
        with tempfile.NamedTemporaryFile("w", suffix=".json", delete=False) as handle:
            json.dump(case_netlist(variant, **change), handle)
        with open(os.devnull, "w") as sink:
            status = check(handle.name, variant, out=sink)
        os.unlink(handle.name)
        verdict = "ok" if status == expected else "WRONG"
        print("self-test %-26s variant %s  status %d  expected %d  %s" % (title, variant, status, expected, verdict))
        failures += status != expected
    print("self-test: %d of %d cases wrong" % (failures, len(cases)))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--variant", choices=["A", "B"])
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.netlist or not args.variant:
        parser.error("--netlist and --variant are needed")
    return check(args.netlist, args.variant)


if __name__ == "__main__":
    sys.exit(main())
