#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_utilization.py   cell counts of each unit beside its estimate
# ---------------------------------------------------------------------------

# The design is synthesized with its hierarchy kept, so a count does not see
# the constants and the logic that flattening would share across a unit
# boundary. The counts are therefore somewhat above those of the flattened
# images, and each unit is counted on its own.

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

EXIT_PASS  = 0
EXIT_ERROR = 2

COUNTED = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]

# Cells that hold no core logic and are listed under their unit only. With
# the hierarchy kept, the open-drain drivers of the I2C and MDIO pins stay
# $_TBUF_ cells inside the shell; flattened, they become the pins' buffers.
UNCOUNTED = {
    "TRELLIS_IO", "DCCA", "DCSC", "EHXPLLL", "ODDRX1F", "IDDRX1F", "DELAYF", "DELAYG",
    "OSCG", "USRMCLK", "VHI", "VLO", "GSR", "SGSR", "PUR", "$_TBUF_",
}

CHANNELS = {"A": 1, "B": 2}


class UtilizationError(Exception):
    """A netlist that cannot be read, parsed or mapped onto the units."""


# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------
# Each unit owns the instances at the listed hierarchical paths, with
# everything below them, and every listed path must be in the netlist. Logic
# of a module that no unit owns is counted as glue of the shell or the top.

def shell_units():
    units = []
    for c in range(2):
        units.append((f"Camera capture {c}", "camera",
                      [f"shell/camera[{c}].{name}" for name in ("capture", "sync_cam")] +
                      [f"shell/camera[{c}].capture_stage_{stage}" for stage in range(4)] +
                      [f"shell/i2c[{c}].master", f"shell/i2c[{c}].camera_port.sync_i2c"]))
    units.append(("SDRAM controller, arbiter and ports", "sdram",
                  ["shell/arbiter", "shell/controller", "shell/phy", "shell/video_port"] +
                  [f"shell/{group}[{c}].port" for group in ("write_port", "segment_port") for c in range(2)] +
                  [f"shell/camera[{c}].writer" for c in range(2)]))
    units.append(("Ethernet and register bus", "ethernet",
                  [f"shell/{name}" for name in ("receive", "transmit", "registers", "status", "events",
                                                "bus_request_stage", "bus_reply_stage", "management")] +
                  [f"shell/list[{c}].port" for c in range(2)] +
                  [f"shell/first_use[{c}].{name}" for c in range(2) for name in ("pick", "crossing")]))
    units.append(("Video out", "video",
                  [f"shell/{name}" for name in ("video", "video_phy", "select", "good_crossing",
                                                "sync_video_enable", "i2c[2].master")]))
    units.append(("Clocks, reset, health, statistics", "clocks",
                  [f"shell/{name}" for name in ("clocks", "sync_time", "sync_sys", "sync_core_pix",
                                                "sync_core_sys", "sync_pixfit_p", "sync_pixfit_f",
                                                "sync_vid", "sync_vid_sys", "sync_eth")] +
                  [f"shell/camera[{c}].health" for c in range(2)]))
    return units


def core_units(variant):
    units = []
    channels = CHANNELS[variant]
    for c in range(channels):
        core = f"channel[{c}].core.core"
        units.append((f"Matcher {c}", "matcher", [f"{core}/matcher"]))
        units.append((f"Segmenter {c}", "segmenter", [f"{core}/segmenter"]))
        units.append((f"Motion unit {c}", None, [f"{core}/motion_history"]))
        units.append((f"Core port stages {c}", None,
                      [f"{core}/{name}" for name in ("input_delay", "read_data_delay", "request_core",
                                                      "request_shell", "list_core", "list_shell")]))
        units.append((f"Fitter and pair buffer {c}", "fitter", [f"{core}/fitter", f"{core}/pairs"]))
    return units


def unit_table(variant):
    return shell_units() + core_units(variant)


# Requirements' estimate of each unit: LUTs, RAMs, multipliers
ESTIMATES = {
    "A": {"camera": (700, 2, 0), "sdram": (3200, 12, 0), "ethernet": (3800, 10, 0),
          "video": (1400, 6, 0), "matcher": (16000, 52, 0), "fitter": (7000, 6, 80),
          "segmenter": (8000, 12, 12), "clocks": (1200, 2, 0)},
    "B": {"camera": (700, 2, 0), "sdram": (3200, 12, 0), "ethernet": (3800, 10, 0),
          "video": (1400, 6, 0), "matcher": (10000, 40, 0), "fitter": (5500, 5, 44),
          "segmenter": (6500, 9, 8), "clocks": (1200, 2, 0)},
}


# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

def rtl_files():
    directory = os.path.join(ROOT, "rtl")
    return sorted(os.path.join("rtl", name) for name in os.listdir(directory) if name.endswith(".v"))


def synthesis_job(variant, build):
    """The netlist path, and the yosys command unless a netlist of the same inputs exists."""
    folder = os.path.join(build, variant)
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "synth.json")
    files = rtl_files()
    script = (f"read_verilog -sv -Irtl -DMTD_VARIANT_{variant} {' '.join(files)}; "
              f"synth_ecp5 -top mtd_top -nowidelut -noflatten -json {netlist}")

    version = subprocess.run(["yosys", "-V"], capture_output=True, text=True, check=True).stdout
    digest = hashlib.sha256((version + script).encode())
    for name in files:
        with open(os.path.join(ROOT, name), "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(folder, "synth.stamp")
    if os.path.exists(netlist) and os.path.exists(stamp):
        with open(stamp, encoding="utf-8") as handle:
            if handle.read().strip() == digest.hexdigest():
                return netlist, None, stamp, digest.hexdigest()
    command = ["yosys", "-q", "-l", os.path.join(folder, "synth.log"), "-p", script]
    return netlist, command, stamp, digest.hexdigest()


def synthesize(variants, build):
    """Synthesize the variants side by side, each once while its inputs are unchanged."""
    jobs = {variant: synthesis_job(variant, build) for variant in variants}
    environment = dict(os.environ, TMPDIR="/tmp")
    running = {variant: subprocess.Popen(job[1], cwd=ROOT, env=environment)
               for variant, job in jobs.items() if job[1]}
    for variant, process in running.items():
        if process.wait() != 0:
            raise UtilizationError(f"yosys ended with code {process.returncode} for variant {variant}")
        _, _, stamp, digest = jobs[variant]
        with open(stamp, "w", encoding="utf-8") as handle:
            handle.write(digest + "\n")
    return {variant: job[0] for variant, job in jobs.items()}


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def load_netlist(path):
    try:
        with open(path, encoding="utf-8") as handle:
            netlist = json.load(handle)
    except OSError as error:
        raise UtilizationError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise UtilizationError(f"{path}: not JSON ({error.msg}, line {error.lineno})")
    modules = netlist.get("modules") if isinstance(netlist, dict) else None
    if not isinstance(modules, dict) or not modules:
        raise UtilizationError(f"{path}: no modules")
    return modules


def find_top(modules, path):
    tops = [name for name, module in modules.items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        raise UtilizationError(f"{path}: {len(tops)} top modules, expected 1")
    return tops[0]


def is_primitive(module):
    """The library cells are written into the netlist as black boxes."""
    attributes = module.get("attributes", {})
    return any(str(attributes.get(key, "0")).strip("0") for key in ("blackbox", "whitebox"))


def own_cells(modules, name):
    """Counted primitives of a module itself, and its submodule instances."""
    cells = modules[name].get("cells")
    if not isinstance(cells, dict):
        raise UtilizationError(f"module {name}: no cell list")
    counts = Counter()
    children = []
    for cell_name, cell in cells.items():
        kind = cell.get("type") if isinstance(cell, dict) else None
        if not isinstance(kind, str):
            raise UtilizationError(f"module {name}: cell {cell_name} has no type")
        if kind in modules and not is_primitive(modules[kind]):
            children.append((cell_name, kind))
        elif kind in COUNTED:
            counts[kind] += 1
        elif kind in UNCOUNTED:
            counts["other"] += 1
        else:
            raise UtilizationError(f"module {name}: cell {cell_name} of unknown type {kind}")
    return counts, children


def instances(modules, top):
    """Every instance as (path, module, own counts, children), depth first."""
    found = []

    def visit(path, name, depth):
        if depth > 64:
            raise UtilizationError(f"{path}: hierarchy deeper than 64 levels")
        counts, children = own_cells(modules, name)
        found.append((path, name, counts, children))
        for cell_name, kind in children:
            visit(f"{path}/{cell_name}" if path else cell_name, kind, depth + 1)

    visit("", top, 0)
    return found


def subtree_counts(found, path):
    total = Counter()
    prefix = path + "/"
    for instance_path, _, counts, _ in found:
        if instance_path == path or instance_path.startswith(prefix) or path == "":
            total.update(counts)
    return total


# ---------------------------------------------------------------------------
# Assignment
# ---------------------------------------------------------------------------

def assign(found, units):
    """Totals of each unit and of the glue levels; every listed path must exist."""
    listed = {path: title for title, _, paths in units for path in paths}
    present = {path for path, *_ in found}
    missing = [f"{path} ({title})" for path, title in listed.items() if path not in present]
    if missing:
        raise UtilizationError("unit not in the netlist: " + ", ".join(missing))

    owner = {}
    totals = {title: Counter() for title, _, _ in units}
    glue = {}
    for path, _, counts, _ in found:
        parent = path.rsplit("/", 1)[0] if "/" in path else ""
        if path and parent in owner:
            owner[path] = owner[parent]
        elif path in listed:
            owner[path] = listed[path]
        if path in owner:
            totals[owner[path]].update(counts)
        elif counts:
            level = "shell" if path == "shell" or path.startswith("shell/") else "top"
            glue.setdefault(level, Counter()).update(counts)
    return totals, glue


def logic_cells(counts):
    """nextpnr logic cells: a carry cell takes two, a 16 x 4 RAM four and its write port one slice."""
    return counts["LUT4"] + 2 * counts["CCU2C"] + 4 * counts["TRELLIS_DPR16X4"]


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

HEADER = ["Unit", "LUT4", "CCU2C", "DPR16X4", "FF", "EBR", "MULT", "Logic cells",
          "Est. LUT", "Est. EBR", "Est. MULT"]


def number(value):
    return f"{value:,}"


def rows_for(variant, totals, glue, units):
    rows = []
    for title, key, _ in units:
        counts = totals[title]
        estimate = ESTIMATES[variant].get(key) if key else None
        rows.append([title] + [number(counts[kind]) for kind in
                               ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]] +
                    [number(logic_cells(counts))] +
                    ([number(value) for value in estimate] if estimate else ["-", "-", "-"]))
    for level in ("shell", "top"):
        counts = glue.get(level, Counter())
        rows.append([f"Glue, {'shell' if level == 'shell' else 'top level'}"] +
                    [number(counts[kind]) for kind in
                     ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]] +
                    [number(logic_cells(counts)), "-", "-", "-"])
    return rows


