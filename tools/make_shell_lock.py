#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_shell_lock.py   shell lock file from a routed reference design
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
# Paths inside a macro
# ---------------------------------------------------------------------------
# Breadth first from the anchor over the macro's links, so every cell gets
# the shortest path and the paths of one macro share their first steps.

def paths_from(netlist, anchor, members):
    member_set = set(members)
    paths = {anchor: ""}
    queue = [anchor]
    while queue:
        name = queue.pop(0)
        steps = []
        for source, source_port, sink, sink_port in netlist.links_of.get(name, []):
            if source == name and sink in member_set:
                steps.append((sink, "%s>%s" % (source_port, sink_port)))
            if sink == name and source in member_set:
                steps.append((source, "%s<%s" % (sink_port, source_port)))
        for neighbour, step in sorted(steps):
            if neighbour in paths or not step[0].isalpha():
                continue
            path = FLOORPLAN.compress(FLOORPLAN.expand(paths[name]) + [step])
            if FLOORPLAN.follow(netlist, anchor, path) == neighbour:
                paths[neighbour] = path
                queue.append(neighbour)
    return paths


# ---------------------------------------------------------------------------
# Lock
# ---------------------------------------------------------------------------

# Only the hard cells are held by default. The flow cannot hold a LUT whose
# name synthesis generates, and a register held without the LUTs around it
# pulls its logic apart: the full lock of 16,095 cells took the system clock
# of variant B from 131.75 MHz placed freely to 111 to 119 MHz.
HARD_KINDS = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL", "DP16KD", "MULT18X18D"}


def make_lock(netlist_path, variant, reference, command, logic=False):
    with open(netlist_path) as handle:
        netlist = FLOORPLAN.netlist_from_json(json.load(handle))
    if not netlist.types:
        raise ValueError("no cells in %s" % netlist_path)
    netlist.links_of = {}
    for link in netlist.links:
        netlist.links_of.setdefault(link[0], []).append(link)
        netlist.links_of.setdefault(link[2], []).append(link)

    roots, groups = FLOORPLAN.groups_of(netlist)
    regions = FLOORPLAN.regions_of(variant)
    assigned = FLOORPLAN.assign_regions(netlist, regions, roots)

    lines = []
    held = {}
    unheld = {}
    unreached = {}
    left = {}
    outside = {}
    number = 0
    for root in sorted(groups):
        members = groups[root]
        shell = [name for name in members if FLOORPLAN.is_shell(name, netlist.types[name])]
        if not shell:
            continue
        for name in members:
            if netlist.bels.get(name) is None:
                raise ValueError("cell %s has no NEXTPNR_BEL, not a placed design" % name)
        if not logic and any(netlist.types[name] not in HARD_KINDS for name in members):
            for name in members:
                left[netlist.types[name]] = left.get(netlist.types[name], 0) + 1
            continue
        stable = [name for name in members if FLOORPLAN.is_stable(name)]
        if not stable:
            for name in members:
                unheld[netlist.types[name]] = unheld.get(netlist.types[name], 0) + 1
            continue

        anchor = stable[0]
        paths = paths_from(netlist, anchor, members)
        if any(name not in paths and not FLOORPLAN.is_stable(name) for name in members):
            for name in members:
                unreached[netlist.types[name]] = unreached.get(netlist.types[name], 0) + 1
            continue

        number += 1
        for name in members:
            cell_type = netlist.types[name]
            if FLOORPLAN.is_stable(name):
                lines.append("%d\t%s\t%s\t%s" % (number, cell_type, netlist.bels[name], name))
            else:
                lines.append("%d\t%s\t%s\t%s\t%s" % (number, cell_type, netlist.bels[name], anchor, paths[name]))
            held[cell_type] = held.get(cell_type, 0) + 1
            region = assigned.get(name)
            location = FLOORPLAN.bel_location(netlist.bels[name])
            if region is not None and location is not None and not FLOORPLAN.inside(region, *location):
                outside[region[0]] = outside.get(region[0], 0) + 1

    header = [
        "# " + "-" * 75,
        "# shell_lock.txt   sites of the shell's cells, generated",
        "# " + "-" * 75,
        "# Generated by tools/make_shell_lock.py, do not edit. Command:",
        "#   " + command,
        "# Reference: " + reference,
        "# Fields: lock group, cell type, bel, cell name or anchor name, path from",
        "# the anchor. A lock group is one macro of the reference.",
        "#",
        "# %-16s %8s %12s %12s %12s" % ("cell type", "held", "not stable", "unreached", "logic"),
    ]
    for cell_type in sorted(set(held) | set(unheld) | set(unreached) | set(left)):
        header.append("# %-16s %8d %12d %12d %12d" % (cell_type, held.get(cell_type, 0), unheld.get(cell_type, 0),
                                                      unreached.get(cell_type, 0), left.get(cell_type, 0)))
    if outside:
        header.append("# Held cells outside their region of the current region table:")
        items = ["%s %d" % item for item in sorted(outside.items())]
        for start in range(0, len(items), 6):
            header.append("#   " + ", ".join(items[start:start + 6]))
    return header, lines, held, unheld, unreached, outside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed reference design of variant B")
    parser.add_argument("--reference", required=True, help="text naming the reference run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--variant", default="B", choices=["A", "B"])
    parser.add_argument("--logic", action="store_true", help="hold the shell's LUTs and registers too")
    args = parser.parse_args()

    command = "python3 tools/make_shell_lock.py --netlist %s --reference '%s' --out %s%s" % (
        args.netlist, args.reference, args.out, " --logic" if args.logic else "")
    try:
        header, lines, held, unheld, unreached, outside = make_lock(args.netlist, args.variant, args.reference, command,
                                                                    args.logic)
    except (OSError, ValueError) as error:
        print("make_shell_lock: %s" % error)
        return 1
    if not lines:
        print("make_shell_lock: no shell cell can be held")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    for line in header[9:]:
        print(line[2:])
    print("make_shell_lock: %d cells written to %s" % (len(lines), args.out))
    return 0


FLOORPLAN = load_floorplan()

if __name__ == "__main__":
    sys.exit(main())
