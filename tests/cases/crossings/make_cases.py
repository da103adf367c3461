#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_cases.py   crossing-check cases from the routed case design
# ---------------------------------------------------------------------------

import hashlib
import json
import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
BASE = os.path.join(HERE, "base")

GENERATED = "written by tests/cases/crossings/make_cases.py from a nextpnr-ecp5 run, do not edit"
INPUTS = ["rtl/mtd_cdc.v", "tests/cases/crossings/case_design.v", "tests/cases/crossings/case_design.lpf"]
KEPT_PARAMETERS = ("SRMODE", "MODE")


def run(command, folder):
    print(" ".join(command))
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit(f"{command[0]} failed with status {result.returncode}")


def write_json(path, data):
    with open(path, "w", encoding="utf-8") as handle:
        json.dump(data, handle, indent=0, sort_keys=True)
        handle.write("\n")


def write_case(name, comment, lines, files=None):
    folder = os.path.join(HERE, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "case.txt"), "w", encoding="utf-8") as handle:
        handle.write(f"# {GENERATED}\n")
        for text in comment:
            handle.write(f"# {text}\n")
        for line in lines:
            handle.write(line + "\n")
    for file_name, text in (files or {}).items():
        if file_name.endswith(".rst"):
            banner_end = text.index("\n\n")
            text = text[:banner_end] + f"\n.. {GENERATED}" + text[banner_end:]
        with open(os.path.join(folder, file_name), "w", encoding="utf-8") as handle:
            handle.write(text)


# ---------------------------------------------------------------------------
# Synthesis and place and route
# ---------------------------------------------------------------------------

work = tempfile.mkdtemp(prefix="crossing_cases_")
shutil.copy(os.path.join(HERE, "case_design.v"), work)
shutil.copy(os.path.join(HERE, "case_design.lpf"), work)
shutil.copy(os.path.join(ROOT, "rtl", "mtd_cdc.v"), work)

run(["yosys", "-q", "-p", "read_verilog -sv case_design.v mtd_cdc.v; "
     "synth_ecp5 -top crossing_case -nowidelut -json synth.json"], work)
run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7",
     "--lpf", "case_design.lpf", "--json", "synth.json",
     "--write", "pnr.json", "--report", "report.json", "--detailed-timing-report",
     "--placer", "static", "--seed", "1", "--ignore-rel-clk", "--log", "pnr.log"], work)

with open(os.path.join(work, "pnr.json"), encoding="utf-8") as handle:
    routed = json.load(handle)
with open(os.path.join(work, "synth.json"), encoding="utf-8") as handle:
    synthesized = json.load(handle)
with open(os.path.join(work, "report.json"), encoding="utf-8") as handle:
    report = json.load(handle)
version = subprocess.run(["nextpnr-ecp5", "--version"], capture_output=True, text=True).stderr.strip()
version = version.split("(Version ")[-1].rstrip(")") or "nextpnr-ecp5"
shutil.rmtree(work)

# ---------------------------------------------------------------------------
# Trimmed base case
# ---------------------------------------------------------------------------
# Routing strings and source attributes are dropped, which leaves what the
# check reads: cell types, pins, connections, the parameters below, net names
# and the detailed net timings.

module_name, module = next(iter(routed["modules"].items()))
cells = {}
for name, cell in module["cells"].items():
    cells[name] = {
        "type":            cell["type"],
        "port_directions": cell.get("port_directions", {}),
        "connections":     cell.get("connections", {}),
        "parameters":      {key: value for key, value in cell.get("parameters", {}).items()
                            if key in KEPT_PARAMETERS},
    }
netnames = {name: {"bits": entry["bits"]} for name, entry in module["netnames"].items()}
netlist = {"creator": f"{GENERATED} ({version})",
           "modules": {module_name: {"cells": cells, "netnames": netnames}}}

timings = []
for net in report["detailed_net_timings"]:
    timings.append({
        "net":       net["net"],
        "driver":    net["driver"],
        "port":      net["port"],
        "event":     net["event"],
        "endpoints": [{"cell": endpoint["cell"], "port": endpoint["port"], "event": endpoint["event"],
                       "delay": [round(value, 3) for value in endpoint["delay"]]}
                      for endpoint in net["endpoints"]],
    })
