#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_delay_cases.py   writes the input-delay cases of this folder
# ---------------------------------------------------------------------------

# Both cases are the good case with one DDR input cell added whose DI input
# is fed through its input delay. The files of each case folder are written
# by this script and committed with it.

import json
import os
import shutil
import sys


HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
GOOD = os.path.join(HERE, "good")

sys.path.insert(0, os.path.join(ROOT, "tools"))
import routed_clocks  # noqa: E402


def load(name):
    with open(os.path.join(GOOD, name), encoding="utf-8") as handle:
        return json.load(handle)


def make(name, driver, comment, result, matches):
    netlist = load("netlist.json")
    report = load("report.json")
    module = next(iter(netlist["modules"].values()))
    clock_bits = module["netnames"]["$glbnet$clk_a"]["bits"]
    module["cells"]["rx_data$tr_io$IOL"] = {
        "type": "SIOLOGIC",
        "parameters": {"MODE": "IDDRX1_ODDRX1", "DELAY.DEL_VALUE": "00000000000000000000000000100111",
                       "IDDRXN.MODE": "NONE", "ODDRXN.MODE": "NONE"},
        "attributes": {"NEXTPNR_BEL": "X10/Y0/SIOLOGICA"},
        "connections": {"CLK": clock_bits, "DI": [9100], "INDD": [9100]},
        "port_directions": {"CLK": "input", "DI": "input", "INDD": "output"},
    }
    leaf = routed_clocks.leaf_wire(module["cells"]["rx_data$tr_io$IOL"], "CLK")
    tile, _, name_in_tile = leaf.rpartition("/")
    clock = module["netnames"]["$glbnet$clk_a"]["attributes"]
    clock["ROUTING"] += f";{leaf};{tile}/0_0_G_HPBX0000->0_0_{name_in_tile};5"
    module["netnames"]["rx_data$TRELLIS_IO_IN"] = {"bits": [9100], "attributes": {"ROUTING": "X10/Y0/PADDI;;1"}}
    if driver != "rx_data$tr_io$IOL":
        module["cells"]["rx_data$tr_io$IOL"]["connections"]["DI"] = [9101]
        module["netnames"]["rx_stage"] = {"bits": [9101], "attributes": {"ROUTING": "X10/Y1/DI;;1"}}
    report["detailed_net_timings"].append({
        "net": "rx_data$TRELLIS_IO_IN", "driver": driver, "port": "INDD" if driver.endswith("$IOL") else "Q",
        "event": "posedge $glbnet$clk_a", "sources": [],
        "endpoints": [{"cell": "rx_data$tr_io$IOL", "port": "DI", "event": "posedge $glbnet$clk_a",
                       "delay": [0.6, 0.6]}]})

    folder = os.path.join(HERE, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    shutil.copytree(GOOD, folder)
    with open(os.path.join(folder, "netlist.json"), "w", encoding="utf-8") as handle:
        json.dump(netlist, handle, sort_keys=True)
        handle.write("\n")
    with open(os.path.join(folder, "report.json"), "w", encoding="utf-8") as handle:
        json.dump(report, handle)
        handle.write("\n")
    lines = ["# " + line.strip() for line in comment.strip().splitlines()]
    lines += ["# The files of this folder are written by make_delay_cases.py.", f"result {result}"]
    lines += [f"match {text}" for text in matches]
    with open(os.path.join(folder, "case.txt"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


make("input_delay_pad", "rx_data$tr_io$IOL", """
    A DDR input cell takes its pad through its own input delay, which nextpnr reports as a net
    from the cell's INDD output to its DI input. The path comes from a pin and is left to the
    I/O timing check.
    """, "pass", ["1 pad inputs through the input delay", "10 same-clock endpoints checked"])

make("input_delay_from_fabric", "rx_stage_TRELLIS_FF_Q", """
    The DI input of a DDR input cell is driven by a fabric flip-flop instead of the cell's own
    input delay, so it is a register path without a hold entry and the check cannot pass.
    """, "error", ["SIOLOGIC.DI cannot be mapped"])
