#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_regions.py   placed cells against the floorplan regions
# ---------------------------------------------------------------------------

import argparse
import importlib.util
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def load_floorplan():
    path = os.path.join(ROOT, "flow", "floorplan.py")
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
# A cell that the shell lock bound (MTD_LOCK in the routed design) must be
# on its lock site, and every other constrained cell inside its region.

def check(netlist_path, variant, out=sys.stdout):
    floorplan = load_floorplan()
    regions = floorplan.regions_of(variant)
    try:
        with open(netlist_path) as handle:
            netlist = floorplan.netlist_from_json(json.load(handle))
    except (OSError, ValueError) as error:
        print("check_regions: %s" % error, file=out)
        return 1
    if not netlist.types:
        print("check_regions: no cells in %s" % netlist_path, file=out)
        return 1

    roots, _ = floorplan.groups_of(netlist)
    assigned = floorplan.assign_regions(netlist, regions, roots)

    inside = {region[0]: 0 for region in regions}
    locked = {region[0]: 0 for region in regions}
    outside = {region[0]: [] for region in regions}
    off_site = []
    for name in sorted(assigned):
        region = assigned[name]
        bel = netlist.bels.get(name)
        if bel is None:
            print("check_regions: cell %s has no NEXTPNR_BEL, not a placed design" % name, file=out)
            return 1
        location = floorplan.bel_location(bel)
        if location is None:
            print("check_regions: cell %s has an unparsed bel '%s'" % (name, bel), file=out)
            return 1
        site = netlist.attributes.get(name, {}).get("MTD_LOCK")
        if site is not None:
            locked[region[0]] += 1
            if site != bel:
                off_site.append((name, bel, site))
        elif floorplan.inside(region, *location):
            inside[region[0]] += 1
        else:
            outside[region[0]].append((name, location[0], location[1]))

    status = 0
    print("%-10s  %-30s  %8s  %8s  %8s" % ("Region", "Tiles (x0 y0 x1 y1)", "Locked", "Inside", "Outside"), file=out)
    for name, _, x0, y0, x1, y1, _ in regions:
        tiles = "%d %d %d %d" % (x0, y0, x1, y1)
        print("%-10s  %-30s  %8d  %8d  %8d" % (name, tiles, locked[name], inside[name], len(outside[name])), file=out)
        if locked[name] + inside[name] + len(outside[name]) == 0:
            print("check_regions: region %s holds no cell" % name, file=out)
            status = 1
        for cell, x, y in outside[name][:5]:
            print("    outside: %s at X%d/Y%d" % (cell, x, y), file=out)
        if outside[name]:
            status = 1
    for cell, bel, site in off_site[:10]:
        print("    off its lock site: %s at %s, locked at %s" % (cell, bel, site), file=out)
    if off_site:
        print("check_regions: %d locked cells off their lock sites" % len(off_site), file=out)
        status = 1
    print("check_regions: %s" % ("pass" if status == 0 else "FAIL"), file=out)
    return status


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# The cases are built from the region table, one cell a region at a corner
# of its rectangle, so they follow the table when a region moves.

def case_netlist(variant, move=None, unplace=None, drop=None, carry=None, lock=None, ram=None, ram_offset=0):
    floorplan = load_floorplan()
    regions = floorplan.regions_of(variant)
    cells = {}
    for name, _, x0, y0, x1, y1, prefixes in regions:
        if name == drop:
            continue
        x, y = (x1 + 1, y1) if name == move else (x0, y0)
        attributes = {} if name == unplace else {"NEXTPNR_BEL": "X%d/Y%d/SLICEA.K0" % (x, y)}
        if name == lock:
            site = "X%d/Y%d/SLICEA.K0" % (x1 + 3, y1)
            attributes = {"NEXTPNR_BEL": site, "MTD_LOCK": site}
            if name == move:
                attributes["MTD_LOCK"] = "X%d/Y%d/SLICEA.K0" % (x1 + 4, y1)
        cells[prefixes[0] + "cell_q"] = {"type": "TRELLIS_COMB", "attributes": attributes,
                                         "port_directions": {"FCI": "input"}, "connections": {}}

    # block RAM of a region in its block RAM row, or offset from it
    if ram is not None:
        region = [region for region in regions if region[0] == ram][0]
        row = floorplan.BLOCK_RAM_ROWS[ram] + ram_offset
        cells[region[6][0] + "memory"] = {"type": "DP16KD",
                                          "attributes": {"NEXTPNR_BEL": "X%d/Y%d/EBR0" % (region[2] + 10, row)},
                                          "port_directions": {}, "connections": {}}

    # packer-named carry cell chained into the first region's cell
    if carry is not None:
        name, _, x0, y0, x1, y1, prefixes = regions[0]
        x, y = (x0, y0) if carry == "inside" else (x1 + 1, y1)
        cells["$nextpnr_CCU2C_1$CCU2_COMB0"] = {"type": "TRELLIS_COMB",
                                                "attributes": {"NEXTPNR_BEL": "X%d/Y%d/SLICEA.K0" % (x, y)},
                                                "port_directions": {"FCO": "output"},
                                                "connections": {"FCO": [900]}}
        cells[prefixes[0] + "cell_q"]["connections"]["FCI"] = [900]
    return {"modules": {"mtd_top": {"attributes": {"top": "1"}, "cells": cells}}}


def self_test():
    import tempfile
    cases = [
        ("every cell inside",           "A", {},                                  0),
        ("one cell outside",            "A", {"move": "sdram"},                   1),
        ("one cell without a bel",      "A", {"unplace": "writer1"},              1),
        ("one region without cells",    "B", {"drop": "channel1"},                1),
        ("every cell inside",           "B", {},                                  0),
        ("carry cell in its chain",     "A", {"carry": "inside"},                 0),
        ("carry cell off its chain",    "A", {"carry": "outside"},                1),
        ("locked cell on its site",     "B", {"lock": "host"},                    0),
        ("locked cell off its site",    "B", {"lock": "host", "move": "host"},    1),
        ("block RAM in its row",        "A", {"ram": "host"},                     0),
        ("block RAM below its row",     "A", {"ram": "host", "ram_offset": 1},    1),
    ]
    failures = 0
    for title, variant, change, expected in cases:
        with tempfile.NamedTemporaryFile("w", suffix=".json", delete=False) as handle:
            json.dump(case_netlist(variant, **change), handle)
        with open(os.devnull, "w") as sink:
            status = check(handle.name, variant, out=sink)
        os.unlink(handle.name)
        verdict = "ok" if status == expected else "WRONG"
        print("self-test %-28s variant %s  status %d  expected %d  %s" % (title, variant, status, expected, verdict))
        failures += status != expected
    with open(os.devnull, "w") as sink:
        status = check(os.path.join(ROOT, "no_such_netlist.json"), "A", out=sink)
    print("self-test %-28s variant A  status %d  expected 1  %s" % ("missing netlist", status, "ok" if status else "WRONG"))
    failures += status != 1
    print("self-test: %d of %d cases wrong" % (failures, len(cases) + 1))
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
