# ---------------------------------------------------------------------------
# floorplan.py   placement regions and shell lock of both variants
# ---------------------------------------------------------------------------
# nextpnr-ecp5 runs this file twice, with MTD_VARIANT set to A or B: with
# --pre-place, where no logic cell is placed yet, and with --pre-route, where
# every cell is. The checks and the lock generator import the same tables.

import os
import re
import sys

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# Rectangles in tile columns (x, 0 to 126) and rows (y, 0 to 95), both ends
# inclusive. Logic tiles lie in columns 2 to 124 and rows 2 to 93, except
# the block RAM rows 22, 46, 70 and 82 and the multiplier rows 10, 34 and
# 58. A cell takes the region of the first prefix that starts its name.
# Regions may overlap.
#
# The cameras take no region. Their capture runs on three clocks with a
# crossing reset on each, its single registers of those resets were clamped
# to the edge of a camera region, and the heap and static legalisers then
# ripped them and their neighbours up without end. The input registers sit in
# the I/O logic at the balls, which keeps the capture beside its bank.
#
# Each region is one rectangle. The placer's refinement looks for a cell's
# next bel within three tiles of its position clamped into the region's
# bounding box, so a cell pushed into the gap of a region made of two
# rectangles would search that gap without end.

REGIONS = [
    # name        variants   x0   y0   x1   y1   cell name prefixes
    ("writer0",   "AB",      60,  23, 100,  45,  ["shell.camera[0].writer.", "shell.reset_branch_writer0_"]),
    ("writer1",   "AB",      60,  45, 100,  80,  ["shell.camera[1].writer.", "shell.reset_branch_writer1_"]),
    ("sdram",     "AB",      90,   0, 126,  95,  ["shell.write_port[", "shell.segment_port[",
                                                  "shell.video_port.", "shell.arbiter.",
                                                  "shell.controller.", "shell.phy.",
                                                  "shell.reset_branch_sdram_"]),
    ("host",      "AB",       0,   0,  90,  20,  ["shell.registers.", "shell.receive.", "shell.transmit.",
                                                  "shell.status.", "shell.events.", "shell.list[",
                                                  "shell.bus_request_stage.", "shell.bus_reply_stage.",
                                                  "shell.camera[0].health.", "shell.camera[1].health.",
                                                  "shell.management.",
                                                  "shell.unfitted[", "shell.gate[", "shell.sync_time.",
                                                  "shell.reset_branch_host_"]),
    ("video",     "AB",      40,   0, 126,  20,  ["shell.video.", "shell.video_phy.", "shell.select.",
                                                  "shell.good_crossing.", "shell.sync_video_enable.",
                                                  "shell.i2c[2].", "shell.reset_branch_video_"]),
    ("core",      "A",        0,  23, 126,  95,  ["channel[0].core."]),
    ("channel0",  "B",        0,  23,  70,  95,  ["channel[0].core."]),
    ("channel1",  "B",       56,  23, 126,  95,  ["channel[1].core."]),
]


# The shell regions of the top rows end two rows above block RAM row 22,
# which holds their block RAMs, and writer 0 starts below it, so that none
# of their registers lies in the hold band of row 21 (section Hold spacing).
# Their block RAMs take a second region of their columns of row 22, so a run
# without the lock still finds sites for them. A region of logic cells with
# those sites added took the annealer ten minutes an iteration.

BLOCK_RAM_ROWS = {
    "writer0":  22,
    "host":     22,
    "video":    22,
}


def regions_of(variant):
    return [region for region in REGIONS if variant in region[1]]


# Cells under these prefixes take no region although a region prefix starts
# their name. The register file's configuration crossings load the wide
# configuration of each channel and stretched across the whole host region
# between the register file and the channel.

NO_REGION = ["shell.registers.crossing["]


def region_of(name, regions):
    if any(name.startswith(prefix) for prefix in NO_REGION):
        return None
    for region in regions:
        for prefix in region[6]:
            if name.startswith(prefix):
                return region
    return None


def inside(region, x, y):
    if not region[2] <= x <= region[4]:
        return False
    return region[3] <= y <= region[5] or y == BLOCK_RAM_ROWS.get(region[0])


def bel_location(bel):
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
# The packed netlist reduced to what the floorplan needs: each cell's type,
# bel and attributes, and the links that join cells into one macro. The
# same form is built from nextpnr's context and from a written netlist.

PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}
SHELL_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL"}


def is_cluster_link(driver_port, user_port):
    if driver_port == "FCO":
        return user_port == "FCI"
    if driver_port == "F":
        return user_port == "DI"
    if driver_port.startswith(("WDO", "WADO")):
        return user_port.startswith(("WD", "WAD"))
    return False


class Netlist:
    def __init__(self):
        self.types = {}
        self.bels = {}
        self.attributes = {}
        self.links = []

    # The packer keeps the write-port slice of a distributed RAM and the two
    # placeholder LUTs beside it ($RAMW_BLOCK0, 1) in one macro, and the
    # placeholders have no connection, so they are joined by name.
    def add_name_links(self):
        for name in self.types:
            if "$RAMW_BLOCK" in name:
                slice_name = name.split("$RAMW_BLOCK")[0] + "$RAMW_SLICE"
                if slice_name in self.types:
                    self.links.append((slice_name, "", name, ""))

    def index_links(self):
        self.by_driver = {}
        self.by_user = {}
        for source, source_port, sink, sink_port in self.links:
            self.by_driver.setdefault((source, source_port, sink_port), []).append(sink)
            self.by_user.setdefault((sink, sink_port, source_port), []).append(source)


