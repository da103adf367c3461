# ---------------------------------------------------------------------------
# floorplan.py   placement regions of the shell and the channel cores
# ---------------------------------------------------------------------------
# nextpnr-ecp5 runs this file with --pre-place, with MTD_VARIANT set to A or
# B. tools/check_regions.py imports the same table to check a placed design.

import os
import sys

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# Rectangles in tile columns (x, 0 to 126) and rows (y, 0 to 95), both ends
# inclusive. Regions may overlap. A cell takes the region of the first
# prefix that starts its name. A shell region reaches the edge of its banks.

REGIONS = [
    # name            variants  x0   y0   x1   y1   cell name prefixes
    ("camera0",       "AB",      0,   0,  30,  50,  ["shell.camera[0].capture.", "shell.camera[0].sync_cam."]),
    ("camera1",       "AB",      0,  40,  30,  95,  ["shell.camera[1].capture.", "shell.camera[1].sync_cam."]),
    ("sdram",         "AB",     90,   0, 126,  95,  ["shell.write_port[", "shell.segment_port[",
                                                     "shell.video_port.", "shell.arbiter.",
                                                     "shell.controller.", "shell.phy."]),
    ("host",          "AB",      0,   0,  90,  40,  ["shell.registers.", "shell.receive.", "shell.transmit.",
                                                     "shell.status.", "shell.events.", "shell.list[",
                                                     "shell.bus_request_stage.", "shell.bus_reply_stage.",
                                                     "shell.camera[0].health.", "shell.camera[1].health."]),
    ("video",         "AB",     40,   0, 126,  40,  ["shell.video.", "shell.video_phy.", "shell.select.",
                                                     "shell.good_crossing."]),
    ("core",          "A",       0,   0, 126,  95,  ["channel[0].core."]),
    ("channel0",      "B",       0,   0, 126,  68,  ["channel[0].core."]),
    ("channel1",      "B",       0,  27, 126,  95,  ["channel[1].core."]),
]


def regions_of(variant):
    return [region for region in REGIONS if variant in region[1]]


def region_of(name, regions):
    for region in regions:
        for prefix in region[6]:
            if name.startswith(prefix):
                return region
    return None


# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------
# The packer places some cells as one macro: a carry chain joined by FCO to
# FCI, a register with the LUT that feeds its DI in one slice, and a
# distributed RAM with its write port. It names some of these cells after
# itself ($nextpnr_CCU2C_...), and a macro whose cells take two regions can
# never be placed, so the legaliser searches without end. The cells joined
# by these ports are grouped, and every cell of a group takes the region
# that most of its named cells have.

def is_cluster_link(driver_port, user_port):
    if driver_port == "FCO":
        return user_port == "FCI"
    if driver_port == "F":
        return user_port == "DI"
    if driver_port.startswith(("WDO", "WADO")):
        return user_port.startswith(("WD", "WAD"))
    return False


def assign_regions(cells, links, regions):
    parent = {name: name for name in cells}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for source, sink in links:
        parent[root(source)] = root(sink)

    votes = {}
    for name in cells:
        region = region_of(name, regions)
        if region is not None:
            group = votes.setdefault(root(name), {})
            group[region[0]] = group.get(region[0], 0) + 1

    by_name = {region[0]: region for region in regions}
    assigned = {}
    for name in cells:
        group = votes.get(root(name))
        if group:
            assigned[name] = by_name[max(sorted(group), key=group.get)]
    return assigned


# ---------------------------------------------------------------------------
# Pre-place step
# ---------------------------------------------------------------------------
# Only logic, RAM and multiplier cells take a region. I/O registers, PLL and
# global buffers are bound to their sites by the packer or the placer, and a
# region without their site would leave the legaliser searching forever.
# Every region must receive cells, so a renamed instance stops the run
# instead of leaving its unit unplaced by the plan.

PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}

def apply(context, variant):
    regions = regions_of(variant)
    for name, _, x0, y0, x1, y1, _ in regions:
        context.createRectangularRegion(name, x0, y0, x1, y1)

    cells = []
    links = []
    for name, cell in context.cells:
        if str(cell.type) in PLACEABLE:
            cells.append(name)
        for port_name, port in cell.ports:
            if port.net is None or port.net.driver.cell is None:
                continue
            if str(port.net.driver.cell.name) != name or str(port.net.driver.port) != str(port_name):
                continue
            for user in port.net.users:
                if is_cluster_link(str(port_name), str(user.port)):
                    links.append((name, str(user.cell.name)))

    counts = {region[0]: 0 for region in regions}
    for name, region in assign_regions(cells, links, regions).items():
        context.constrainCellToRegion(name, region[0])
        counts[region[0]] += 1

    for name, count in counts.items():
        print("floorplan: region %-10s %6d cells" % (name, count))
    empty = [name for name, count in counts.items() if count == 0]
    if empty:
        print("floorplan: no cells matched region(s) %s" % ", ".join(empty))
        sys.exit(1)


if "ctx" in globals():
    variant = os.environ.get("MTD_VARIANT", "")
    if variant not in ("A", "B"):
        print("floorplan: MTD_VARIANT must be A or B, not '%s'" % variant)
        sys.exit(1)
    apply(ctx, variant)  # noqa: F821