inputs = {}
for name in INPUTS:
    with open(os.path.join(ROOT, name), "rb") as handle:
        inputs[name] = hashlib.sha256(handle.read()).hexdigest()
trimmed = {"generator": f"{GENERATED} ({version})", "inputs": inputs, "fmax": report.get("fmax", {}),
           "detailed_net_timings": timings}

write_json(os.path.join(BASE, "netlist.json"), netlist)

# The synthesized netlist gives the other names of each net, across the kept
# hierarchy of the reset stages. Only the design's own modules are kept.
design_modules = {}
for name, module in synthesized["modules"].items():
    if not module.get("cells") and not module.get("netnames"):
        continue
    if name.startswith("$") or "blackbox" in module.get("attributes", {}):
        continue
    if not any(key in module.get("attributes", {}) for key in ("top", "keep_hierarchy")):
        continue
    design_modules[name] = {
        "attributes": {key: value for key, value in module["attributes"].items() if key in ("top", "keep_hierarchy")},
        "ports":      module["ports"],
        "cells":      {cell_name: {"type": cell["type"], "connections": cell["connections"]}
                       for cell_name, cell in module["cells"].items()
                       if cell["type"] in synthesized["modules"]
                       and synthesized["modules"][cell["type"]].get("cells")},
        "netnames":   {net_name: {"bits": entry["bits"]} for net_name, entry in module["netnames"].items()},
    }
write_json(os.path.join(BASE, "synth.json"), {"creator": f"{GENERATED} (yosys)", "modules": design_modules})
write_json(os.path.join(BASE, "report.json"), trimmed)
write_case("base", ["The routed case design against its own crossing list passes."], ["result pass"])

# ---------------------------------------------------------------------------
# Names in the routed case design
# ---------------------------------------------------------------------------

names = {}
for name, entry in netnames.items():
    for bit in entry["bits"]:
        names.setdefault(bit, name)


sys.path.insert(0, os.path.join(ROOT, "tools"))
from check_crossings import read_aliases  # noqa: E402

aliases = read_aliases(os.path.join(BASE, "synth.json"))


def register_of(net_name):
    """Register whose output is the named net, under any of its names."""
    for cell_name, cell in cells.items():
        routed = names.get(cell["connections"].get("Q", [None])[0])
        if cell["type"] == "TRELLIS_FF" and net_name in aliases.get(routed, (routed,)):
            return cell_name
    sys.exit(f"no register drives {net_name}")


def data_pin(cell_name):
    connections = cells[cell_name]["connections"]
    return "M" if connections.get("M") else "DI"


def users_of(net_name):
    bits = netnames[net_name]["bits"]
    return [(cell_name, port) for cell_name, cell in cells.items()
            for port, connected in cell["connections"].items()
            if connected == bits and cell["port_directions"].get(port) != "output"]


with open(os.path.join(BASE, "crossings.rst"), encoding="utf-8") as handle:
    listing = handle.read()


def edited(old, new):
    if old not in listing:
        sys.exit(f"the base crossing list does not hold '{old.strip()}'")
    return listing.replace(old, new)

# ---------------------------------------------------------------------------
# Bad cases
# ---------------------------------------------------------------------------

level = register_of("level_sync.stage1")
write_case("delay_above_bound",
           ["The level synchronizer's first stage is reached 14.2 ns after the clk_a edge,",
            "above one clk_b period of 13.47 ns."],
           ["result fail", f"delay {level} {data_pin(level)} 14.1 14.2",
            "match a 14.200 ns is not below 13.468 ns"])

reset_b = [register_of("reset_b_sync.stages[0]")]
reset_b += [cell_name for cell_name, port in users_of("reset_b_sync.stages[0]") if port in ("M", "DI")]
write_case("reset_release_late",
           ["The reset of the clk_b side is released 14.0 ns after the clk_a edge that",
            "releases the clk_a side, above one clk_b period of 13.47 ns."],
           ["result fail"] + [f"delay {cell_name} LSR 13.9 14.0" for cell_name in reset_b]
           + ["match reset a 14.000 ns is not below 13.468 ns"])