def rst_table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def breakdown_rows(found, root, depth):
    rows = []
    base = root.count("/")
    for path, name, _, _ in found:
        if path != root and not path.startswith(root + "/"):
            continue
        level = path.count("/") - base
        if level > depth:
            continue
        counts = subtree_counts(found, path)
        label = ("  " * level) + (path.rsplit("/", 1)[-1] if level else root.rsplit("/", 1)[-1])
        module = re.sub(r"^\$paramod\$[0-9a-f]+\\", "", name).lstrip("\\")
        rows.append([label, module] + [number(counts[kind]) for kind in
                                       ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]] +
                    [number(logic_cells(counts))])
    return rows


def report(variant, netlist_path):
    modules = load_netlist(netlist_path)
    top = find_top(modules, netlist_path)
    found = instances(modules, top)
    units = unit_table(variant)
    totals, glue = assign(found, units)

    design = subtree_counts(found, "")
    summed = Counter()
    for counts in list(totals.values()) + list(glue.values()):
        summed.update(counts)
    if summed != design:
        raise UtilizationError(f"variant {variant}: unit sums {dict(summed)} differ from the design {dict(design)}")
    empty = [title for title, counts in totals.items() if not any(counts[kind] for kind in COUNTED)]
    if empty:
        raise UtilizationError(f"variant {variant}: no cells in " + ", ".join(empty))

    rows = rows_for(variant, totals, glue, units)
    rows.append(["Total"] + [number(design[kind]) for kind in
                             ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]] +
                [number(logic_cells(design)), "-", "-", "-"])
    text = rst_table(rows, HEADER)

    segmenter = "channel[0].core.core/segmenter"
    detail = rst_table(breakdown_rows(found, segmenter, 3),
                       ["Instance", "Module", "LUT4", "CCU2C", "DPR16X4", "FF", "EBR", "MULT", "Logic cells"])
    return text, detail


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# A small netlist holds every unit of variant B. The good netlist must give
# its known counts, and each bad one must end with an error.

