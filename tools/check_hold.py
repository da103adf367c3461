#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_hold.py   hold slack of same-clock paths in the routed design
# ---------------------------------------------------------------------------

# Neither the nextpnr report nor the Trellis database gives a delay for the
# global clock network, so the skew between the launching and the capturing
# leaf is bounded instead. Every clock must be a global net whose routing
# stays on the primary clock network and reaches every one of its loads, and
# every slack then pays the primary clock skew of the device figure table.
# A net with loads and no routing at all stops the check, because nextpnr
# leaves a global net unrouted when it finds no free global for it and
# still writes the design. Note also that nextpnr puts the same routing
# delay into both ends of its [min, max] arrival, so the earliest arrival
# holds fast-corner cell delays but not fast routing.

import argparse
import io
import json
import os
import re
import sys
from contextlib import redirect_stdout

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import routed_clocks  # noqa: E402
import timing_tables  # noqa: E402

ROOT  = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "hold")

TIMING_DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json"

REQUIRED_CASES = {
    "same_clock_below_hold",
    "report_without_timings",
    "unmappable_pin",
    "cross_clock_below_hold",
    "good",
    "oddrx1f_assumed_hold",
    "skew_below_hold",
    "clock_not_global",
    "clock_general_routing",
    "clock_net_missing",
    "clock_not_routed",
    "clock_leaf_unreached",
    "net_not_routed",
    "sink_off_clock",
    "figures_without_skew",
    "input_delay_pad",
    "input_delay_from_fabric",
}

# Database gaps filled from the device figure table
ASSUMED_HOLDS = {
    ("IOLOGIC:MODE=ODDRX1F", "CLK", "TXDATA0"): "oddrx1f_txdata_hold",
    ("IOLOGIC:MODE=ODDRX1F", "CLK", "TXDATA1"): "oddrx1f_txdata_hold",
}

SKEW_FIGURE = "t_skew_primary"

# Span wires of the general routing, which a clock on the primary network never uses
GENERAL_ROUTING = re.compile(r"^[HV]0[0-9][NSEWLRTB]?\d{4}$|^[NSEW][1-3]_[HV]0[0-9]")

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

    def __init__(self, path, figures):
        self.figures = figures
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
        """Largest hold in ps over the sections, every one of which must hold the pin,
        and the symbols of the assumed figures taken for database gaps."""
        worst = None
        assumed = []
        for section in sections:
            if section not in self.holds:
                raise MapError(f"no section {section} in the timing database")
            value = self.holds[section].get((clock, pin))
            symbol = ASSUMED_HOLDS.get((section, clock, pin))
            if value is None and symbol is not None:
                figure = self.figures.get(symbol)
                if figure is None or figure.high is None:
                    raise MapError(f"{section} has no hold entry for {pin} at {clock}, "
                                   f"and the device figure table has no max of {symbol}")
                value = round(figure.high * 1000.0)
                assumed.append(symbol)
            if value is None:
                raise MapError(f"{section} has no hold entry for {pin} at {clock}")
            worst = value if worst is None else max(worst, value)
        return worst, assumed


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
        if not isinstance(module.get("netnames"), dict):
            raise CheckError(f"{path}: no netnames section")
        self.path = path
        self.cells = module["cells"]
        self.nets = module["netnames"]

        # Loads, drivers and routed wires of every net bit
        self.drivers = {}
        self.users = {}
        for name, cell in self.cells.items():
            if not isinstance(cell, dict):
                continue
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[bit] = (name, port)
                    else:
                        self.users.setdefault(bit, []).append((name, port))
        self.wires = {}
        self.names = {}
        for name, net in self.nets.items():
            if not isinstance(net, dict) or not isinstance(net.get("bits"), list):
                raise CheckError(f"{path}: net {name} has no bits")
            try:
                wires = routed_clocks.routing_wires(net)
            except routed_clocks.LeafError as error:
                raise CheckError(f"{path}: net {name}: {error}")
            for bit in net["bits"]:
                self.wires.setdefault(bit, set()).update(wires)
                self.names.setdefault(bit, name)

    def unrouted(self):
        """Nets that have a driver and loads but no routed wire."""
        return [(self.names.get(bit, str(bit)), len(self.users[bit])) for bit in sorted(self.users)
                if bit in self.drivers and not self.wires.get(bit)]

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
    hold, assumed = database.hold(sections + optional, clock, pin)
    source = f"{'+'.join(sections + optional)} {pin}"
    if assumed:
        source += f", assumed {'+'.join(assumed)}"
    return hold, source, assumed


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
                "driver":    (str(net.get("driver", "")), str(net.get("port", ""))),
            })
    return sinks


# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------

def is_set(value):
    text = str(value).strip()
    try:
        return int(text, 2) != 0
    except ValueError:
        return text not in ("", "0")


def clock_network(design, buffers, net_name):
    """How the clock reaches its leaves, or MapError where the skew bound does not apply."""
    net = design.nets.get(net_name)
    if not isinstance(net, dict) or not isinstance(net.get("bits"), list):
        raise MapError(f"clock net {net_name} is not in the netlist")
    attributes = net.get("attributes", {})
    if not is_set(attributes.get("ECP5_IS_GLOBAL", "0")):
        raise MapError(f"clock net {net_name} is not a global net, so the primary clock skew does not bound it")
    drivers = buffers.get(tuple(net["bits"]), [])
    if len(drivers) != 1:
        raise MapError(f"clock net {net_name} is driven by {len(drivers)} DCCA buffers, expected 1")

    # nextpnr leaves a global net without routing when it finds no free
    # global for it, so its loads get no clock in the bitstream.
    wires = set().union(*(design.wires.get(bit, set()) for bit in net["bits"]))
    if not wires:
        raise MapError(f"clock net {net_name} has no routing, so nextpnr left it off the global network "
                       "and its loads get no clock")
    general = sorted(wire for wire in wires if GENERAL_ROUTING.match(wire.rsplit("/", 1)[-1]))
    if general:
        raise MapError(f"clock net {net_name} uses the general routing wire {general[0]}, "
                       "so the primary clock skew does not bound it")

    loads = [load for bit in net["bits"] for load in design.users.get(bit, [])]
    missing = []
    for cell, port in loads:
        try:
            wire = routed_clocks.leaf_wire(design.cell(cell), port)
        except routed_clocks.LeafError as error:
            raise MapError(f"clock net {net_name} reaches {cell}.{port}: {error}")
        if wire not in wires:
            missing.append(f"{cell}.{port} ({wire})")
    if missing:
        raise MapError(f"clock net {net_name} does not reach {len(missing)} of its {len(loads)} loads, "
                       f"e.g. {missing[0]}")
    return f"global from {drivers[0]}, {len(wires)} wires, {len(loads)} loads reached, none of the general routing"


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def check(report, netlist, timing, figures_path=timing_tables.DEVICE_FIGURES):
    """Print the hold summary and return the exit code."""
    try:
        try:
            figures = timing_tables.load_device_figures(figures_path)
        except timing_tables.TableError as error:
            raise CheckError(str(error))
        if SKEW_FIGURE not in figures or figures[SKEW_FIGURE].high is None:
            raise CheckError(f"{figures_path}: no max of {SKEW_FIGURE}")
        skew_figure = figures[SKEW_FIGURE]
        skew = round(skew_figure.high * 1000.0)
        database = Database(timing, figures)
        design = Netlist(netlist)
        sinks = read_sinks(report)
    except CheckError as error:
        print(f"ERROR  {error}")
        return EXIT_ERROR

    buffers = {}
    for name, cell in design.cells.items():
        if isinstance(cell, dict) and cell.get("type") == "DCCA":
            output = cell.get("connections", {}).get("CLKO")
            if isinstance(output, list):
                buffers.setdefault(tuple(output), []).append(name)

    results = []
    unmapped = {}
    unclocked = {}
    skipped = {"other clock": 0, "other edge": 0, "from a pin": 0, "to a pin": 0, "pad inputs through the input delay": 0}
    ambiguous = 0
    networks = {}
    for sink in sinks:
        try:
            cell = design.cell(sink["cell"])
            if cell["type"] in UNCLOCKED_ENDPOINTS:
                skipped["to a pin"] += 1
                continue

            # nextpnr gives the pad path through an I/O cell's own input delay
            # as a net from its INDD output to its DI input, launched by the
            # capturing clock. It is a path from a pin, which the I/O timing
            # check decides, and is taken out only when both ends are one cell.
            if (cell["type"] in ("IOLOGIC", "SIOLOGIC") and sink["port"] == "DI"
                    and sink["driver"] == (sink["cell"], "INDD")):
                skipped["pad inputs through the input delay"] += 1
                continue
            if sink["capture"] == "<async>":
                raise MapError(f"{cell['type']}.{sink['port']} has no capturing clock")
            if not sink["ambiguous"] and sink["launch"] != sink["capture"]:
                if sink["launch"] == "<async>":
                    skipped["from a pin"] += 1
                elif EVENT.match(sink["launch"]).group(2) == EVENT.match(sink["capture"]).group(2):
                    skipped["other edge"] += 1
                else:
                    skipped["other clock"] += 1
                continue
            clock_net = EVENT.match(sink["capture"]).group(2)
            if clock_net not in networks:
                try:
                    networks[clock_net] = clock_network(design, buffers, clock_net)
                except MapError as error:
                    networks[clock_net] = error
            if isinstance(networks[clock_net], MapError):
                unclocked[clock_net] = unclocked.get(clock_net, 0) + 1
                continue
            hold, source, assumed = hold_of(database, cell, sink["port"])
            bits = design.nets[clock_net]["bits"]
            if not any(load[0] == sink["cell"] for bit in bits for load in design.users.get(bit, [])):
                raise MapError(f"{cell['type']} is not connected to its capturing clock {clock_net}")
        except MapError as error:
            kind = design.cells.get(sink["cell"], {}).get("type", "missing cell")
            key = (kind, re.sub(r"\d+$", "#", sink["port"]), str(error))
            unmapped.setdefault(key, []).append(f"{sink['cell']}.{sink['port']}")
            continue
        ambiguous += sink["ambiguous"]
        results.append(dict(sink, hold=hold, source=source, assumed=assumed, slack=sink["arrival"] - hold - skew,
                            clock=clock_label(sink["capture"])))

    # Pad inputs of the I/O registers reach them outside the routing.
    pad_inputs = sum(1 for cell in design.cells.values()
                     if isinstance(cell, dict) and cell.get("type") in ("IOLOGIC", "SIOLOGIC")
                     and cell.get("connections", {}).get("PADDI"))

    print(f"Hold check of {report}")
    print(f"  netlist          {netlist}")
    print(f"  timing database  {timing}")
    print(f"  device figures   {figures_path}")
    print()

    # clock network and skew
    print(f"  Clock skew bound {skew / 1000.0:.3f} ns, {SKEW_FIGURE} ({skew_figure.status}, {skew_figure.source})")
    width = max([len(clock_label(f"posedge {net}")) for net in networks] + [5])
    for net in sorted(networks):
        state = networks[net] if isinstance(networks[net], str) else "not checked, see below"
        print(f"  {clock_label(f'posedge {net}'):<{width}}  {state}")
    print()

    # per clock
    clocks = sorted({result["clock"] for result in results})
    width = max([len(clock) for clock in clocks] + [5])
    print(f"  {'Clock':<{width}}  {'Endpoints':>9}  {'Worst (ns)':>10}  Endpoint")
    for clock in clocks:
        own = [result for result in results if result["clock"] == clock]
        worst = min(own, key=lambda result: result["slack"])
        print(f"  {clock:<{width}}  {len(own):>9}  {worst['slack'] / 1000.0:>10.3f}  {worst['cell']}.{worst['port']}")
    print()

    # worst overall
    print(f"  Worst {WORST_COUNT} endpoints   slack = earliest arrival - hold - skew bound (ns)")
    for result in sorted(results, key=lambda result: (result["slack"], result["cell"], result["port"]))[:WORST_COUNT]:
        mark = "  several launches" if result["ambiguous"] else ""
        print(f"  {result['slack'] / 1000.0:>7.3f} = {result['arrival'] / 1000.0:.3f} - {result['hold'] / 1000.0:.3f}"
              f" - {skew / 1000.0:.3f}  {result['clock']:<{width}}  {result['cell']}.{result['port']}"
              f"  ({result['source']}){mark}")
    print()

    assumed = {}
    for result in results:
        for symbol in result["assumed"]:
            assumed[symbol] = assumed.get(symbol, 0) + 1
    print(f"  {len(results)} same-clock endpoints checked, {ambiguous} of them with several launching clocks "
          "taken at the earliest arrival")
    for symbol, count in sorted(assumed.items()):
        print(f"  {count} endpoints take the assumed hold {symbol} "
              f"({figures[symbol].high:.3f} ns, {figures[symbol].source})")
    print("  not checked: " + ", ".join(f"{count} {reason}" for reason, count in skipped.items())
          + f", {pad_inputs} pad inputs of I/O registers; the I/O timing check decides the paths from and to pins")

    violations = [result for result in results if result["slack"] <= 0]
    for result in violations:
        print(f"FAIL  hold slack {result['slack'] / 1000.0:.3f} ns at {result['cell']}.{result['port']} "
              f"({result['clock']}, arrival {result['arrival'] / 1000.0:.3f} ns, hold {result['hold'] / 1000.0:.3f} ns, "
              f"skew {skew / 1000.0:.3f} ns)")
    for (kind, port, reason), names in sorted(unmapped.items()):
        print(f"ERROR  {kind}.{port} cannot be mapped ({len(names)} sinks, e.g. {names[0]}): {reason}")
    for net, count in sorted(unclocked.items()):
        print(f"ERROR  {networks[net]} ({count} endpoints not checked)")
    unrouted = design.unrouted()
    if unrouted:
        print(f"ERROR  {len(unrouted)} nets with loads have no routing: "
              + ", ".join(f"{name} ({loads} loads)" for name, loads in unrouted[:6]))
    if not results and not unmapped and not unclocked:
        print("ERROR  no same-clock endpoint was found in the report")
        return EXIT_ERROR
    if unmapped or unclocked or unrouted:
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


