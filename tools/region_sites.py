#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# region_sites.py   logic tiles and sites of each floorplan region
# ---------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOORPLAN = os.path.join(ROOT, "flow", "floorplan.py")

# nextpnr-ecp5 loads the device for a one-register design and runs this
# file as its pre-pack script, which counts the bels inside every region.
STUB = "module stub(input wire clk, input wire d, output reg q); always @(posedge clk) q <= d; endmodule\n"
TYPES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"]


def count(context):
    namespace = {}
    source = open(FLOORPLAN).read().split('if "ctx" in globals():')[0]
    exec(compile(source, FLOORPLAN, "exec"), namespace)
    regions = namespace["REGIONS"]
    inside = namespace["inside"]
    sites = {region[0]: {} for region in regions}
    tiles = {region[0]: set() for region in regions}
    for bel in context.getBels():
        location = context.getBelLocation(bel)
        bel_type = str(context.getBelType(bel))
        for region in regions:
            if inside(region, location.x, location.y):
                sites[region[0]][bel_type] = sites[region[0]].get(bel_type, 0) + 1
                if bel_type == "TRELLIS_COMB":
                    tiles[region[0]].add((location.x, location.y))
    print("%-10s %-8s %-16s %7s %s" % ("region", "variants", "x0 y0 x1 y1", "tiles", " ".join("%12s" % t for t in TYPES)))
    for region in regions:
        name = region[0]
        box = "%d %d %d %d" % tuple(region[2:6])
        print("%-10s %-8s %-16s %7d %s" % (name, region[1], box, len(tiles[name]),
                                          " ".join("%12d" % sites[name].get(t, 0) for t in TYPES)))


def main():
    with tempfile.TemporaryDirectory() as folder:
        design = os.path.join(folder, "stub.v")
        netlist = os.path.join(folder, "stub.json")
        with open(design, "w") as handle:
            handle.write(STUB)
        steps = [["yosys", "-q", "-p", "read_verilog %s; synth_ecp5 -top stub -json %s" % (design, netlist)],
                 ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--json", netlist,
                  "--pre-pack", os.path.abspath(__file__), "--pack-only", "-q"]]
        for step in steps:
            result = subprocess.run(step)
            if result.returncode != 0:
                print("region_sites: %s failed" % step[0], file=sys.stderr)
                return 1
    return 0


if "ctx" in globals():
    count(ctx)  # noqa: F821
elif __name__ == "__main__":
    sys.exit(main())