def netlist_from_context(context):
    netlist = Netlist()
    for name, cell in context.cells:
        netlist.types[name] = str(cell.type)
        netlist.bels[name] = str(cell.bel) if cell.bel else None
        for port_name, port in cell.ports:
            net = port.net
            if net is None or net.driver.cell is None:
                continue
            if str(net.driver.cell.name) != name or str(net.driver.port) != str(port_name):
                continue
            for user in net.users:
                if is_cluster_link(str(port_name), str(user.port)):
                    netlist.links.append((name, str(port_name), str(user.cell.name), str(user.port)))
    netlist.add_name_links()
    netlist.index_links()
    return netlist


def netlist_from_json(data):
    netlist = Netlist()
    top = None
    for module in data.get("modules", {}).values():
        if module.get("attributes", {}).get("top") is not None or top is None:
            top = module
    if top is None:
        return netlist

    drivers = {}
    for name, cell in top.get("cells", {}).items():
        netlist.types[name] = cell.get("type")
        netlist.attributes[name] = cell.get("attributes", {})
        netlist.bels[name] = netlist.attributes[name].get("NEXTPNR_BEL")
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, port)
    for name, cell in top.get("cells", {}).items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port, "input") != "input":
                continue
            for bit in bits:
                if bit in drivers and is_cluster_link(drivers[bit][1], port):
                    netlist.links.append((drivers[bit][0], drivers[bit][1], name, port))
    netlist.add_name_links()
    netlist.index_links()
    return netlist


# ---------------------------------------------------------------------------
# Macros and region assignment
# ---------------------------------------------------------------------------
# A macro whose cells take two regions can never be placed, so the
# legaliser searches without end. The cells joined by links are grouped,
# and every cell of a group takes the region that most of its named cells
# have.

def group_roots(names, links):
    parent = {name: name for name in names}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for link in links:
        if link[0] in parent and link[2] in parent:
            parent[root(link[0])] = root(link[2])
    return {name: root(name) for name in names}


def groups_of(netlist):
    roots = group_roots(list(netlist.types), netlist.links)
    groups = {}
    for name in sorted(roots):
        groups.setdefault(roots[name], []).append(name)
    return roots, groups


def assign_regions(netlist, regions, roots):
    votes = {}
    for name, cell_type in netlist.types.items():
        if cell_type not in PLACEABLE:
            continue
        region = region_of(name, regions)
        if region is not None:
            group = votes.setdefault(roots[name], {})
            group[region[0]] = group.get(region[0], 0) + 1

    by_name = {region[0]: region for region in regions}
    assigned = {}
    for name, cell_type in netlist.types.items():
        group = votes.get(roots[name])
        if cell_type in PLACEABLE and group:
            assigned[name] = by_name[max(sorted(group), key=group.get)]
    return assigned


# ---------------------------------------------------------------------------
# Shell lock
# ---------------------------------------------------------------------------
# The lock holds the sites of the shell's cells from a routed reference.
# A name is stable between the variants when it comes from an RTL register,
# net or instance: at most one cell-and-port step of Yosys' automatic
# naming, and a dollar sign only in a suffix that names a part of an
# instance. A cell with another name is reached from a stable cell of its
# macro by a path of link steps, "P>Q" from output P to the user's input Q
# and "Q<P" from input Q to the driver's output P, a step repeated n times
# being written once with "*n".

SHELL_PREFIXES = ("shell.", "$gbuf$")
NAME_STEP = re.compile(r"_(LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|DP16KD|MULT18X18D|TRELLIS_IO|IDDRX1F|ODDRX1F|PFUMX)_[A-Z]+[0-9]*")
STABLE_SUFFIX = re.compile(r"(\$tr_io|\$IOL|\$DPRAM_COMB[0-3]|\$RAMW_SLICE|\$RAMW_BLOCK[01]|\$CCU2_COMB[01])+$")
LOCK_DEFAULT = os.path.join("flow", "shell_lock.txt")


def is_shell(name, cell_type):
    return name.startswith(SHELL_PREFIXES) or cell_type in SHELL_TYPES


def is_stable(name):
    if len(NAME_STEP.findall(name)) > 1:
        return False
    if name.startswith("$gbuf$"):
        return True
    return "$" not in STABLE_SUFFIX.sub("", name)


def read_lock(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) not in (4, 5):
                raise ValueError("%s:%d: expected 4 or 5 tab-separated fields" % (path, number))
            group, cell_type, bel, anchor = fields[:4]
            entries.append((int(group), cell_type, bel, anchor, fields[4] if len(fields) == 5 else ""))
    return entries


def expand(path):
    steps = []
    for step in path.split("/") if path else []:
        step, _, count = step.partition("*")
        steps.extend([step] * int(count or 1))
    return steps


def compress(steps):
    parts = []
    for step in steps:
        if parts and parts[-1][0] == step:
            parts[-1][1] += 1
        else:
            parts.append([step, 1])
    return "/".join(step if count == 1 else "%s*%d" % (step, count) for step, count in parts)


def follow(netlist, start, path):
    name = start
    for step in expand(path):
        if ">" in step:
            source_port, sink_port = step.split(">")
            found = netlist.by_driver.get((name, source_port, sink_port), [])
        else:
            sink_port, source_port = step.split("<")
            found = netlist.by_user.get((name, sink_port, source_port), [])
        if len(found) != 1:
            return None
        name = found[0]
    return name


# The sites of two linked cells must keep the shape of their macro: a
# register in the slice and position of the LUT that drives its DI, a carry
# LUT in the next position of the chain (K0, K1 of slices A to D, then the
# next tile to the right), a RAM LUT in slice A or B beside its write port
# in slice C, and a placeholder LUT in slice C of its write port.

