#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_hold.py   hold slack of same-clock paths in the routed design
# ---------------------------------------------------------------------------

# The launch and capture clock edges are taken as simultaneous. The skew of
# the global clock network is not modelled, because neither the nextpnr
# report nor the Trellis timing database gives it. Note also that nextpnr
# puts the same routing delay into both ends of its [min, max] arrival, so
# the earliest arrival holds fast-corner cell delays but not fast routing.

import argparse
import io
import json
import os
import re
import sys
from contextlib import redirect_stdout

ROOT  = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "hold")

TIMING_DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json"

REQUIRED_CASES = {
    "same_clock_below_hold",
    "report_without_timings",
    "unmappable_pin",
    "cross_clock_below_hold",
    "good",
}

UNCLOCKED_ENDPOINTS = {"TRELLIS_IO"}

EXIT_PASS      = 0
EXIT_VIOLATION = 1
EXIT_ERROR     = 2

WORST_COUNT = 5


class CheckError(Exception):
    """Input that cannot be read or parsed."""


class MapError(Exception):
    """Clocked sink without a hold entry in the database."""


def load_json(path, what):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    if not text.strip():
        raise CheckError(f"{path}: {what} is empty")
    try:
        return json.loads(text)
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: {what} is not JSON ({error})")


# ---------------------------------------------------------------------------
# Timing database
# ---------------------------------------------------------------------------

def is_edge_pin(value):
    return (isinstance(value, list) and len(value) == 2 and value[0] in ("posedge", "negedge")
            and isinstance(value[1], str))


def is_corners(value):
    return (isinstance(value, list) and len(value) == 3
            and all(isinstance(number, int) and not isinstance(number, bool) for number in value))


class Database:
    ENTRY_KEYS = {
        "IOPath":    {"type", "from_pin", "to_pin", "rising", "falling"},
        "Width":     {"type", "clock", "width"},
        "SetupHold": {"type", "clock", "pin", "setup", "hold"},
    }

    def __init__(self, path):
        data = load_json(path, "timing database")
        if not isinstance(data, dict) or not data:
            raise CheckError(f"{path}: expected an object of cell sections")

        # Every entry is parsed, used or not, so a changed format is seen at once.
        self.path = path
        self.holds = {}
        for section, entries in data.items():
            if not isinstance(entries, list):
                raise CheckError(f"{path}: section {section} is not a list")
            table = self.holds.setdefault(section, {})
            for number, entry in enumerate(entries):
                kind = entry.get("type") if isinstance(entry, dict) else None
                if kind not in self.ENTRY_KEYS or set(entry) != self.ENTRY_KEYS[kind]:
                    raise CheckError(f"{path}: {section} entry {number}: unparsed entry {json.dumps(entry)[:120]}")
                if kind != "SetupHold":
                    continue
                if not is_edge_pin(entry["clock"]) or not is_corners(entry["hold"]) or not is_corners(entry["setup"]):
                    raise CheckError(f"{path}: {section} entry {number}: unparsed entry {json.dumps(entry)[:120]}")
                pin = entry["pin"]
                if is_edge_pin(pin):
                    continue
                if not isinstance(pin, str) or not pin:
                    raise CheckError(f"{path}: {section} entry {number}: unparsed pin {json.dumps(pin)}")

                # Repeated entries for one pin differ by a picosecond or two; the largest is kept.
                key = (entry["clock"][1], pin)
                table[key] = max(table.get(key, 0), max(entry["hold"]))

    def hold(self, sections, clock, pin):
        """Largest hold in ps over the sections, every one of which must hold the pin."""
        worst = None
        for section in sections:
            if section not in self.holds:
                raise MapError(f"no section {section} in the timing database")
            value = self.holds[section].get((clock, pin))
            if value is None:
                raise MapError(f"{section} has no hold entry for {pin} at {clock}")
            worst = value if worst is None else max(worst, value)
        return worst