pointer = [register_of(f"fifo.sync_write_pointer.stage1[{bit}]") for bit in range(5)]
write_case("gray_skew",
           ["Bit 3 of the FIFO write pointer arrives 11.4 ns after the clk_a edge and the",
            "other bits 0.9 ns after it. Every bit is below one clk_b period, so a bound",
            "by the destination period alone passes, but the skew of 10.5 ns exceeds one",
            "clk_a period and the read side can take a count that was never written."],
           ["result fail"]
           + [f"delay {cell_name} {data_pin(cell_name)} {0.9 if bit != 3 else 11.4} {0.9 if bit != 3 else 11.4}"
              for bit, cell_name in enumerate(pointer)]
           + ["match s 10.500 ns is not below 10.000 ns"])

held = sorted({cell_name for bit in range(8)
               for cell_name, port in users_of(f"handshake.held[{bit}]")
               if cells[cell_name]["type"] == "TRELLIS_FF"})
write_case("held_data_late",
           ["Every held-data bit of the handshake reaches clk_b 30 ns after its launch,",
            "after the request toggle can have been sampled twice."],
           ["result fail"] + [f"delay {cell_name} {data_pin(cell_name)} 29.9 30.0" for cell_name in held]
           + ["match data (8 bits) d 30.000 ns is not below"])

level_row = listing.index("   * - T6")
level_end = listing.index("   * - T7")
write_case("unlisted_synchronizer",
           ["The crossing list lacks the row of the level synchronizer."],
           ["result fail", "match unlisted synchronizer level_sync"],
           {"crossings.rst": listing[:level_row] + listing[level_end:]})

spare_row = ("   * - T9\n     - clk_a\n     - clk_b\n     - two-stage synchronizer\n"
             "     - ``spare_sync``\n     - spare level\n     - a < 13.47\n")
write_case("listed_crossing_missing",
           ["The crossing list names a synchronizer that the routed design does not hold."],
           ["result fail", "match listed two-stage synchronizer spare_sync not found"],
           {"crossings.rst": edited("\n2.8 Reset Assertion Paths", spare_row + "\n2.8 Reset Assertion Paths")})

write_case("empty_report",
           ["The timing report is an empty file."],
           ["result fail", "match report is empty"],
           {"report.json": ""})

write_case("report_without_timings",
           ["The timing report was written without --detailed-timing-report."],
           ["result fail", "match no detailed_net_timings section"],
           {"report.json": json.dumps({"generator": GENERATED, "fmax": trimmed["fmax"], "utilization": {}}) + "\n"})

second = next(cell_name for cell_name, port in users_of("level_sync.stage1") if port in ("M", "DI"))
write_case("unsynchronized_path",
           ["The second stage of the level synchronizer is rewired to take level_a",
            "straight from clk_a, which is a crossing without a synchronizer."],
           ["result fail", f"connect {second} {data_pin(second)} level_a",
            "match unlisted crossing into clk_b"])

comb_outputs = {bits[0] for cell in cells.values() if cell["type"] == "TRELLIS_COMB"
                for port, bits in cell["connections"].items() if port == "F" and bits}
logic_net = next(name for name, entry in sorted(netnames.items())
                 if entry["bits"][0] in comb_outputs and name.startswith("events_next"))
write_case("logic_before_synchronizer",
           ["The level synchronizer's first stage is fed from a LUT output in clk_a",
            "instead of straight from a register."],
           ["result fail", f"connect {level} {data_pin(level)} {logic_net}",
            "match not straight from a register"])

sense = register_of("sense_sync.stage1")
write_case("input_synchronizer_through_logic",
           ["The input synchronizer's first stage is fed from a LUT output in clk_a",
            "instead of straight from its pin."],
           ["result fail", f"connect {sense} {data_pin(sense)} {logic_net}",
            "match not straight from a pin"])

write_case("input_synchronizer_late",
           ["The input synchronizer's first stage is reached 14.2 ns after the input",
            "buffer, above one clk_b period of 13.47 ns."],
           ["result fail", f"delay {sense} {data_pin(sense)} 14.1 14.2",
            "match row T8: sense_sync: a 14.200 ns is not below 13.468 ns"])