def synthetic_netlist(variant):
    library = {kind: {"attributes": {"blackbox": "00000000000000000000000000000001"}, "cells": {}}
               for kind in COUNTED}
    modules = {"leaf": {"cells": {"l0": {"type": "LUT4"}, "l1": {"type": "LUT4"},
                                  "f0": {"type": "TRELLIS_FF"}, "c0": {"type": "CCU2C"}}},
               "ram":  {"cells": {"r0": {"type": "DP16KD"}, "m0": {"type": "MULT18X18D"},
                                  "d0": {"type": "TRELLIS_DPR16X4"}}},
               "mtd_top": {"attributes": {"top": "00000000000000000000000000000001"},
                           "cells": {"g0": {"type": "LUT4"}}}}
    modules.update(library)
    for _, _, paths in unit_table(variant):
        for path in paths:
            parts = path.split("/")
            parent = "mtd_top"
            for depth, part in enumerate(parts[:-1]):
                name = "hier_" + "_".join(parts[:depth + 1])
                modules.setdefault(name, {"cells": {"s0": {"type": "LUT4"}}})
                modules[parent]["cells"][part] = {"type": name}
                parent = name
            modules[parent]["cells"][parts[-1]] = {"type": "ram" if parts[-1] == "segmenter" else "leaf"}
    return {"modules": modules}


def self_test():
    failures = 0
    variant = "B"
    with tempfile.TemporaryDirectory() as folder:
        def run(name, netlist=None, text=None):
            path = os.path.join(folder, name + ".json")
            with open(path, "w", encoding="utf-8") as handle:
                handle.write(text if text is not None else json.dumps(netlist))
            try:
                return report(variant, path), None
            except UtilizationError as error:
                return None, str(error)

        good = synthetic_netlist(variant)
        result, error = run("good", good)
        if error or "Segmenter 1" not in result[0]:
            print(f"FAIL  good netlist: {error or 'segmenter row missing'}")
            failures += 1
        else:
            segment = [line for line in result[0].splitlines() if line.startswith("Segmenter 1")][0].split()
            if segment[2:8] != ["0", "0", "1", "0", "1", "1"]:
                print(f"FAIL  good netlist: segmenter row {segment}")
                failures += 1
            else:
                print("PASS  good netlist")

        bad = json.loads(json.dumps(good))
        del bad["modules"]["hier_channel[1].core.core"]["cells"]["segmenter"]
        cases = [("missing_unit", bad, None, "unit not in the netlist: channel[1].core.core/segmenter")]

        bad = json.loads(json.dumps(good))
        bad["modules"]["leaf"]["cells"]["x0"] = {"type": "$mul"}
        cases.append(("unmapped_cell", bad, None, "unknown type $mul"))

        bad = json.loads(json.dumps(good))
        del bad["modules"]["ram"]["cells"]["m0"]["type"]
        cases.append(("cell_without_type", bad, None, "has no type"))

        bad = json.loads(json.dumps(good))
        bad["modules"]["hollow"] = {"cells": {}}
        bad["modules"]["hier_channel[1].core.core"]["cells"]["matcher"] = {"type": "hollow"}
        cases.append(("empty_unit", bad, None, "no cells in Matcher 1"))

        cases.append(("truncated", None, json.dumps(good)[:500], "not JSON"))
        cases.append(("empty", None, "{}", "no modules"))

        for name, netlist, text, expected in cases:
            result, error = run(name, netlist, text)
            if error and expected in error:
                print(f"PASS  {name}: {error}")
            else:
                print(f"FAIL  {name}: expected an error with '{expected}', got {error or 'a table'}")
                failures += 1
    return failures == 0


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count the cells of each unit of the detector.")
    parser.add_argument("--variant", nargs="+", choices=["A", "B"], default=["A", "B"])
    parser.add_argument("--netlist", help="use this netlist of the one variant instead of synthesizing")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "utilization"))
    parser.add_argument("--self-test", action="store_true", help="check the counting on good and bad netlists")
    args = parser.parse_args()

    if args.self_test:
        return EXIT_PASS if self_test() else EXIT_ERROR
    if args.netlist and len(args.variant) != 1:
        print("ERROR  --netlist needs exactly one --variant")
        return EXIT_ERROR

    sections = []
    try:
        netlists = {args.variant[0]: args.netlist} if args.netlist else synthesize(args.variant, args.build)
        for variant in args.variant:
            table, detail = report(variant, netlists[variant])
            title = f"Variant {variant}"
            sections.append(f"{title}\n{'-' * len(title)}\n\n"
                            f"The cells of each unit of variant {variant} are listed below.\n\n{table}\n"
                            f"The segmenter of channel 0 divides as listed below.\n\n{detail}")
    except (UtilizationError, subprocess.CalledProcessError, OSError) as error:
        print(f"ERROR  {error}")
        return EXIT_ERROR

    text = "\n".join(sections)
    os.makedirs(args.build, exist_ok=True)
    output = os.path.join(args.build, "utilization.rst")
    with open(output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(text)
    print(f"written {output}")
    return EXIT_PASS


if __name__ == "__main__":
    sys.exit(main())