SLICE_BEL = re.compile(r"X(\d+)/Y(\d+)/SLICE([A-D])\.(K|FF|RAMW)([01]?)$")
CHAIN_ORDER = ["A0", "A1", "B0", "B1", "C0", "C1", "D0", "D1"]


def link_fits(source_port, source_bel, sink_port, sink_bel):
    source = SLICE_BEL.match(source_bel)
    sink = SLICE_BEL.match(sink_bel)
    if not source or not sink:
        return False
    x, y, slice_name, kind, index = source.groups()
    sink_x, sink_y, sink_slice, sink_kind, sink_index = sink.groups()
    same_tile = (x, y) == (sink_x, sink_y)
    if source_port == "F":
        return same_tile and kind == "K" and sink_kind == "FF" and (slice_name, index) == (sink_slice, sink_index)
    if source_port == "FCO":
        if kind != "K" or sink_kind != "K":
            return False
        position = CHAIN_ORDER.index(slice_name + index)
        if position < 7:
            return same_tile and CHAIN_ORDER.index(sink_slice + sink_index) == position + 1
        return (int(sink_x), sink_y) == (int(x) + 1, y) and sink_slice + sink_index == "A0"
    if source_port.startswith(("WDO", "WADO")):
        return same_tile and kind == "RAMW" and sink_kind == "K" and sink_slice in "AB"
    if source_port == "":
        return same_tile and kind == "RAMW" and sink_kind == "K" and sink_slice == "C"
    return False


# Each entry is resolved to a cell of the netlist. A group of the lock is
# held only when it matches one macro of the netlist exactly and its sites
# keep the macro's shape, so a macro is either bound whole or left to its
# region. Register names that differ only in their index can trade places
# between the variants, which the shape test catches.

def resolve_lock(netlist, entries, roots, groups):
    resolved = {}
    missing = []
    for entry in entries:
        group, cell_type, bel, anchor, path = entry
        name = follow(netlist, anchor, path) if anchor in netlist.types else None
        if name is None or netlist.types.get(name) != cell_type or name in resolved:
            missing.append(entry)
        else:
            resolved[name] = entry

    lock_sizes = {}
    for entry in entries:
        lock_sizes[entry[0]] = lock_sizes.get(entry[0], 0) + 1

    links_of = {}
    for link in netlist.links:
        links_of.setdefault(roots[link[0]], []).append(link)

    held = {}
    partial = []
    for root, members in groups.items():
        found = [resolved.get(name) for name in members]
        if not any(found):
            continue
        lock_groups = set(entry[0] for entry in found if entry)
        if None in found or len(lock_groups) != 1 or lock_sizes[lock_groups.pop()] != len(members):
            partial.extend(members)
            continue
        sites = {name: entry[2] for name, entry in zip(members, found)}
        if not all(link_fits(link[1], sites[link[0]], link[3], sites[link[2]]) for link in links_of.get(root, [])):
            partial.extend(members)
            continue
        held.update(sites)
    return held, partial, missing


# ---------------------------------------------------------------------------
# Pre-place step
# ---------------------------------------------------------------------------
# The lock binds its cells first. Only logic, RAM and multiplier cells take
# a region, and every region must receive cells and have room for them, so
# a renamed instance stops the run and the legaliser never searches a
# region too small for its cells.

def cells_of(context):
    cells = {}
    for name, cell in context.cells:
        cells[name] = cell
    return cells


def bels_by_tile(context):
    tiles = {}
    for bel in context.getBels():
        location = context.getBelLocation(bel)
        tiles.setdefault((location.x, location.y), []).append((str(bel), str(context.getBelType(bel))))
    return tiles


def apply_lock(context, netlist, roots, groups, path):
    if path == "none":
        print("floorplan: no shell lock")
        return {}
    try:
        entries = read_lock(path)
    except (OSError, ValueError) as error:
        print("floorplan: shell lock %s: %s" % (path, error))
        sys.exit(1)
    held, partial, missing = resolve_lock(netlist, entries, roots, groups)

    cells = cells_of(context)
    bound = {}
    differs = []
    refused = []
    for root, members in groups.items():
        if members[0] not in held:
            continue
        placed = []
        ok = True
        for name in members:
            cell = cells[name]
            bel = held[name]
            if cell.bel:
                if str(cell.bel) != bel:
                    differs.append(name)
                continue

            # A cell with a BEL attribute, an I/O cell under its LPF site,
            # is bound by the placer's constraint step, which stops on a
            # cell already bound, so the lock only compares its site.
            if "BEL" in cell.attrs:
                if str(cell.attrs["BEL"]) != bel:
                    differs.append(name)
                continue
            if not context.checkBelAvail(bel) or not context.isValidBelForCellType(cell.type, bel):
                ok = False
                break
            context.bindBel(bel, cell, STRENGTH_LOCKED)  # noqa: F821
            placed.append((name, bel))
        if ok:
            for name, bel in placed:
                ok = ok and context.isBelLocationValid(bel, False)
        if not ok:
            for name, bel in placed:
                context.unbindBel(bel)
            refused.extend(members)
            continue
        for name in members:
            if name not in differs:
                cells[name].setAttr("MTD_LOCK", held[name])
                bound[name] = held[name]

    counts = {}
    for name in bound:
        key = str(netlist.types[name])
        counts[key] = counts.get(key, 0) + 1
    print("floorplan: shell lock %s, %d entries, %d cells held" % (path, sum(1 for _ in entries), len(bound)))
    for cell_type in sorted(counts):
        print("floorplan:   held %-14s %6d" % (cell_type, counts[cell_type]))
    for title, names in (("lock entries not found", [entry[3] + (" " + entry[4] if entry[4] else "") for entry in missing]),
                         ("macros not matching the lock or its shape", partial),
                         ("cells placed by the packer off their lock site", differs),
                         ("macros whose lock sites are taken or invalid", refused)):
        print("floorplan: %s: %d" % (title, len(names)))
        for name in names[:20]:
            print("floorplan:     %s" % name)
    return bound