write_case("input_synchronizer_from_register",
           ["The row of the level synchronizer names a pin as its source, while a",
            "register of clk_a feeds it."],
           ["result fail", "match level_sync.stage1 is fed from a register of clk_a, not from a pin"],
           {"crossings.rst": listing.replace("   * - T6\n     - clk_a\n     - clk_b\n     - two-stage synchronizer\n"
                                             "     - ``level_sync``\n     - level\n     - a < 13.47",
                                             "   * - T6\n     - pin\n     - clk_b\n     - input synchronizer\n"
                                             "     - ``level_sync``\n     - level\n     - a < 13.47")})

write_case("unparsed_table_line",
           ["A stray line inside the crossing table cannot be parsed."],
           ["result fail", "match unparsed line in list-table"],
           {"crossings.rst": listing.replace("   * - T7\n", "   * - T7\n  stray text\n")})

write_case("reset_source_unlisted",
           ["The row of the clk_b reset synchronizer leaves out clk_a, whose reset reaches it."],
           ["result fail", "match reset_b_sync is reset from clk_a, which the row does not list"],
           {"crossings.rst": listing.replace("   * - T2\n     - clk_a, board reset\n",
                                             "   * - T2\n     - board reset\n")})

write_case("reset_own_clock_unreached",
           ["The row of the board reset synchronizer lists its own clock clk_a, which",
            "does not reach its reset."],
           ["result fail", "match board_sync lists clk_a, which does not reach its reset"],
           {"crossings.rst": listing.replace("   * - T10\n     - board reset\n",
                                             "   * - T10\n     - clk_a, board reset\n")})

write_case("bound_text_stale",
           ["The bound written in the list does not follow from the clock table."],
           ["result fail", "match should read 'a < 13.47'"],
           {"crossings.rst": listing.replace("     - level\n     - a < 13.47", "     - level\n     - a < 14.00")})

stage_b = register_of("reset_b_stage.tree_stage")
write_case("reset_stage_late",
           ["The reset stage of clk_b is reached 14.0 ns after the clk_b edge that",
            "releases its synchronizer, above one clk_b period of 13.47 ns."],
           ["result fail", f"delay {stage_b} LSR 13.9 14.0",
            "match stage a 14.000 ns is not below 13.468 ns"])

second_b = next(cell_name for cell_name, port in users_of("reset_b_sync.stages[0]") if port in ("M", "DI"))
domain_b = names[cells[second_b]["connections"]["Q"][0]]
count_b = register_of("fifo.read_gray[0]")
write_case("load_beside_stage",
           ["A clk_b register is reset from the clk_b synchronizer itself instead of",
            "through the reset stage of its domain."],
           ["result fail", f"connect {count_b} LSR {domain_b}",
            f"match reset_b_sync reaches {count_b}.LSR directly, not through a reset branch or stage"])

second_a = next(cell_name for cell_name, port in users_of("reset_a_sync.stages[0]") if port in ("M", "DI"))
domain_a = names[cells[second_a]["connections"]["Q"][0]]
write_case("reset_stage_other_clock",
           ["The reset stage of clk_b is reset from the clk_a synchronizer."],
           ["result fail", f"connect {stage_b} LSR {domain_a}",
            "match reset stage reset_b_stage is clocked by clk_b, its synchronizer reset_a_sync by clk_a"])

branch_0 = register_of("reset_b_branch_0.branch_stage")
branch_1 = register_of("reset_b_branch_1.branch_stage")
stage_a = register_of("reset_a_stage.tree_stage")
observe_b = register_of("observe_b_stage.tree_stage")
branch_net_0 = names[cells[branch_0]["connections"]["Q"][0]]
branch_net_1 = names[cells[branch_1]["connections"]["Q"][0]]
stage_net_a = names[cells[stage_a]["connections"]["Q"][0]]

write_case("reset_branch_late",
           ["The first reset branch of clk_b is reached 14.0 ns after the clk_b edge that",
            "releases its synchronizer, above one clk_b period of 13.47 ns."],
           ["result fail", f"delay {branch_0} LSR 13.9 14.0",
            "match row T2: reset_b_sync: branch a 14.000 ns is not below 13.468 ns"])