def self_test(timing, figures):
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

        # A case may carry its own database fragment and figure table.
        own = os.path.join(folder, "cells.json")
        own_figures = os.path.join(folder, "device_figures.csv")
        output = io.StringIO()
        with redirect_stdout(output):
            code = check(os.path.join(folder, "report.json"), os.path.join(folder, "netlist.json"),
                         own if os.path.exists(own) else timing,
                         own_figures if os.path.exists(own_figures) else figures)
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
    parser.add_argument("--figures", default=timing_tables.DEVICE_FIGURES, help="device figure table")
    parser.add_argument("--self-test", action="store_true", help="run the cases in tests/cases/hold")
    args = parser.parse_args()

    if args.self_test:
        return 1 if self_test(args.timing, args.figures) else 0
    if not args.report or not args.netlist:
        print("ERROR  --report and --netlist are both required")
        return EXIT_ERROR
    code = check(args.report, args.netlist, args.timing, args.figures)
    print({EXIT_PASS: "PASS", EXIT_VIOLATION: "FAIL  hold violated", EXIT_ERROR: "ERROR  check incomplete"}[code])
    return code


if __name__ == "__main__":
    # A crash must not read as a hold violation.
    try:
        sys.exit(main())
    except Exception as error:  # noqa: BLE001
        print(f"ERROR  the check stopped on {type(error).__name__}: {error}")
        sys.exit(EXIT_ERROR)