def apply(context, variant, lock_path):
    regions = regions_of(variant)
    netlist = netlist_from_context(context)
    roots, groups = groups_of(netlist)
    bound = apply_lock(context, netlist, roots, groups, lock_path)

    tiles = bels_by_tile(context)
    for name, _, x0, y0, x1, y1, _ in regions:
        context.createRectangularRegion(name, x0, y0, x1, y1)
        if name in BLOCK_RAM_ROWS:
            context.createRectangularRegion(name + "_ram", x0, BLOCK_RAM_ROWS[name], x1, BLOCK_RAM_ROWS[name])

    capacity = {region[0]: {} for region in regions}
    for (x, y), bels in tiles.items():
        for region in regions:
            if inside(region, x, y):
                for _, bel_type in bels:
                    capacity[region[0]][bel_type] = capacity[region[0]].get(bel_type, 0) + 1

    demand = {region[0]: {} for region in regions}
    locked = {region[0]: 0 for region in regions}
    cells = cells_of(context)
    for name, region in assign_regions(netlist, regions, roots).items():
        if name in bound:
            locked[region[0]] += 1
            continue
        cell_type = netlist.types[name]
        if cell_type == "DP16KD" and region[0] in BLOCK_RAM_ROWS:
            context.constrainCellToRegion(name, region[0] + "_ram")
        else:
            context.constrainCellToRegion(name, region[0])
        cells[name].setAttr("MTD_REGION", region[0])
        demand[region[0]][cell_type] = demand[region[0]].get(cell_type, 0) + 1

    status = 0
    print("floorplan: %-10s %8s %8s  %s" % ("region", "locked", "free", "free cells / bels by type"))
    for name, _, _, _, _, _, _ in regions:
        usage = ", ".join("%s %d/%d" % (cell_type, count, capacity[name].get(cell_type, 0))
                          for cell_type, count in sorted(demand[name].items()))
        print("floorplan: %-10s %8d %8d  %s" % (name, locked[name], sum(demand[name].values()), usage))
        if locked[name] + sum(demand[name].values()) == 0:
            print("floorplan: no cells matched region %s" % name)
            status = 1
        for cell_type, count in demand[name].items():
            if count > capacity[name].get(cell_type, 0):
                print("floorplan: region %s has %d cells of type %s and room for %d" %
                      (name, count, cell_type, capacity[name].get(cell_type, 0)))
                status = 1
    if status:
        sys.exit(1)


# ---------------------------------------------------------------------------
# Pre-route step
# ---------------------------------------------------------------------------
# The static legaliser may rip a locked cell that is not part of a macro
# from its site and place it again nearby, and the annealing refinement
# that follows swaps the cell it moves with the cell at the target bel
# without testing the target cell's region. Both move a few single cells.
# Each such cell is moved back to its lock site or to the nearest free bel
# of its region before routing.

def move_cell(context, cell, bel, strength):
    old = str(cell.bel)
    context.unbindBel(old)
    context.bindBel(bel, cell, strength)
    if context.isBelLocationValid(bel, False):
        return True
    context.unbindBel(bel)
    context.bindBel(old, cell, STRENGTH_WEAK)  # noqa: F821
    return False


def move_to_nearest(context, tiles, cell, x, y, region, strength):
    candidates = []
    for (tile_x, tile_y), bels in tiles.items():
        if region is None or inside(region, tile_x, tile_y):
            candidates.append((abs(tile_x - x) + abs(tile_y - y), tile_x, tile_y))
    candidates.sort()
    tried = 0
    for _, tile_x, tile_y in candidates:
        for bel, bel_type in tiles[(tile_x, tile_y)]:
            if bel_type != str(cell.type) or not context.checkBelAvail(bel):
                continue
            if move_cell(context, cell, bel, strength):
                return True
            tried += 1
            if tried == 2000:
                break
        if tried == 2000:
            break

    # A single register with a clock, enable and set/reset of its own joins
    # no half-used slice nearby in a dense region, so a slice that is wholly
    # free is taken next, however far.
    for _, tile_x, tile_y in candidates:
        bels = tiles[(tile_x, tile_y)]
        for bel, bel_type in bels:
            if bel_type != str(cell.type) or not context.checkBelAvail(bel):
                continue
            slice_name = bel.split(".")[0]
            if all(context.checkBelAvail(other) for other, _ in bels if other.split(".")[0] == slice_name):
                if move_cell(context, cell, bel, strength):
                    return True
    return False