write_case("reset_stage_branch_other_clock",
           ["The reset stage of clk_a is reset from a reset branch of clk_b."],
           ["result fail", f"connect {stage_a} LSR {branch_net_0}",
            "match reset stage reset_a_stage is clocked by clk_a, its branch reset_b_branch_0 by clk_b"])

write_case("reset_branch_feeds_register",
           ["A clk_b register is reset from a reset branch itself instead of through a",
            "reset stage."],
           ["result fail", f"connect {count_b} LSR {branch_net_1}",
            f"match reset branch reset_b_branch_1 reaches {count_b}.LSR directly, not through a reset stage"])

write_case("reset_stage_three_deep",
           ["The second reset branch of clk_b is reset from the first, so the stage under",
            "it is three registers from the synchronizer and releases a clock late."],
           ["result fail", f"connect {branch_1} LSR {branch_net_0}",
            "match reset branch reset_b_branch_1 is reset from reset branch reset_b_branch_0, "
            "so its stages are two branches deep",
            "match reset stage observe_b_stage is reset from reset branch reset_b_branch_1, "
            "which is not reset straight from a listed domain reset synchronizer"])

write_case("reset_branch_from_stage",
           ["A reset branch of clk_b is reset from the reset stage of clk_a instead of",
            "from the clk_b synchronizer."],
           ["result fail", f"connect {branch_0} LSR {stage_net_a}",
            "match reset branch reset_b_branch_0 is reset from",
            "match not straight from a listed domain reset synchronizer"])

write_case("reset_stage_depths_mixed",
           ["One clk_b reset stage is reset straight from the synchronizer while the other",
            "sits under a branch, so the two release in different clocks."],
           ["result fail", f"connect {observe_b} LSR {domain_b}",
            "match reset_b_sync resets stages at depths 1 and 2 (observe_b_stage at 1)"])

first_b = register_of("reset_b_sync.stages[0]")
first_c = register_of("reset_c_sync.stages[0]")
second_c = next(cell_name for cell_name, port in users_of("reset_c_sync.stages[0]") if port in ("M", "DI"))
raw_net_b = names[cells[first_b]["connections"]["LSR"][0]]
write_case("reset_depths_across_synchronizers",
           ["The second clk_b synchronizer is reset from the raw reset of the first, so",
            "the stage straight below it releases a clock before the stages below the",
            "first synchronizer's branches, though each synchronizer keeps one depth."],
           ["result fail", f"connect {first_c} LSR {raw_net_b}", f"connect {second_c} LSR {raw_net_b}",
            "match clk_b: reset stages reached from the raw reset logic_reset_a release at depths 3 and 4 "
            "(reset_c_stage at 3 below reset_c_sync, observe_b_stage at 4 below reset_b_sync)"])

stage_c = register_of("reset_c_stage.tree_stage")
domain_c = names[cells[second_c]["connections"]["Q"][0]]
units_c = sorted(cell_name for cell_name, port in users_of(names[cells[stage_c]["connections"]["Q"][0]])
                 if port == "LSR")
write_case("domain_synchronizer_resets_unit",
           ["The second clk_b synchronizer resets its unit's registers itself, and its",
            "stage is hung on a branch of the first, so it feeds no reset tree."],
           ["result fail", f"connect {stage_c} LSR {branch_net_0}"]
           + [f"connect {cell_name} LSR {domain_c}" for cell_name in units_c]
           + ["match row T11: domain reset synchronizer reset_c_sync feeds no reset branch or stage",
              f"match row T11: reset_c_sync reaches {units_c[0]}.LSR directly, not through a reset branch or stage"])

write_case("unit_synchronizer_unlisted",
           ["The unit reset synchronizer is listed as a plain reset synchronizer, so the",
            "register that it releases straight from the stretch is no listed exception."],
           ["result fail",
            "match row T12: unit_sync is reached from the raw reset stretching, "
            "so it must be listed as a domain or a unit reset synchronizer"],
           {"crossings.rst": edited("     - unit reset synchronizer\n", "     - reset synchronizer\n")})