# ---------------------------------------------------------------------------
# Routed netlist
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        data = load_json(path, "netlist")
        modules = data.get("modules") if isinstance(data, dict) else None
        if not isinstance(modules, dict) or len(modules) != 1:
            raise CheckError(f"{path}: expected one flattened module from nextpnr --write")
        module = next(iter(modules.values()))
        if not isinstance(module, dict) or not isinstance(module.get("cells"), dict):
            raise CheckError(f"{path}: no cells section")
        self.path = path
        self.cells = module["cells"]

    def cell(self, name):
        cell = self.cells.get(name)
        if not isinstance(cell, dict) or not isinstance(cell.get("type"), str):
            raise MapError(f"cell {name} is not in the netlist")
        return cell


def parameter(cell, name, default):
    return str(cell.get("parameters", {}).get(name, default)).strip()


def bel_slot(cell, pattern):
    bel = str(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    found = re.search(pattern, bel)
    if not found:
        raise MapError(f"{cell['type']} placed at '{bel}', expected a bel matching {pattern}")
    return found.group(1)


# ---------------------------------------------------------------------------
# Pin mapping
# ---------------------------------------------------------------------------
# Each function returns the database sections, the clock pin and the database
# pin of one clocked sink, or raises MapError.

def map_flip_flop(cell, port):
    if port in ("DI", "M"):
        return ["SLOGICB"], "CLK", port + bel_slot(cell, r"\.FF([01])$")
    if port in ("CE", "LSR"):
        return ["SLOGICB"], "CLK", port
    raise MapError(f"no SLOGICB pin for TRELLIS_FF.{port}")


def map_distributed_ram(cell, port):
    if parameter(cell, "MODE", "LOGIC") != "DPRAM":
        raise MapError(f"TRELLIS_COMB.{port} is clocked but the cell is not in DPRAM mode")
    if port == "WD":
        return ["SDPRAME"], "WCK", "WD" + bel_slot(cell, r"\.K([01])$")
    if port in ("WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
        return ["SDPRAME"], "WCK", port
    raise MapError(f"no SDPRAME pin for TRELLIS_COMB.{port}")


def map_block_ram(cell, port):
    side = re.sub(r"\d+$", "", port)[-1:]
    if side not in ("A", "B"):
        raise MapError(f"DP16KD.{port} belongs to neither port A nor port B")
    regmode = f"REGMODE_A={parameter(cell, 'REGMODE_A', 'NOREG')},REGMODE_B={parameter(cell, 'REGMODE_B', 'NOREG')}"
    sections = [f"DP16KD:{regmode}"]

    # The database keys the write modes apart from the output registers and
    # lists only some pairs. A pair that it lists is applied as well.
    writemode = f"WRITEMODE_A={parameter(cell, 'WRITEMODE_A', 'NORMAL')},WRITEMODE_B={parameter(cell, 'WRITEMODE_B', 'NORMAL')}"
    return sections, "CLK" + side, port, f"DP16KD:{writemode}"


def map_multiplier(cell, port):
    registered = {name: parameter(cell, f"REG_{name}_CLK", "NONE") != "NONE"
                  for name in ("INPUTA", "INPUTB", "PIPELINE", "OUTPUT")}
    inputs = registered["INPUTA"] or registered["INPUTB"]
    sections = []
    if inputs:
        sections.append("MULT18X18D:REGS=INPUT")
    if registered["PIPELINE"]:
        sections.append("MULT18X18D:REGS=PIPELINE")
    if registered["OUTPUT"]:
        sections.append("MULT18X18D:REGS=OUTPUT")
    if inputs and registered["PIPELINE"] and registered["OUTPUT"]:
        sections.append("MULT18X18D:REGS=ALL")
    if not sections:
        raise MapError(f"MULT18X18D.{port} is clocked but the cell has no register")

    group = re.match(r"^(A|B|CE|RST|SIGNEDA|SIGNEDB)(\d*)$", port)
    if not group:
        raise MapError(f"no MULT18X18D pin group for {port}")
    pin = {"CE": "CE0", "RST": "RST0"}.get(group.group(1), group.group(1))
    return sections, "CLK0", pin


IO_DDR_MODES = ("IDDRXN.MODE", "ODDRXN.MODE", "MIDDRX.MODE", "MODDRX.MODE", "MTDDRX.MODE")


def io_registers(cell):
    mode = parameter(cell, "MODE", "NONE")
    used = [name for name in IO_DDR_MODES if parameter(cell, name, "NONE") != "NONE"]
    if used:
        raise MapError(f"{cell['type']} with {used[0]}={parameter(cell, used[0], '')} has no mapping")
    if mode == "IREG_OREG":
        registers = {
            "IREG":  parameter(cell, "FF.INREGMODE", "NONE") == "FF",
            "OREG":  parameter(cell, "OUTREG.OUTREGMODE", "NONE") == "FF",
            "TSREG": parameter(cell, "TSREG.OUTREGMODE", "NONE") == "FF",
        }
        return [name for name, on in registers.items() if on]
    if mode == "IDDRX1_ODDRX1":
        return ["IDDRX1F", "ODDRX1F"]
    raise MapError(f"{cell['type']} in MODE={mode} has no mapping")


def map_io_register(cell, port):
    registers = io_registers(cell)
    if re.match(r"^TXDATA\d$", port):
        chosen = [name for name in registers if name in ("OREG", "ODDRX1F", "ODDRX2F")]
    elif re.match(r"^TSDATA\d$", port):
        chosen = [name for name in registers if name == "TSREG"]
    elif port in ("CE", "LSR"):
        chosen = registers
    else:
        raise MapError(f"no mapping for {cell['type']}.{port}")
    if not chosen:
        raise MapError(f"{cell['type']}.{port} reaches no register of MODE={parameter(cell, 'MODE', 'NONE')}")

    # SIOLOGIC has no section of its own and shares the IOLOGIC figures.
    return [f"IOLOGIC:MODE={name}" for name in chosen], "CLK", port


MAPPERS = {
    "TRELLIS_FF":   map_flip_flop,
    "TRELLIS_COMB": map_distributed_ram,
    "DP16KD":       map_block_ram,
    "MULT18X18D":   map_multiplier,
    "IOLOGIC":      map_io_register,
    "SIOLOGIC":     map_io_register,
}


def hold_of(database, cell, port):
    mapper = MAPPERS.get(cell["type"])
    if mapper is None:
        raise MapError(f"no hold mapping for cell kind {cell['type']}")
    found = mapper(cell, port)
    sections, clock, pin = found[:3]
    optional = [name for name in found[3:] if name in database.holds]
    return database.hold(sections + optional, clock, pin), f"{'+'.join(sections + optional)} {pin}"


# ---------------------------------------------------------------------------
# Timing report
# ---------------------------------------------------------------------------

EVENT = re.compile(r"^(posedge|negedge) (\S.*)$")


def clock_label(event):
    found = EVENT.match(event)
    net = found.group(2)
    net = net[len("$glbnet$"):] if net.startswith("$glbnet$") else net
    net = net[:-len("$TRELLIS_IO_IN")] if net.endswith("$TRELLIS_IO_IN") else net
    return net if found.group(1) == "posedge" else f"{net} (negedge)"


def read_sinks(path):
    """Earliest arrival in ps of every register input, with its launch and capture."""
    data = load_json(path, "report")
    if not isinstance(data, dict) or "detailed_net_timings" not in data:
        raise CheckError(f"{path}: no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
    timings = data["detailed_net_timings"]
    if not isinstance(timings, list) or not timings:
        raise CheckError(f"{path}: detailed_net_timings section is empty")

    sinks = []
    for number, net in enumerate(timings):
        try:
            launch = net["event"]
            groups = {}
            for endpoint in net["endpoints"]:
                low, high = (float(value) for value in endpoint["delay"])
                key = (str(endpoint["cell"]), str(endpoint["port"]), str(endpoint["event"]))
                groups.setdefault(key, []).append((low, high))
        except (KeyError, TypeError, ValueError):
            name = net.get("net", "?") if isinstance(net, dict) else "?"
            raise CheckError(f"{path}: detailed_net_timings entry {number} ({name}) "
                             "lacks event, endpoints, cell, port or a [min, max] delay")
        for event in [launch] + [key[2] for key in groups]:
            if event != "<async>" and not EVENT.match(str(event)):
                raise CheckError(f"{path}: net {net.get('net', number)}: unparsed clock event '{event}'")
        for (cell, port, capture), delays in groups.items():
            if any(not 0.0 <= low <= high < 1.0e4 for low, high in delays):
                raise CheckError(f"{path}: {cell}.{port}: delay {delays[0]} is not a [min, max] pair in ns")

            # nextpnr writes one launch event per net, that of its first sink,
            # and one row per launching clock at every sink. A sink with several
            # rows therefore has launches that cannot be told apart, and it is
            # checked at the earliest of them as if it were a same-clock path.
            sinks.append({
                "cell":      cell,
                "port":      port,
                "launch":    launch,
                "capture":   capture,
                "arrival":   round(min(low for low, _ in delays) * 1000.0),
                "ambiguous": len(delays) > 1,
                "net":       net.get("net", f"entry {number}"),
            })
    return sinks


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def check(report, netlist, timing):
    """Print the hold summary and return the exit code."""
    try:
        database = Database(timing)
        design = Netlist(netlist)
        sinks = read_sinks(report)
    except CheckError as error:
        print(f"ERROR  {error}")
        return EXIT_ERROR

    results = []
    unmapped = {}
    skipped = {"other clock": 0, "other edge": 0, "asynchronous launch": 0, "unclocked endpoint": 0}
    ambiguous = 0
    for sink in sinks:
        try:
            cell = design.cell(sink["cell"])
            if cell["type"] in UNCLOCKED_ENDPOINTS:
                skipped["unclocked endpoint"] += 1
                continue
            if sink["capture"] == "<async>":
                raise MapError(f"{cell['type']}.{sink['port']} has no capturing clock")
            if not sink["ambiguous"] and sink["launch"] != sink["capture"]:
                if sink["launch"] == "<async>":
                    skipped["asynchronous launch"] += 1
                elif EVENT.match(sink["launch"]).group(2) == EVENT.match(sink["capture"]).group(2):
                    skipped["other edge"] += 1
                else:
                    skipped["other clock"] += 1
                continue
            hold, source = hold_of(database, cell, sink["port"])
        except MapError as error:
            kind = design.cells.get(sink["cell"], {}).get("type", "missing cell")
            key = (kind, re.sub(r"\d+$", "#", sink["port"]), str(error))
            unmapped.setdefault(key, []).append(f"{sink['cell']}.{sink['port']}")
            continue
        ambiguous += sink["ambiguous"]
        results.append(dict(sink, hold=hold, source=source, slack=sink["arrival"] - hold,
                            clock=clock_label(sink["capture"])))

    # per clock
    print(f"Hold check of {report}")
    print(f"  netlist          {netlist}")
    print(f"  timing database  {timing}")
    print()
    clocks = sorted({result["clock"] for result in results})
    width = max([len(clock) for clock in clocks] + [5])
    print(f"  {'Clock':<{width}}  {'Endpoints':>9}  {'Worst (ns)':>10}  Endpoint")
    for clock in clocks:
        own = [result for result in results if result["clock"] == clock]
        worst = min(own, key=lambda result: result["slack"])
        print(f"  {clock:<{width}}  {len(own):>9}  {worst['slack'] / 1000.0:>10.3f}  {worst['cell']}.{worst['port']}")
    print()

    # worst overall
    print(f"  Worst {WORST_COUNT} endpoints   slack = earliest arrival - hold (ns)")
    for result in sorted(results, key=lambda result: (result["slack"], result["cell"], result["port"]))[:WORST_COUNT]:
        mark = "  several launches" if result["ambiguous"] else ""
        print(f"  {result['slack'] / 1000.0:>7.3f} = {result['arrival'] / 1000.0:.3f} - {result['hold'] / 1000.0:.3f}"
              f"  {result['clock']:<{width}}  {result['cell']}.{result['port']}  ({result['source']}){mark}")
    print()

    print(f"  {len(results)} same-clock endpoints checked, {ambiguous} of them with several launching clocks "
          "taken at the earliest arrival")
    print("  not checked: " + ", ".join(f"{count} {reason}" for reason, count in skipped.items()))

    violations = [result for result in results if result["slack"] <= 0]
    for result in violations:
        print(f"FAIL  hold slack {result['slack'] / 1000.0:.3f} ns at {result['cell']}.{result['port']} "
              f"({result['clock']}, arrival {result['arrival'] / 1000.0:.3f} ns, hold {result['hold'] / 1000.0:.3f} ns)")
    for (kind, port, reason), names in sorted(unmapped.items()):
        print(f"ERROR  {kind}.{port} cannot be mapped ({len(names)} sinks, e.g. {names[0]}): {reason}")
    if not results and not unmapped:
        print("ERROR  no same-clock endpoint was found in the report")
        return EXIT_ERROR
    if unmapped:
        return EXIT_ERROR
    return EXIT_VIOLATION if violations else EXIT_PASS


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

OUTCOMES = {"pass": EXIT_PASS, "fail": EXIT_VIOLATION, "error": EXIT_ERROR}


def read_case(folder):
    expect = {"result": None, "match": []}
    with open(os.path.join(folder, "case.txt"), encoding="utf-8") as handle:
        for number, line in enumerate(handle.read().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            key, _, value = line.partition(" ")
            if key == "match" and value.strip():
                expect["match"].append(value.strip())
            elif key == "result" and value.strip() in OUTCOMES:
                expect["result"] = value.strip()
            else:
                raise CheckError(f"case.txt:{number}: cannot read '{line}'")
    if expect["result"] is None:
        raise CheckError("case.txt: no 'result pass', 'result fail' or 'result error' line")
    return expect


def self_test(timing):
    """Every case must end as its case file says, with the lines it names."""
    cases = sorted(entry for entry in os.listdir(CASES)
                   if os.path.isfile(os.path.join(CASES, entry, "case.txt"))) if os.path.isdir(CASES) else []
    missing = sorted(REQUIRED_CASES - set(cases))
    if missing:
        print(f"FAIL  {CASES} lacks the cases {', '.join(missing)}")
        return 1

    failed = 0
    for case in cases:
        folder = os.path.join(CASES, case)
        try:
            expect = read_case(folder)
        except (OSError, CheckError) as error:
            print(f"FAIL  {case}: {error}")
            failed += 1
            continue

        # A case may carry its own database fragment.
        own = os.path.join(folder, "cells.json")
        output = io.StringIO()
        with redirect_stdout(output):
            code = check(os.path.join(folder, "report.json"), os.path.join(folder, "netlist.json"),
                         own if os.path.exists(own) else timing)
        text = output.getvalue()
        result = next(name for name, value in OUTCOMES.items() if value == code)
        absent = [pattern for pattern in expect["match"] if pattern not in text]
        if result != expect["result"] or absent:
            failed += 1
            print(f"FAIL  {case}: ended {result}, expected {expect['result']}"
                  + (f", missing '{absent[0]}'" if absent else ""))
            print("      " + text.strip().replace("\n", "\n      "))
        else:
            first = next((line for line in text.splitlines() if line.startswith(("FAIL", "ERROR"))), "no failure")
            print(f"ok    {case:<26} {result:<5}  {first[:100]}")
    print(f"{len(cases) - failed} of {len(cases)} cases as expected")
    return failed


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the hold slack of same-clock paths in a routed design.")
    parser.add_argument("--report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--netlist", help="nextpnr --write JSON of the same run")
    parser.add_argument("--timing", default=TIMING_DATABASE, help="Trellis cells.json of the speed grade")
    parser.add_argument("--self-test", action="store_true", help="run the cases in tests/cases/hold")
    args = parser.parse_args()

    if args.self_test:
        return 1 if self_test(args.timing) else 0
    if not args.report or not args.netlist:
        print("ERROR  --report and --netlist are both required")
        return EXIT_ERROR
    code = check(args.report, args.netlist, args.timing)
    print({EXIT_PASS: "PASS", EXIT_VIOLATION: "FAIL  hold violated", EXIT_ERROR: "ERROR  check incomplete"}[code])
    return code


if __name__ == "__main__":
    sys.exit(main())