def repair(context, variant):
    regions = {region[0]: region for region in regions_of(variant)}
    netlist = netlist_from_context(context)
    roots, groups = groups_of(netlist)
    tiles = bels_by_tile(context)
    cells = cells_of(context)

    # locked cells back to their sites
    restored = []
    failed = []
    for name, cell in cells.items():
        if "MTD_LOCK" not in cell.attrs or str(cell.bel) == cell.attrs["MTD_LOCK"]:
            continue
        site = cell.attrs["MTD_LOCK"]
        occupant = context.getBoundBelCell(site)
        if occupant is not None:
            occupant_name = str(occupant.name)
            if len(groups[roots[occupant_name]]) > 1 or "MTD_LOCK" in occupant.attrs:
                failed.append(name)
                continue
            region = regions.get(occupant.attrs["MTD_REGION"]) if "MTD_REGION" in occupant.attrs else None
            x, y = bel_location(site)
            if not move_to_nearest(context, tiles, occupant, x, y, region, STRENGTH_WEAK):  # noqa: F821
                failed.append(name)
                continue
        if move_cell(context, cell, site, STRENGTH_LOCKED):  # noqa: F821
            restored.append(name)
        else:
            failed.append(name)

    # single cells back into their regions
    returned = []
    stranded = []
    in_macros = []
    for name, cell in cells.items():
        if "MTD_REGION" not in cell.attrs or "MTD_LOCK" in cell.attrs or not cell.bel:
            continue
        region = regions[cell.attrs["MTD_REGION"]]
        x, y = bel_location(str(cell.bel))
        if inside(region, x, y):
            continue
        if len(groups[roots[name]]) > 1:
            in_macros.append(name)
        elif move_to_nearest(context, tiles, cell, x, y, region, STRENGTH_WEAK):  # noqa: F821
            returned.append(name)
        else:
            stranded.append(name)

    for title, names in (("locked cells moved back to their sites", restored),
                         ("locked cells that could not be moved back", failed),
                         ("cells moved back into their regions", returned),
                         ("single cells left outside their regions, no free bel", stranded),
                         ("macro cells left outside their regions", in_macros)):
        print("floorplan: %s: %d" % (title, len(names)))
        for name in names[:20]:
            print("floorplan:     %s" % name)


# ---------------------------------------------------------------------------
# Fan-out centring
# ---------------------------------------------------------------------------
# A wire length placer leaves the driver of a wide net anywhere inside the
# box of its loads, because every position there costs the same, and the
# routed delay to the far corner then decides the path. Reset stages and
# wide enables ended 45 to 70 tiles from their farthest load, 8 to 9 ns of
# routing. Each register of FANOUT_MINIMUM loads or more, alone or in a small
# macro of slice cells, is moved to the free site nearest the point that
# minimizes its largest Manhattan distance to the cells of its nets, when
# that shortens the distance by CENTRE_GAIN tiles or more. The first stage
# of an input synchronizer, fed straight from a ball, is moved the same way,
# because the placer pulled camera 1's SDA stage 148 tiles from its ball.
# MTD_CENTRING is on for the first run. The retry of a stalled router sets
# off, and the retry of a diverged one inputs, which moves the input stages
# alone, because the wide drivers moved without the rip-up left B seeds 2
# and 3 of set 9 unrouted. Any other value stops the run.

FANOUT_MINIMUM = 24
CENTRE_GAIN    = 4
CENTRE_RADIUS  = 20
GROUP_MAXIMUM  = 4


def far_points(cells, group):
    """Locations of the loads of the group's outputs and the drivers of its inputs, clocks and constants aside."""
    members = set(group)
    points = set()
    for name in group:
        for _, port in cells[name].ports:
            net = port.net
            if net is None or net.driver.cell is None:
                continue
            if str(net.driver.cell.type) in ("DCCA", "VCC", "GND") or str(net.name).startswith("$PACKER_"):
                continue
            # an explicit loop, because nextpnr's user list fails in a comprehension
            others = [net.driver.cell]
            if str(net.driver.cell.name) == name:
                others = []
                for user in net.users:
                    others.append(user.cell)
            for other in others:
                if other is None or str(other.name) in members or not other.bel:
                    continue
                points.add(bel_location(str(other.bel)))
    points.discard(None)
    return points


# The largest Manhattan distance to a set of points is the largest of four
# distances to its corners in rotated coordinates u = x + y and v = x - y.

class Spread:
    def __init__(self, points):
        u = [px + py for px, py in points]
        v = [px - py for px, py in points]
        self.u = (min(u), max(u))
        self.v = (min(v), max(v))

    def reach(self, x, y):
        u, v = x + y, x - y
        return max(u - self.u[0], self.u[1] - u, v - self.v[0], self.v[1] - v)

    def radius(self):
        return (max(self.u[1] - self.u[0], self.v[1] - self.v[0]) + 1) // 2


def centre(spread, region):
    middle_u = (spread.u[0] + spread.u[1]) / 2.0
    middle_v = (spread.v[0] + spread.v[1]) / 2.0
    x = int(round((middle_u + middle_v) / 2.0))
    y = int(round((middle_u - middle_v) / 2.0))
    if region is not None:
        left, bottom, right, top = region[2:6]
        x = min(max(x, left), right)
        y = min(max(y, bottom), top)
    return x, y


def from_ball(cells, group):
    """A group fed straight from an I/O buffer, the packer's feed-through LUT counted in."""
    for name in group:
        for _, port in cells[name].ports:
            net = port.net
            if net is None or net.driver.cell is None or str(net.driver.cell.name) in group:
                continue
            if str(net.driver.cell.type) == "TRELLIS_IO":
                return True
    return False


def candidates(cells, roots, groups, inputs_only=False):
    """Wide drivers and input stages to centre, largest possible gain first."""
    found = []
    for root in sorted(groups):
        group = groups[root]
        registers = [name for name in group if str(cells[name].type) == "TRELLIS_FF" and cells[name].bel]
        if not registers:
            continue
        if len(group) > GROUP_MAXIMUM or any(str(cells[member].type) not in ("TRELLIS_FF", "TRELLIS_COMB")
                                             for member in group):
            continue
        if any("MTD_LOCK" in cells[member].attrs for member in group):
            continue

        # a macro qualifies by its first register of 24 loads or more, or
        # else by its first register when fed from a ball
        fanouts = {}
        for name in registers:
            net = port_net(cells[name], "Q")
            fanouts[name] = len(net.users) if net is not None else 0
        wide = [name for name in sorted(registers) if fanouts[name] >= FANOUT_MINIMUM and not inputs_only]
        if wide:
            name = wide[0]
        elif from_ball(cells, group):
            name = sorted(registers)[0]
        else:
            continue

        points = far_points(cells, group)
        if not points:
            continue
        spread = Spread(points)
        x, y = bel_location(str(cells[name].bel))
        gain = spread.reach(x, y) - spread.radius()
        if gain >= CENTRE_GAIN:
            found.append((gain, name, group, 0 if inputs_only else fanouts[name]))
    found.sort(key=lambda entry: (-entry[0], entry[1]))
    return found