write_case("unit_synchronizer_without_raw_reset",
           ["The board reset synchronizer is listed as a unit reset synchronizer, while",
            "only the board reset pin reaches it."],
           ["result fail", "match row T10: unit reset synchronizer board_sync is reached from no raw reset"],
           {"crossings.rst": edited("   * - T10\n     - board reset\n     - clk_a\n     - reset synchronizer\n",
                                     "   * - T10\n     - board reset\n     - clk_a\n     - unit reset synchronizer\n")})

write_case("reset_stage_below_plain_synchronizer",
           ["The clk_a synchronizer is listed as a plain reset synchronizer, so its stage",
            "hangs below no domain reset synchronizer."],
           ["result fail",
            "match reset stage reset_a_stage is reset from reset_a (TRELLIS_FF), "
            "not straight from a listed domain reset synchronizer or its branch"],
           {"crossings.rst": edited("     - domain reset synchronizer\n     - ``reset_a_sync``\n",
                                     "     - reset synchronizer\n     - ``reset_a_sync``\n")})

# ---------------------------------------------------------------------------
# Reset assertion cases
# ---------------------------------------------------------------------------
# The clk_a registers behind the reset stage take the board reset and the
# stretch, while the unit toggle takes the stretch alone. Synthesis names the
# toggle's output after its reset, so it is found from there.

count_7 = register_of("count_a[7]")
unit = next(cell_name for cell_name, port in users_of("unit_reset_a") if port == "LSR")
stretch = register_of("stretching")
count_6 = register_of("count_a[6]")
count_net = names[cells[count_7]["connections"]["Q"][0]]
unit_net = names[cells[unit]["connections"]["Q"][0]]
stretch_net = names[cells[stretch]["connections"]["Q"][0]]

allowed_empty = ("   * - -\n     - none\n     - none\n     - -\n     - -\n     - No path is allowed.\n")
allowed_row = ("   * - R1\n     - ``count_a[*]``\n     - ``unit_toggle``\n     - clk_a\n     - A, B\n"
               "     - The toggle is a test register.\n")

write_case("reset_assertion_path",
           ["A register cleared by the clk_a reset stage feeds a clk_a register that the",
            "unit reset alone clears, so the toggle samples the stage's assertion."],
           ["result fail", f"connect {unit} {data_pin(unit)} {count_net}",
            "match reset assertion path in clk_a: count_a, 1 bit",
            "match reaches 1 register that its reset does not clear",
            "match 1 reset assertion paths, 0 of them listed"])

write_case("reset_assertion_through_logic",
           ["The unit toggle takes a LUT output of the event counter, which the clk_a",
            "reset stage clears, in place of its own next value."],
           ["result fail", f"connect {unit} {data_pin(unit)} {logic_net}",
            "match under logic_reset_a, 1 bit, origins O2, reaches 1 register",
            "match that its reset does not clear"])

sampling_table = "``case_receive``          ``reset_seen``            the end flag, for the frame count\n"
toggle_row = ("``crossing_case``         ``unit_toggle``           none, the toggle is a test register\n")

write_case("reset_assertion_sampled",
           ["The unit toggle samples the clk_a reset stage straight at its data input,",
            "which is the one register through which a reset's assertion may be taken,",
            "and the list names it as a sampling register."],
           ["result pass", f"connect {unit} {data_pin(unit)} {stage_net_a}",
            "match 0 reset assertion paths"],
           {"crossings.rst": edited(sampling_table, sampling_table + toggle_row)})

write_case("reset_assertion_sampler_unnamed",
           ["The unit toggle samples the clk_a reset stage straight at its data input and",
            "runs on through that reset, but the list does not name it as a sampling",
            "register."],
           ["result fail", f"connect {unit} {data_pin(unit)} {stage_net_a}",
            "match takes logic_reset_a straight at its data input", "match not named"])

write_case("reset_assertion_listed",
           ["The path of reset_assertion_path is listed as allowed."],
           ["result pass", f"connect {unit} {data_pin(unit)} {count_net}",
            "match R1    count_a[*] -> unit_toggle in clk_a: 1 path",
            "match 1 reset assertion paths, 1 of them listed"],
           {"crossings.rst": edited(allowed_empty, allowed_row)})