def move_single(context, tiles, cell, x, y, band, region, offsets):
    """A lone register to any free register bel of the first tiles of the list that take it."""
    tried = 0
    for _, _, dx, dy in offsets:
        tile = (x + dx, y + dy)
        if tile not in tiles or (region is not None and not inside(region, *tile)):
            continue
        if band and in_hold_band(tile[0], tile[1], band):
            continue
        for bel, bel_type in tiles[tile][0]:
            if bel_type != "TRELLIS_FF" or not context.checkBelAvail(bel):
                continue
            if move_cell(context, cell, bel, STRENGTH_WEAK):  # noqa: F821
                return True
            tried += 1
            if tried == 3000:
                return False
    return False


def centre_fanouts(context, variant, inputs_only=False):
    regions = {region[0]: region for region in regions_of(variant)}
    netlist = netlist_from_context(context)
    roots, groups = groups_of(netlist)
    tiles = {tile: (bels, {bel for bel, _ in bels}) for tile, bels in bels_by_tile(context).items()}
    cells = cells_of(context)
    bands = ram_bands(context, cells)

    moved = []
    kept = 0
    for _, name, group, fanout in candidates(cells, roots, groups, inputs_only):
        spread = Spread(far_points(cells, group))
        x, y = bel_location(str(cells[name].bel))
        before = spread.reach(x, y)
        region = regions.get(cells[name].attrs["MTD_REGION"]) if "MTD_REGION" in cells[name].attrs else None
        target_x, target_y = centre(spread, region)
        if before - spread.reach(target_x, target_y) < CENTRE_GAIN:
            continue

        # offsets nearest the centre first, each kept only where it gains
        offsets = []
        for dx in range(target_x - x - CENTRE_RADIUS, target_x - x + CENTRE_RADIUS + 1):
            for dy in range(target_y - y - CENTRE_RADIUS, target_y - y + CENTRE_RADIUS + 1):
                after = spread.reach(x + dx, y + dy)
                if before - after >= CENTRE_GAIN:
                    offsets.append((after, abs(dx - target_x + x) + abs(dy - target_y + y), dx, dy))
        offsets.sort()
        done = len(group) == 1 and move_single(context, tiles, cells[name], x, y, bands.get(name, ()), region, offsets)
        if not done:
            done = move_group(context, tiles, group, cells, bands, region, offsets=[(0, dx, dy) for _, _, dx, dy in offsets])
        if done:
            new_x, new_y = bel_location(str(cells[name].bel))
            moved.append((before, spread.reach(new_x, new_y), fanout, name))
        else:
            kept += 1

    wide = [entry for entry in moved if entry[2] >= FANOUT_MINIMUM]
    print("floorplan: registers moved toward the centre of their nets: %d, %d of them wide drivers" % (len(moved), len(wide)))
    for before, after, fanout, name in sorted(moved, key=lambda entry: entry[1] - entry[0])[:40]:
        print("floorplan:     %3d -> %3d tiles, %4d loads  %s" % (before, after, fanout, name))
    print("floorplan: registers left, no free site that gains: %d" % kept)


# ---------------------------------------------------------------------------
# Hold spacing
# ---------------------------------------------------------------------------
# A register in the row just above a block RAM, from one column left of it to
# three right, reaches the block RAM's inputs over a single pip, 0.465 ns
# after its clock, which is below the hold time of most block RAM inputs with
# the skew bound of the hold check. The next shortest arrival seen is 0.692
# ns. Such a register, when it drives a block RAM input of either of the
# block RAM's clocks, is moved out of that band with the LUTs of its slice
# macro before routing. The port letter does not give the clock, because in
# the 36-bit mode the upper write data of port A enter on the DIB pins.

HOLD_BAND_DX = range(-1, 4)
HOLD_BAND_DY = -1
BLOCK_RAM_CLOCKS = ("CLKA", "CLKB")


def port_net(cell, port):
    for name, connection in cell.ports:
        if str(name) == port:
            return connection.net
    return None


def in_hold_band(x, y, bands):
    return any(x - ram_x in HOLD_BAND_DX and y - ram_y == HOLD_BAND_DY for ram_x, ram_y in bands)


def ram_bands(context, cells):
    """Sites of the block RAMs that each register feeds on one of their clocks."""
    bands = {}
    for name, cell in cells.items():
        if str(cell.type) != "DP16KD" or not cell.bel:
            continue
        location = bel_location(str(cell.bel))
        clocks = {str(port_net(cell, port).name) for port in BLOCK_RAM_CLOCKS if port_net(cell, port) is not None}
        for port_name, port in cell.ports:
            port_name = str(port_name)
            net = port.net
            if net is None or net.driver.cell is None or port_name.startswith("CLK"):
                continue
            driver = net.driver.cell
            if str(driver.type) != "TRELLIS_FF" or not driver.bel:
                continue
            clock = port_net(driver, "CLK")
            if clock is None or str(clock.name) not in clocks:
                continue
            bands.setdefault(str(driver.name), set()).add(location)
    return bands