write_case("reset_assertion_superset",
           ["The unit toggle feeds a register behind the clk_a reset stage, which takes",
            "the stretch as well, so the destination is cleared by the source's reset."],
           ["result pass", f"connect {count_6} {data_pin(count_6)} {unit_net}",
            "match 0 reset assertion paths"])

write_case("reset_assertion_row_stale",
           ["The list allows a path that the routed design does not hold."],
           ["result fail", "match allowed reset assertion path R1 matches no path"],
           {"crossings.rst": edited(allowed_empty, allowed_row)})


# ---------------------------------------------------------------------------
# Receive unit cases
# ---------------------------------------------------------------------------
# The receive unit's frame logic is cleared by its own reset synchronizer,
# which takes the clk_b system reset and a restart register. Moving the frame
# count or the read side onto the system reset alone lets them run on through
# the receive reset.

observe_net = names[cells[observe_b]["connections"]["Q"][0]]
frame_count = [register_of(f"receive.frame_count[{bit}]") for bit in range(8)]
read_side = ([register_of(f"receive.read_address[{bit}]") for bit in range(4)]
             + [register_of(f"receive.read_word[{bit}]") for bit in range(8)])
end_flag = register_of("receive.frame_end_seen")
read_word_0 = register_of("receive.read_word[0]")
count_on_system = [f"connect {cell_name} LSR {observe_net}" for cell_name in frame_count]

write_case("reset_assertion_second_sampler",
           ["The frame count is moved onto the clk_b system reset, so it runs on through",
            "the receive reset. The end flag has no reset and takes the pending flag, the",
            "state and the full flag, which the receive reset clears, so it is a second",
            "register that samples the assertion beside the sampling register, and its",
            "value enables the count."],
           ["result fail"] + count_on_system
           + ["match reset assertion path in clk_b: receive.pending, 1 bit",
              "match reset assertion path in clk_b: receive.full, 1 bit",
              "match receive.frame_end_seen"])

write_case("reset_assertion_listed_second",
           ["The path of reset_assertion_second_sampler is listed as allowed."],
           ["result pass"] + count_on_system
           + ["match R1    receive.* -> receive.frame_end_seen in clk_b:",
              "match of them listed"],
           {"crossings.rst": edited(allowed_empty,
                                    "   * - R1\n     - ``receive.*``\n     - ``receive.frame_end_seen``\n"
                                    "     - clk_b\n     - A, B\n"
                                    "     - The frame count of the case design is a test register.\n")})

write_case("reset_assertion_sampled_twice",
           ["The end flag samples the receive reset straight at its data input beside the",
            "sampling register, and the frame count that both reach runs on through the",
            "receive reset. Both registers fail, although the list names both."],
           ["result fail", f"connect {end_flag} {data_pin(end_flag)} receive_reset"] + count_on_system
           + ["match reaches 2 registers that its reset does not clear",
              "match receive.frame_end_seen", "match receive.reset_seen"],
           {"crossings.rst": edited(sampling_table, sampling_table.replace("``reset_seen``            ",
                                                                           "``reset_seen``,".ljust(26))
                                    + "                          ``frame_end_seen``\n")})

write_case("reset_assertion_memory_write",
           ["The read address and the read word of the receive buffer are moved onto the",
            "clk_b system reset. The buffer's write port takes its enable and address",
            "from the frame logic, which the receive reset clears, and its read data",
            "reaches the read word in the same clock."],
           ["result fail"] + [f"connect {cell_name} LSR {observe_net}" for cell_name in read_side]
           + ["match reset assertion path in clk_b: receive.write_address, 4 bits",
              "match receive.buffer"])

write_case("reset_assertion_contained",
           ["The end flag, which has no reset and takes the frame logic, also feeds the",
            "read word. The read word and the frame count are cleared by the receive",
            "reset, so its value stays inside that reset."],
           ["result pass", f"connect {read_word_0} {data_pin(read_word_0)} receive.frame_end_seen",
            "match 0 reset assertion paths"])

print(f"cases written under {HERE}")