def close_registers(context, cells, bands):
    """Registers in the hold band of a block RAM that they feed."""
    close = []
    for name, locations in sorted(bands.items()):
        x, y = bel_location(str(cells[name].bel))
        if in_hold_band(x, y, locations):
            close.append(name)
    return close


# A macro moves whole by one offset, so a carry chain keeps its shape. The
# offsets are tried nearest first, and one is taken when every target bel is
# free, legal, inside the region and out of the bands of its registers. A
# macro inside one slice, such as a LUT and the register it feeds, may also
# take another slice letter and the other half of the slice, when asked.

# A carry pair inside one slice would pass the slice check with its halves
# swapped and its carry reversed, so a macro with a carry port gets no choice.

def slot_choices(sites, other_slots, carry=False):
    same = {(x, y, slice_name) for x, y, slice_name, _, _ in sites.values()}
    if not other_slots:
        return [(None, False)]
    if carry or len(same) != 1 or any(kind not in ("K", "FF") for _, _, _, kind, _ in sites.values()):
        return []
    return [(letter, swap) for letter in "ABCD" for swap in (False, True)]


def move_group(context, tiles, group, cells, bands, region, displace=None, offsets=None, other_slots=False):
    sites = {}
    for name in group:
        match = SLICE_BEL.match(str(cells[name].bel))
        if not match:
            return False
        x, y, slice_name, kind, index = match.groups()
        sites[name] = (int(x), int(y), slice_name, kind, index)

    if offsets is None:
        offsets = sorted(((abs(dx) + abs(dy), dx, dy) for dx in range(-12, 13) for dy in range(-12, 13)
                          if (dx, dy) != (0, 0)))
    carry = any(port_net(cells[name], port) is not None for name in group for port in ("FCI", "FCO"))
    choices = slot_choices(sites, other_slots, carry)
    old = {name: str(cells[name].bel) for name in group}
    attempts = 0
    for (_, dx, dy), (letter, swap) in ((offset, choice) for offset in offsets for choice in choices):
        targets = {}
        fits = True
        for name, (x, y, slice_name, kind, index) in sites.items():
            tile = (x + dx, y + dy)
            if letter is not None:
                slice_name = letter
                index = {"0": "1", "1": "0"}.get(index, index) if swap else index
            bel = "X%d/Y%d/SLICE%s.%s%s" % (tile[0], tile[1], slice_name, kind, index)
            if tile not in tiles or (region is not None and not inside(region, *tile)):
                fits = False
                break
            if name in bands and in_hold_band(tile[0], tile[1], bands[name]):
                fits = False
                break
            targets[name] = bel
        if not fits:
            continue
        if not all(bel in tiles[bel_location(bel)][1] for bel in targets.values()):
            continue
        taken = [bel for bel in targets.values() if not context.checkBelAvail(bel)]
        if taken:
            if displace is None or attempts == 40:
                continue
            attempts += 1
            if not displace(taken) or not all(context.checkBelAvail(bel) for bel in targets.values()):
                continue
        for name in group:
            context.unbindBel(old[name])
        for name in group:
            context.bindBel(targets[name], cells[name], STRENGTH_WEAK)  # noqa: F821
        if all(context.isBelLocationValid(bel, False) for bel in targets.values()):
            return True
        for name in group:
            context.unbindBel(targets[name])
        for name in group:
            context.bindBel(old[name], cells[name], STRENGTH_WEAK)  # noqa: F821
    return False


# In dense rows no offset may be free for a macro that spans two tiles. The
# macro may then take bels held by single cells, which are moved first to
# the nearest free bel of their own region. A cell of a macro or of the lock
# is never moved aside.

def displacer(context, tiles, cells, roots, groups, regions):
    plain = {name: tile_bels for name, (tile_bels, _) in tiles.items()}

    def displace(bels):
        occupants = [context.getBoundBelCell(bel) for bel in bels]
        for occupant in occupants:
            name = str(occupant.name)
            if "MTD_LOCK" in occupant.attrs or len(groups[roots[name]]) > 1:
                return False
        for occupant in occupants:
            x, y = bel_location(str(occupant.bel))
            region = regions.get(occupant.attrs["MTD_REGION"]) if "MTD_REGION" in occupant.attrs else None
            if not move_to_nearest(context, plain, occupant, x, y, region, STRENGTH_WEAK):  # noqa: F821
                return False
        return True

    return displace


def space_for_hold(context, variant):
    regions = {region[0]: region for region in regions_of(variant)}
    netlist = netlist_from_context(context)
    roots, groups = groups_of(netlist)
    tiles = {tile: (bels, {bel for bel, _ in bels}) for tile, bels in bels_by_tile(context).items()}
    cells = cells_of(context)
    bands = ram_bands(context, cells)

    moved = []
    displaced = []
    reslotted = []
    kept = []
    done = set()
    for name in close_registers(context, cells, bands):
        if roots[name] in done:
            continue
        done.add(roots[name])
        group = groups[roots[name]]
        if any("MTD_LOCK" in cells[member].attrs for member in group):
            kept.append(name)
            continue
        region = regions.get(cells[name].attrs["MTD_REGION"]) if "MTD_REGION" in cells[name].attrs else None
        if move_group(context, tiles, group, cells, bands, region):
            moved.append(name)
        elif move_group(context, tiles, group, cells, bands, region, displacer(context, tiles, cells, roots, groups, regions)):
            displaced.append(name)
        elif move_group(context, tiles, group, cells, bands, region, other_slots=True):
            reslotted.append(name)
        else:
            kept.append(name)

    left = close_registers(context, cells, bands)
    print("floorplan: macros moved out of a block RAM hold band: %d" % len(moved))
    for name in moved[:20]:
        print("floorplan:     %s" % name)
    print("floorplan: macros moved out of a block RAM hold band onto cells moved aside: %d" % len(displaced))
    for name in displaced[:20]:
        print("floorplan:     %s" % name)
    print("floorplan: slice macros moved out of a block RAM hold band to another slot: %d" % len(reslotted))
    for name in reslotted[:20]:
        print("floorplan:     %s" % name)
    print("floorplan: registers left in a block RAM hold band: %d" % len(left))
    for name in left:
        print("floorplan:     %s" % name)


# ---------------------------------------------------------------------------
# Entry
# ---------------------------------------------------------------------------

def placed(context):
    for _, cell in context.cells:
        if str(cell.type) == "TRELLIS_COMB":
            return bool(cell.bel)
    return False


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

class StubCell:
    def __init__(self, name, cell_type, bel):
        self.name, self.type, self.bel, self.attrs, self.ports = name, cell_type, bel, {}, []


class StubNet:
    def __init__(self, name, driver, port):
        self.name = name
        self.driver = type("Driver", (), {"cell": driver, "port": port})()
        self.users = []


def stub_connect(net_name, driver, loads):
    net = StubNet(net_name, driver, "Q" if driver.type == "TRELLIS_FF" else "O")
    driver.ports.append(("Q" if driver.type == "TRELLIS_FF" else "O", type("Port", (), {"net": net})()))
    for load in loads:
        net.users.append(type("User", (), {"cell": load, "port": "DI"})())
        load.ports.append(("DI", type("Port", (), {"net": net})()))


def stub_macro(first_loads, second_loads, ball):
    cells = {}
    first = cells["macro_a"] = StubCell("macro_a", "TRELLIS_FF", "X10/Y10/SLICEA.FF0")
    second = cells["macro_b"] = StubCell("macro_b", "TRELLIS_FF", "X10/Y10/SLICEA.FF1")
    for register, count in ((first, first_loads), (second, second_loads)):
        loads = []
        for i in range(count):
            load = cells["%s_load%d" % (register.name, i)] = StubCell("%s_load%d" % (register.name, i), "TRELLIS_COMB",
                                                                      "X%d/Y%d/SLICEB.LUT0" % (60 + i, 40 + i % 7))
            loads.append(load)
        stub_connect(register.name + "_q", register, loads)
    if ball:
        pad = cells["pad"] = StubCell("pad", "TRELLIS_IO", "X0/Y50/PIOA")
        stub_connect("pad_o", pad, [first])
    roots = {name: name for name in cells}
    roots["macro_b"] = "macro_a"
    groups = {name: [name] for name in cells if name != "macro_b"}
    groups["macro_a"] = ["macro_a", "macro_b"]
    return cells, roots, groups


def self_test():
    cases = [
        ("wide register named second",  stub_macro(1, 30, False),  "macro_b"),
        ("wide register named first",   stub_macro(30, 1, False),  "macro_a"),
        ("no wide register",            stub_macro(1, 2, False),   None),
        ("input stage from a ball",     stub_macro(1, 2, True),    "macro_a"),
        ("inputs only, wide register",  stub_macro(1, 30, False),  None),
        ("inputs only, input stage",    stub_macro(1, 30, True),   "macro_a"),
    ]
    failures = 0
    for title, (cells, roots, groups), expected in cases:
        found = [entry[1] for entry in candidates(cells, roots, groups, title.startswith("inputs only"))]
        got = found[0] if found else None
        status = "pass" if got == expected and len(found) <= 1 else "FAIL"
        failures += status == "FAIL"
        print("%-28s %-4s candidates %s, expected %s" % (title, status, found, expected))
    slots = [
        ("LUT and register in one slice",  {"l": (5, 5, "B", "K", "0"), "r": (5, 5, "B", "FF", "0")}, False, 8),
        ("macro over two slices",          {"l": (5, 5, "B", "K", "0"), "r": (5, 5, "C", "FF", "0")}, False, 0),
        ("distributed RAM write port",     {"w": (5, 5, "C", "RAMW", "")},                              False, 0),
        ("carry pair in one slice",        {"a": (5, 5, "A", "K", "0"), "b": (5, 5, "A", "K", "1")},    True,  0),
    ]
    for title, sites, carry, expected in slots:
        choices = slot_choices(sites, True, carry)
        swapped = {("B", True)} <= set(choices) if expected else True
        status = "pass" if len(choices) == expected and swapped and slot_choices(sites, False) == [(None, False)] else "FAIL"
        failures += status == "FAIL"
        print("%-32s %-4s %d slot choices, expected %d" % (title, status, len(choices), expected))
    print("%d of %d cases failed" % (failures, len(cases) + len(slots)))
    return 1 if failures else 0


if __name__ == "__main__" and "--self-test" in sys.argv:
    sys.exit(self_test())


if "ctx" in globals():
    variant = os.environ.get("MTD_VARIANT", "")
    if variant not in ("A", "B"):
        print("floorplan: MTD_VARIANT must be A or B, not '%s'" % variant)
        sys.exit(1)
    if placed(ctx):  # noqa: F821
        repair(ctx, variant)  # noqa: F821
        centring = os.environ.get("MTD_CENTRING", "")
        if centring not in ("on", "inputs", "off"):
            print("floorplan: MTD_CENTRING must be on, inputs or off, not '%s'" % centring)
            sys.exit(1)
        if centring == "off":
            print("floorplan: fan-out centring off")
        else:
            centre_fanouts(ctx, variant, centring == "inputs")  # noqa: F821
        space_for_hold(ctx, variant)  # noqa: F821
    else:
        apply(ctx, variant, os.environ.get("MTD_SHELL_LOCK", LOCK_DEFAULT))  # noqa: F821
