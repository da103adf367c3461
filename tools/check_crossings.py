#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_crossings.py   clock-crossing list against the routed design
# ---------------------------------------------------------------------------

import argparse
import hashlib
import io
import json
import os
import re
import sys
from contextlib import redirect_stdout

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "crossings")

COLUMNS = ["No.", "From", "To", "Structure", "Instance", "Carries", "Bound (ns)"]

STRUCTURES = [
    "reset synchronizer",
    "domain reset synchronizer",
    "unit reset synchronizer",
    "two-stage synchronizer",
    "gray-code synchronizer",
    "toggle synchronizer",
    "gray-pointer FIFO",
    "held-data handshake",
    "input synchronizer",
]

FIRST_STAGE = re.compile(r"^(?P<path>.+)\.stage1(\[\d+\])?$")
RESET_STAGE = re.compile(r"^(?P<path>.+)\.stages\[0\]$")
HELD_BIT    = re.compile(r"^(?P<path>.+)\.held(\[\d+\])?$")
TREE_STAGE  = re.compile(r"^(?P<path>.+)\.tree_stage$")
BRANCH      = re.compile(r"^(?P<path>.+)\.branch_stage$")

RESET_STRUCTURES = ("reset synchronizer", "domain reset synchronizer", "unit reset synchronizer")

BOARD_RESET = "board reset"
PIN         = "pin"

CONSTANT_NETS = {"$PACKER_GND_NET", "$PACKER_VCC_NET", "$PACKER_GND", "$PACKER_VCC"}


class CheckError(Exception):
    """Input that cannot be read, parsed or matched."""


def read_json(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return json.load(handle)
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: not JSON ({error})")


# ---------------------------------------------------------------------------
# Clock table
# ---------------------------------------------------------------------------

def read_clocks(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")

    header = None
    clocks = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        cells = [cell.strip() for cell in text.split(",")]
        if header is None:
            header = cells
            missing = [name for name in ("clock", "frequency_mhz", "net") if name not in header]
            if missing:
                raise CheckError(f"{path}:{number}: header lacks {', '.join(missing)}")
            continue
        if len(cells) != len(header):
            raise CheckError(f"{path}:{number}: {len(cells)} cells, expected {len(header)}")
        row = dict(zip(header, cells))
        if row["net"] == "-":
            continue
        try:
            frequency = float(row["frequency_mhz"])
        except ValueError:
            raise CheckError(f"{path}:{number}: frequency '{row['frequency_mhz']}' is not a number")
        if frequency <= 0.0:
            raise CheckError(f"{path}:{number}: frequency {frequency} is not positive")
        clocks[row["clock"]] = (1000.0 / frequency, row["net"])

    if not clocks:
        raise CheckError(f"{path}: no clock rows")
    return clocks


def plain_net(name):
    """Net name without nextpnr's global-buffer decoration or clock edge."""
    name = re.sub(r"^(posedge|negedge) ", "", name)
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


class ClockMap:
    def __init__(self, clocks):
        self.clocks = clocks
        self.cache = {}

    def period(self, clock):
        return self.clocks[clock][0]

    def name(self, net):
        net = plain_net(net)
        if net not in self.cache:
            found = [clock for clock, (_, clock_net) in self.clocks.items()
                     if net == clock_net or re.search(rf"[./]{re.escape(clock_net)}$", net)]
            self.cache[net] = found[0] if len(found) == 1 else None
        return self.cache[net]


# ---------------------------------------------------------------------------
# Crossing list
# ---------------------------------------------------------------------------

def parse_list_tables(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")

    tables = []
    index = 0
    while index < len(lines):
        if not lines[index].startswith(".. list-table::"):
            index += 1
            continue
        start = index + 1
        index += 1

        # options
        while index < len(lines) and re.match(r"^   :[\w-]+:", lines[index]):
            index += 1

        # rows
        rows = []
        cell = None
        while index < len(lines):
            line = lines[index]
            if not line.strip():
                index += 1
                continue
            if not line.startswith(" "):
                break
            row_start = re.match(r"^   \* - (.*)$", line)
            cell_start = re.match(r"^     - (.*)$", line)
            continuation = re.match(r"^       (\S.*)$", line)
            if row_start:
                rows.append([[row_start.group(1).strip()]])
                cell = rows[-1][-1]
            elif cell_start and rows:
                rows[-1].append([cell_start.group(1).strip()])
                cell = rows[-1][-1]
            elif continuation and cell is not None:
                cell.append(continuation.group(1).strip())
            else:
                raise CheckError(f"{path}:{index + 1}: unparsed line in list-table: '{line.strip()}'")
            index += 1
        tables.append((start, [[" ".join(part for part in parts if part) for parts in row] for row in rows]))
    return tables


def read_crossings(path):
    rows = []
    for start, table in parse_list_tables(path):
        if not table or "Instance" not in table[0]:
            continue
        if table[0] != COLUMNS:
            raise CheckError(f"{path}:{start}: crossing table header is {table[0]}, expected {COLUMNS}")
        for cells in table[1:]:
            if len(cells) != len(COLUMNS):
                raise CheckError(f"{path}:{start}: row '{cells[0]}' has {len(cells)} cells, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, (cell.replace("``", "") for cell in cells)))
            if row["Structure"] not in STRUCTURES:
                raise CheckError(f"{path}: row {row['No.']}: unknown structure '{row['Structure']}'")
            if not re.match(r"^[\w.\[\]<>]+$", row["Instance"]):
                raise CheckError(f"{path}: row {row['No.']}: instance '{row['Instance']}' is not a path")
            row["sources"] = [name.strip() for name in row["From"].split(",")]
            if row["Structure"] not in RESET_STRUCTURES and len(row["sources"]) != 1:
                raise CheckError(f"{path}: row {row['No.']}: only a reset synchronizer takes several source clocks")
            rows.append(row)

    if not rows:
        raise CheckError(f"{path}: no table with the columns {', '.join(COLUMNS)}")
    numbers = [row["No."] for row in rows]
    repeated = sorted({number for number in numbers if numbers.count(number) > 1})
    if repeated:
        raise CheckError(f"{path}: repeated row numbers {', '.join(repeated)}")
    return rows


def channel_counts(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")

    header = None
    for line in lines:
        words = line.split()
        if words[:1] == ["Parameter"]:
            header = re.split(r"\s{2,}", line.strip())
        elif header and words[:1] == ["Channels"]:
            values = re.split(r"\s{2,}", line.strip())
            if len(values) != len(header):
                break
            counts = {}
            for column, value in zip(header[1:], values[1:]):
                if column in ("A", "B"):
                    counts[column] = int(value)
            if set(counts) == {"A", "B"}:
                return counts
            break
    raise CheckError(f"{path}: no Channels row with columns A and B in the variant table")


def expand(rows, variant, spec_path):
    counts = None
    crossings = []
    for row in rows:
        instance = row["Instance"]
        copies = [{}]
        if "<c>" in instance:
            if instance.startswith("channel[<c>]"):
                if counts is None:
                    counts = channel_counts(spec_path)
                copies = [{"c": str(c)} for c in range(counts[variant])]
            else:
                copies = [{"c": "0"}, {"c": "1"}]
        if "<i>" in instance:
            copies = [dict(copy, i=str(i)) for copy in copies for i in range(3)]

        for copy in copies:
            def fill(text):
                for key, value in copy.items():
                    text = text.replace(f"<{key}>", value)
                return text
            crossing = {
                "row":       row["No."],
                "structure": row["Structure"],
                "path":      fill(instance),
                "sources":   [fill(name) for name in row["sources"]],
                "dest":      fill(row["To"]),
                "bound":     " ".join(row["Bound (ns)"].split()),
            }
            if re.search(r"<\w+>", crossing["path"] + crossing["dest"] + "".join(crossing["sources"])):
                raise CheckError(f"row {row['No.']}: placeholder left in '{crossing['path']}'")
            crossings.append(crossing)
    return crossings


def render_bound(structure, source_period, dest_period):
    if structure in RESET_STRUCTURES + ("two-stage synchronizer", "toggle synchronizer", "input synchronizer"):
        return f"a < {dest_period:.2f}"
    if structure == "gray-code synchronizer":
        return f"a < {dest_period:.2f}, s < {source_period:.2f}"
    if structure == "gray-pointer FIFO":
        return (f"write a < {dest_period:.2f}, s < {source_period:.2f}; "
                f"read a < {source_period:.2f}, s < {dest_period:.2f}")
    return f"request a < {dest_period:.2f}; acknowledge a < {source_period:.2f}; data d < {2 * dest_period:.2f} + r"


def check_list(crossings, clock_map):
    errors = []
    for crossing in crossings:
        # An input pin has no launching clock, so its arrival is counted from
        # the input buffer and bounded by the sampling clock alone.
        if crossing["structure"] == "input synchronizer":
            if crossing["sources"] != [PIN]:
                errors.append(f"row {crossing['row']}: an input synchronizer is fed from '{PIN}'")
                continue
            if crossing["dest"] not in clock_map.clocks:
                errors.append(f"row {crossing['row']}: unknown clock {crossing['dest']}")
                continue
            expected = render_bound(crossing["structure"], None, clock_map.period(crossing["dest"]))
            if crossing["bound"] != expected:
                errors.append(f"row {crossing['row']}: bound '{crossing['bound']}' should read '{expected}'")
            continue
        if PIN in crossing["sources"]:
            errors.append(f"row {crossing['row']}: only an input synchronizer is fed from '{PIN}'")
            continue
        clocks = [name for name in crossing["sources"] if name != BOARD_RESET]
        if BOARD_RESET in crossing["sources"] and crossing["structure"] not in RESET_STRUCTURES:
            errors.append(f"row {crossing['row']}: only a reset synchronizer takes the {BOARD_RESET}")
            continue
        unknown = [name for name in clocks + [crossing["dest"]] if name not in clock_map.clocks]
        if unknown:
            errors.append(f"row {crossing['row']}: unknown clock {', '.join(unknown)}")
            continue
        source = clock_map.period(clocks[0]) if clocks else clock_map.period(crossing["dest"])
        expected = render_bound(crossing["structure"], source, clock_map.period(crossing["dest"]))
        if crossing["bound"] != expected:
            errors.append(f"row {crossing['row']}: bound '{crossing['bound']}' should read '{expected}'")
    return errors


# ---------------------------------------------------------------------------
# Routed netlist
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, clock_map, report=None, aliases=None, connects=(), data=None):
        if data is None:
            data = read_json(path)

        modules = data.get("modules") if isinstance(data, dict) else None
        if not modules or len(modules) != 1:
            raise CheckError(f"{path}: expected one flattened module from nextpnr --write")
        module = next(iter(modules.values()))
        for section in ("cells", "netnames"):
            if section not in module:
                raise CheckError(f"{path}: no {section} section")

        # case edits
        for cell_name, port, net_name in connects:
            if cell_name not in module["cells"] or net_name not in module["netnames"]:
                raise CheckError(f"{path}: cannot connect {cell_name}.{port} to {net_name}")
            module["cells"][cell_name]["connections"][port] = list(module["netnames"][net_name]["bits"])

        self.path = path
        self.clock_map = clock_map
        self.report = report
        self.aliases = aliases or {}
        self.cells = module["cells"]
        self.names = {}
        for name, entry in module["netnames"].items():
            for bit in entry.get("bits", []):
                if isinstance(bit, int):
                    self.names.setdefault(bit, name)

        self.driver = {}
        self.users = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (cell_name, port)
                    else:
                        self.users.setdefault(bit, []).append((cell_name, port))

        self.tags = {}
        self.domains = {}
        self.ports = set()
        self.declared = {}
        self.outputs = set()

    # connections
    def net(self, cell_name, port):
        bits = self.cells[cell_name].get("connections", {}).get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def net_name(self, bit):
        return self.names.get(bit, f"net {bit}")

    def all_names(self, bit):
        name = self.net_name(bit)
        return self.aliases.get(name, (name,))

    def is_constant(self, bit):
        if bit is None or bit not in self.driver:
            return True
        cell_name, _ = self.driver[bit]
        return self.net_name(bit) in CONSTANT_NETS or self.cells[cell_name]["type"] in ("GND", "VCC")

    def clock_of(self, cell_name, port):
        bit = self.net(cell_name, port)
        if bit is None:
            raise CheckError(f"{self.path}: {cell_name} has no {port} connection")
        clock = self.clock_map.name(self.net_name(bit))
        if clock is None:
            raise CheckError(f"{self.path}: {cell_name} is clocked by {self.net_name(bit)}, which is not in the clock table")
        return clock

    def domain(self, cell_name):
        if cell_name not in self.domains:
            cell = self.cells[cell_name]
            kind = cell["type"]
            if kind == "TRELLIS_FF":
                self.domains[cell_name] = self.clock_of(cell_name, "CLK")
            elif kind in ("IOLOGIC", "SIOLOGIC"):
                self.domains[cell_name] = self.clock_of(cell_name, "CLK") if self.net(cell_name, "CLK") else None
            else:
                self.domains[cell_name] = None
        return self.domains[cell_name]

    def block_ram_clock(self, cell_name, port):
        """Clock of a block RAM pin, from the report where the pin is timed there."""
        cell = self.cells[cell_name]
        output = cell["port_directions"].get(port) == "output"
        event = None
        if self.report is not None:
            if output:
                event = self.report.net_launch.get(self.net_name(self.net(cell_name, port)))
            else:
                event = self.report.capture.get((cell_name, port))
        if event is not None:
            clock = self.clock_map.name(event)
            if clock is None:
                raise CheckError(f"{self.path}: {cell_name}.{port} is timed on {event}, which is not in the clock table")
            return clock

        return self.clock_of(cell_name, self.block_ram_side(cell_name, port))

    def block_ram_side(self, cell_name, port):
        """Clock pin of the block RAM port that a pin belongs to."""
        cell = self.cells[cell_name]
        output = cell["port_directions"].get(port) == "output"

        # In the 36-bit mode port A writes through both data buses and port B reads both.
        width = str(cell.get("parameters", {}).get("DATA_WIDTH_A", "0")).strip()
        wide = (int(width, 2) if set(width) <= {"0", "1"} and len(width) > 8 else int(width or 0)) == 36
        if output:
            return "CLKB" if wide or port.startswith("DOB") else "CLKA"
        return "CLKA" if re.search(r"A\d*$", port) or (wide and port.startswith("DI")) else "CLKB"

    def data_pins(self, cell_name):
        cell = self.cells[cell_name]
        pins = [pin for pin in ("DI", "M", "CE") if not self.is_constant(self.net(cell_name, pin))]
        if cell.get("parameters", {}).get("SRMODE", "ASYNC").strip() != "ASYNC" \
                and not self.is_constant(self.net(cell_name, "LSR")):
            pins.append("LSR")
        return pins

    def async_reset(self, cell_name):
        cell = self.cells[cell_name]
        if cell.get("parameters", {}).get("SRMODE", "ASYNC").strip() != "ASYNC":
            return None
        bit = self.net(cell_name, "LSR")
        return None if self.is_constant(bit) else bit

    # sources
    def cell_tags(self, cell_name, port):
        """Sources of one output pin: clocked ('clk', clock), memory ('mem', clock, cell) or
        external ('async', what). None means the pin is combinational from its inputs."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return {("clk", self.domain(cell_name))}
        if kind == "DP16KD":
            return {("clk", self.block_ram_clock(cell_name, port))}
        # A global buffer passes its input on. A reset that runs on a global
        # network is then traced back to the register that drives the buffer,
        # and a clock buffer leads back to its pin or PLL.
        if kind in ("TRELLIS_COMB", "TRELLIS_RAMW", "MULT18X18D", "ALU54B", "DCCA"):
            return None
        if kind in ("IOLOGIC", "SIOLOGIC"):
            clock = self.domain(cell_name)
            if clock is None or port == "INDD":
                return {("async", f"pin at {cell_name}")}
            return {("clk", clock)}
        if kind == "TRELLIS_IO":
            return {("async", f"pin {cell_name}")}
        if kind in ("EHXPLLL", "DCSC", "CLKDIVF", "ECLKSYNCB", "OSCG"):
            return {("async", f"{kind} {cell_name}.{port}")}
        raise CheckError(f"{self.path}: cell {cell_name} of type {kind} is not supported by the check")

    def comb_inputs(self, cell_name, port):
        cell = self.cells[cell_name]
        directions = cell.get("port_directions", {})
        mode = cell.get("parameters", {}).get("MODE", "").strip()
        skip = {"WCK", "CLK", "CLK0", "CLK1", "CLK2", "CLK3"}
        if cell["type"] == "TRELLIS_COMB" and mode == "DPRAM":
            skip |= {"WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"}
        return [pin for pin, direction in directions.items()
                if direction != "output" and pin not in skip and cell["connections"].get(pin)]

    def net_tags(self, bit):
        if bit in self.tags:
            return self.tags[bit]
        path = set()
        stack = [(bit, None)]
        while stack:
            current, inputs = stack[-1]
            if inputs is None:
                if current in self.tags:
                    stack.pop()
                    continue
                if self.is_constant(current):
                    self.tags[current] = frozenset()
                    stack.pop()
                    continue
                cell_name, port = self.driver[current]
                own = self.cell_tags(cell_name, port)
                if own is not None:
                    self.tags[current] = frozenset(own)
                    stack.pop()
                    continue
                inputs = [net for net in (self.net(cell_name, pin) for pin in self.comb_inputs(cell_name, port))
                          if net is not None]
                stack[-1] = (current, inputs)
                path.add(current)

            pending = next((net for net in inputs if net not in self.tags), None)
            if pending is not None:
                if pending in path:
                    raise CheckError(f"{self.path}: combinational loop through {self.net_name(pending)}")
                stack.append((pending, None))
                continue

            result = set()
            for net in inputs:
                result |= self.tags[net]
            cell_name, _ = self.driver[current]
            cell = self.cells[cell_name]
            if cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE", "").strip() == "DPRAM":
                result.add(("mem", self.clock_of(cell_name, "WCK"), cell_name))
            self.tags[current] = frozenset(result)
            path.discard(current)
            stack.pop()
        return self.tags[bit]

    def foreign_sources(self, bit, clock):
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen or self.is_constant(current):
                continue
            seen.add(current)
            if not any(tag[0] in ("clk", "mem") and tag[1] != clock for tag in self.net_tags(current)):
                continue
            cell_name, port = self.driver[current]
            own = self.cell_tags(cell_name, port)
            if own is not None:
                for tag in own:
                    if tag[0] == "clk" and tag[1] != clock:
                        found.add(("register", self.net_name(current), cell_name, tag[1]))
                continue
            cell = self.cells[cell_name]
            if cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE", "").strip() == "DPRAM":
                write_clock = self.clock_of(cell_name, "WCK")
                if write_clock != clock:
                    found.add(("memory", self.net_name(current), cell_name, write_clock))
            for pin in self.comb_inputs(cell_name, port):
                stack.append(self.net(cell_name, pin))
        return found

    def source_registers(self, bit):
        """Registers of any clock that reach the net through logic alone."""
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen or self.is_constant(current):
                continue
            seen.add(current)
            cell_name, port = self.driver[current]
            own = self.cell_tags(cell_name, port)
            if own is not None:
                if any(tag[0] == "clk" for tag in own):
                    found.add(cell_name)
                continue
            for pin in self.comb_inputs(cell_name, port):
                stack.append(self.net(cell_name, pin))
        return found


def read_aliases(path, ports=None, declared=None):
    """Every name of each net of the synthesized netlist, under its routed name.

    Synthesis merges registers with the same function, for example the held
    register of a handshake with the register that feeds it, and nextpnr keeps
    one name for the merged net. The other names come from here.
    """
    try:
        with open(path, encoding="utf-8") as handle:
            data = json.load(handle)
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: not JSON ({error})")

    modules = data.get("modules", {}) if isinstance(data, dict) else {}
    tops = [name for name, module in modules.items() if "top" in module.get("attributes", {})]
    if len(tops) != 1:
        raise CheckError(f"{path}: expected one top module in the synthesized netlist")

    # A net that passes a kept hierarchy boundary is one net on both sides, so
    # every bit is given one number across the hierarchy.
    groups = {}
    numbers = iter(range(1, 1 << 62))
    pending = [(tops[0], "", {})]
    while pending:
        module_name, prefix, outer = pending.pop()
        module = modules[module_name]
        local = {}

        def number(bit):
            if bit not in local:
                local[bit] = outer.get(bit) or next(numbers)
            return local[bit]

        for name, entry in module.get("netnames", {}).items():
            bits = entry.get("bits", [])
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    full = prefix + (name if len(bits) == 1 else f"{name}[{index}]")
                    groups.setdefault(number(bit), []).append(full)
                    if ports is not None and name in module.get("ports", {}):
                        ports.add(full)
                    if declared is not None:
                        declared[full] = entry.get("attributes", {}).get("src", "")
        for cell_name, cell in module.get("cells", {}).items():
            child = modules.get(cell["type"])
            if child is None or "blackbox" in child.get("attributes", {}) or not child.get("netnames"):
                continue
            mapping = {}
            for port, bits in cell.get("connections", {}).items():
                inner = child.get("ports", {}).get(port, {}).get("bits", [])
                for inside, outside in zip(inner, bits):
                    if isinstance(inside, int) and isinstance(outside, int):
                        mapping[inside] = number(outside)
            pending.append((cell["type"], f"{prefix}{cell_name}.", mapping))

    aliases = {}
    for names in groups.values():
        if len(names) > 1:
            for name in names:
                aliases[name] = tuple(names)
    return aliases


# ---------------------------------------------------------------------------
# Timing report
# ---------------------------------------------------------------------------

class Report:
    def __init__(self, path, clock_map, delays=()):
        try:
            with open(path, encoding="utf-8") as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"{path}: {error.strerror}")
        if not text.strip():
            raise CheckError(f"{path}: report is empty")
        try:
            data = json.loads(text)
        except json.JSONDecodeError as error:
            raise CheckError(f"{path}: not JSON ({error})")
        if not isinstance(data, dict) or "detailed_net_timings" not in data:
            raise CheckError(f"{path}: no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
        timings = data["detailed_net_timings"]
        if not isinstance(timings, list) or not timings:
            raise CheckError(f"{path}: detailed_net_timings section is empty")

        # case edits
        for cell_name, port, low, high in delays:
            hits = [endpoint for net in timings for endpoint in net.get("endpoints", [])
                    if endpoint.get("cell") == cell_name and endpoint.get("port") == port]
            if not hits:
                raise CheckError(f"{path}: no endpoint {cell_name}.{port} to set a delay on")
            for endpoint in hits:
                endpoint["delay"] = [low, high]

        self.path = path
        self.entries = {}
        self.launch = {}
        self.capture = {}
        self.net_launch = {}
        for number, net in enumerate(timings):
            try:
                event = net["event"]
                endpoints = net["endpoints"]
                self.net_launch[net["net"]] = event
                for endpoint in endpoints:
                    key = (endpoint["cell"], endpoint["port"])
                    low, high = endpoint["delay"]
                    self.entries.setdefault(key, []).append((float(low), float(high)))
                    self.launch[key] = event
                    self.capture[key] = endpoint["event"]
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{path}: detailed_net_timings entry {number} ({net.get('net', '?') if isinstance(net, dict) else net}) "
                                 "lacks event, endpoints, cell, port or a [min, max] delay")
        self.clock_map = clock_map

    def arrival(self, cell, port):
        entries = self.entries.get((cell, port))
        if not entries:
            return None
        return (min(low for low, _ in entries), max(high for _, high in entries))

    def launch_clock(self, cell, port):
        event = self.launch.get((cell, port))
        if event is None:
            return None
        return self.clock_map.name(event) or plain_net(event)


# ---------------------------------------------------------------------------
# Crossing checks
# ---------------------------------------------------------------------------

class Checker:
    def __init__(self, crossings, netlist, report, clock_map):
        self.crossings = crossings
        self.netlist = netlist
        self.report = report
        self.clock_map = clock_map
        self.failures = []
        self.unchecked = []
        self.figures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL  {text}")

    # synchronizer roles
    def roles(self):
        roles = {}
        for crossing in self.crossings:
            path = crossing["path"]
            source, dest = crossing["sources"][0], crossing["dest"]
            structure = crossing["structure"]
            if structure in RESET_STRUCTURES:
                entries = [(path, "reset", None, dest)]
            elif structure in ("two-stage synchronizer", "gray-code synchronizer"):
                entries = [(path, "level", source, dest)]
            elif structure == "toggle synchronizer":
                entries = [(path + ".sync_toggle", "level", source, dest)]
            elif structure == "input synchronizer":
                entries = [(path, "pin", PIN, dest)]
            elif structure == "gray-pointer FIFO":
                entries = [(path + ".sync_write_pointer", "write pointer", source, dest),
                           (path + ".sync_read_pointer", "read pointer", dest, source)]
            else:
                entries = [(path + ".sync_request", "request", source, dest),
                           (path + ".sync_acknowledge", "acknowledge", dest, source)]
            for sync_path, role, role_source, role_dest in entries:
                if sync_path in roles:
                    self.fail(f"row {crossing['row']}: {sync_path} is listed twice")
                roles[sync_path] = (crossing, role, role_source, role_dest)
        return roles

    def first_stages(self):
        found = {}
        for cell_name, cell in self.netlist.cells.items():
            if cell["type"] != "TRELLIS_FF":
                continue
            bit = self.netlist.net(cell_name, "Q")
            if bit is None:
                continue
            for name in self.netlist.all_names(bit):
                match = FIRST_STAGE.match(name) or RESET_STAGE.match(name)
                if match:
                    kind = "reset" if RESET_STAGE.match(name) else "level"
                    found.setdefault(match.group("path"), []).append((cell_name, name, kind))
        return found

    def second_reset_stage(self, first):
        bit = self.netlist.net(first, "Q")
        for cell_name, port in self.netlist.users.get(bit, []):
            if port in ("DI", "M") and self.netlist.cells[cell_name]["type"] == "TRELLIS_FF":
                return cell_name
        return None

    # bound checks
    def measure(self, label, value, bound, crossing):
        passed = value < bound
        figure = label if label.startswith(("stage", "branch")) else label.split()[-1]
        self.figures.append((crossing["structure"], figure, value, bound, crossing["path"]))
        if not passed:
            self.fail(f"row {crossing['row']}: {crossing['path']}: {label} {value:.3f} ns is not below {bound:.3f} ns")
        return f"{label} {value:.3f} < {bound:.3f}" if passed else f"{label} {value:.3f} NOT < {bound:.3f}"

    def reset_stages(self, crossing, sync_path, first, dest, claimed):
        """Bound the clocked arrivals at the asynchronous reset of both stages.

        The board reset has no source register and is not bound. The report gives
        one arrival per launching clock at each pin but names only the launch of
        the first, so an arrival that may belong to the board reset or to a
        register cannot be told apart and fails when it is above the bound.
        """
        second = self.second_reset_stage(first)
        if second is None:
            self.fail(f"row {crossing['row']}: {sync_path} has no second stage")
            return None
        period = self.clock_map.period(dest)
        listed = set(crossing["sources"])
        clocked, unknown, board = [], [], []
        seen = set()
        own = False
        for cell_name in (first, second):
            claimed.add((cell_name, "LSR"))
            if self.netlist.domain(cell_name) != dest:
                self.fail(f"row {crossing['row']}: {sync_path} is clocked by {self.netlist.domain(cell_name)}, not {dest}")
            bit = self.netlist.async_reset(cell_name)
            if bit is None:
                self.fail(f"row {crossing['row']}: {sync_path} has no asynchronous reset")
                continue
            tags = self.netlist.net_tags(bit)
            launches = {tag[1] for tag in tags if tag[0] == "clk"}
            if any(tag[0] == "async" for tag in tags):
                launches.add(BOARD_RESET)
            seen |= launches - {dest}
            own = own or dest in launches

            entries = self.report.entries.get((cell_name, "LSR"))
            if not entries:
                self.fail(f"row {crossing['row']}: no routed timing for {cell_name}.LSR ({sync_path})")
                continue
            named = self.report.launch_clock(cell_name, "LSR")
            named = BOARD_RESET if named == "<async>" else named
            rest = launches - {named}
            if len(entries) != len(launches) or named not in launches:
                unknown += [(high, launches) for _, high in entries]
                continue
            (board if named == BOARD_RESET else clocked).append(entries[0][1])
            if rest == {BOARD_RESET}:
                board += [high for _, high in entries[1:]]
            elif BOARD_RESET in rest:
                unknown += [(high, rest) for _, high in entries[1:]]
            else:
                clocked += [high for _, high in entries[1:]]

        for clock in sorted(seen - listed):
            self.fail(f"row {crossing['row']}: {sync_path} is reset from {clock}, which the row does not list")
        # A row need not list the synchronizer's own clock, because every
        # crossing reset takes the reset stage of its own side. A row that
        # lists it must be reached from it.
        for clock in sorted(listed - seen):
            if clock != dest or not own:
                self.fail(f"row {crossing['row']}: {sync_path} lists {clock}, which does not reach its reset")

        texts = []
        if clocked:
            texts.append(self.measure("reset a", max(clocked), period, crossing))
        if unknown:
            worst, launches = max(unknown, key=lambda item: item[0])
            self.figures.append((crossing["structure"], "a+board", worst, period, crossing["path"]))
            if worst >= period:
                self.fail(f"row {crossing['row']}: {sync_path}: reset arrival {worst:.3f} ns is not below {period:.3f} ns "
                          f"and may come from {', '.join(sorted(launches))}, which the report does not tell apart")
            texts.append(f"reset a {worst:.3f} {'<' if worst < period else 'NOT <'} {period:.3f} with the board reset")
        if board:
            texts.append(f"board reset {max(board):.3f} not bound")
        return ", ".join(texts)

    def pin_stages(self, crossing, stages, dest):
        """First stage of an input synchronizer, fed straight from an input buffer.

        The report gives the arrival from the buffer's output without a
        launching clock, and the latest arrival is bounded by one period of
        the sampling clock.
        """
        drivers = []
        arrivals = []
        for cell_name, name, _ in stages:
            clock = self.netlist.domain(cell_name)
            if clock != dest:
                self.fail(f"row {crossing['row']}: {name} is clocked by {clock}, not {dest}")
                return None
            pins = [pin for pin in ("DI", "M") if not self.netlist.is_constant(self.netlist.net(cell_name, pin))]
            if len(pins) != 1:
                self.fail(f"row {crossing['row']}: {name} has {len(pins)} data inputs")
                return None
            driver, _ = self.netlist.driver[self.netlist.net(cell_name, pins[0])]
            kind = self.netlist.cells[driver]["type"]
            if kind == "TRELLIS_FF":
                self.fail(f"row {crossing['row']}: {name} is fed from a register of {self.netlist.domain(driver)}, "
                          "not from a pin")
                return None
            if kind != "TRELLIS_IO":
                self.fail(f"row {crossing['row']}: {name} is fed through logic ({driver}), not straight from a pin")
                return None
            arrival = self.report.arrival(cell_name, pins[0])
            if arrival is None:
                self.fail(f"row {crossing['row']}: no routed timing for {cell_name}.{pins[0]} ({name})")
                return None
            launch = self.report.launch_clock(cell_name, pins[0])
            if launch != "<async>":
                self.fail(f"row {crossing['row']}: report launches {name} from {launch}, not from a pin")
                return None
            drivers.append(driver)
            arrivals.append(arrival)
        text = self.measure("a", max(high for _, high in arrivals), self.clock_map.period(dest), crossing)
        return f"from pin {', '.join(sorted(set(drivers)))}, {text}"

    def first_stage_arrivals(self, crossing, sync_path, stages, source, dest):
        arrivals = []
        for cell_name, name, _ in stages:
            clock = self.netlist.domain(cell_name)
            if clock != dest:
                self.fail(f"row {crossing['row']}: {name} is clocked by {clock}, not {dest}")
                return None
            pins = [pin for pin in ("DI", "M") if not self.netlist.is_constant(self.netlist.net(cell_name, pin))]
            if len(pins) != 1:
                self.fail(f"row {crossing['row']}: {name} has {len(pins)} data inputs")
                return None
            bit = self.netlist.net(cell_name, pins[0])
            driver, _ = self.netlist.driver[bit]
            if self.netlist.cells[driver]["type"] != "TRELLIS_FF":
                self.fail(f"row {crossing['row']}: {name} is fed through logic ({driver}), not straight from a register")
                return None
            driver_clock = self.netlist.domain(driver)
            if driver_clock != source:
                self.fail(f"row {crossing['row']}: {name} is fed from {driver_clock}, not {source}")
                return None
            arrival = self.report.arrival(cell_name, pins[0])
            if arrival is None:
                self.fail(f"row {crossing['row']}: no routed timing for {cell_name}.{pins[0]} ({name})")
                return None
            launch = self.report.launch_clock(cell_name, pins[0])
            if launch != source:
                self.fail(f"row {crossing['row']}: report launches {name} from {launch}, not {source}")
                return None
            arrivals.append(arrival)
        return arrivals

    def named_registers(self, pattern):
        registers = {}
        for cell_name, cell in self.netlist.cells.items():
            if cell["type"] != "TRELLIS_FF":
                continue
            bit = self.netlist.net(cell_name, "Q")
            if bit is None:
                continue
            for name in self.netlist.all_names(bit):
                match = pattern.match(name)
                if match:
                    registers[cell_name] = match.group("path")
                    break
        return registers

    def tree_arrival(self, cell_name, kind, path):
        arrival = self.report.arrival(cell_name, "LSR")
        if arrival is None:
            self.fail(f"no routed timing for {cell_name}.LSR ({kind} {path})")
            return None
        return arrival[1]

    def reset_tree(self, roles, found, results):
        """Bound each hop of the domain reset trees, keep their loads to the tree
        and hold every stage of one clock and one raw reset at one depth.

        A reset stage must be reset straight from the second stage of a listed
        domain reset synchronizer of its own clock, or from a reset branch of
        its own clock that is itself reset straight from such a synchronizer.
        Each hop is bounded by one period of that clock. A domain reset
        synchronizer must feed at least one branch or stage and nothing else,
        and a branch nothing else but stages, so no unit is reset from a
        domain reset or a branch net itself.

        The raw resets are the registers that reach the reset input of a
        domain reset synchronizer through logic. A stage is counted from them,
        two synchronizer registers, the branch where there is one and the stage
        itself. Every stage of one clock that is reached from one raw reset
        must lie at the same depth, so that the units of a domain and of the
        domains reset with it leave reset in the same clock. A unit reset
        synchronizer releases its unit straight from a raw reset, two registers
        from it, and is the listed exception to that rule. Any other reset
        synchronizer that a raw reset reaches fails, because its loads would
        release at a depth of their own.
        """
        synchronizers = {}
        for sync_path, (crossing, role, _, _) in roles.items():
            stages = found.get(sync_path)
            if role != "reset" or not stages or {kind for _, _, kind in stages} != {"reset"}:
                continue
            first = stages[0][0]
            second = self.second_reset_stage(first)
            if second is not None:
                synchronizers[second] = (sync_path, crossing, first)
        seconds = {second: (sync_path, crossing) for second, (sync_path, crossing, _) in synchronizers.items()
                   if crossing["structure"] == "domain reset synchronizer"}

        # raw resets
        raw = {}
        for second, (_, _, first) in synchronizers.items():
            sources = set()
            for cell_name in (first, second):
                bit = self.netlist.async_reset(cell_name)
                if bit is not None:
                    sources |= self.netlist.source_registers(bit)
            raw[second] = sources
        raw_resets = set()
        for second in seconds:
            raw_resets |= raw[second]

        tree = self.named_registers(TREE_STAGE)
        branches = self.named_registers(BRANCH)

        # branches
        good_branches = {}
        fed = {}
        for cell_name, path in sorted(branches.items()):
            clock = self.netlist.domain(cell_name)
            bit = self.netlist.async_reset(cell_name)
            if bit is None:
                self.fail(f"reset branch {path} has no asynchronous reset")
                continue
            driver, _ = self.netlist.driver.get(bit, (None, None))
            if driver in branches:
                self.fail(f"reset branch {path} is reset from reset branch {branches[driver]}, "
                          "so its stages are two branches deep")
                continue
            if driver not in seconds:
                kind = self.netlist.cells[driver]["type"] if driver else "nothing"
                self.fail(f"reset branch {path} is reset from {self.netlist.net_name(bit)} ({kind}), "
                          "not straight from a listed domain reset synchronizer")
                continue
            sync_path, crossing = seconds[driver]
            if clock != crossing["dest"]:
                self.fail(f"reset branch {path} is clocked by {clock}, its synchronizer {sync_path} by {crossing['dest']}")
                continue
            arrival = self.tree_arrival(cell_name, "reset branch", path)
            if arrival is None:
                continue
            good_branches[cell_name] = driver
            fed.setdefault(driver, {"branch": [], "stage": [], "depth": {}})["branch"].append((arrival, path))

        for cell_name, path in sorted(branches.items()):
            users = self.netlist.users.get(self.netlist.net(cell_name, "Q"), [])
            for user, port in users:
                if port != "LSR" or user not in tree:
                    self.fail(f"reset branch {path} reaches {user}.{port} directly, not through a reset stage")
            if not any(user in tree for user, _ in users):
                self.fail(f"reset branch {path} feeds no reset stage")

        # stages
        releases = []
        for cell_name, path in sorted(tree.items()):
            clock = self.netlist.domain(cell_name)
            bit = self.netlist.async_reset(cell_name)
            if bit is None:
                self.fail(f"reset stage {path} has no asynchronous reset")
                continue
            driver, _ = self.netlist.driver.get(bit, (None, None))
            if driver in branches:
                if driver not in good_branches:
                    self.fail(f"reset stage {path} is reset from reset branch {branches[driver]}, "
                              "which is not reset straight from a listed domain reset synchronizer")
                    continue
                branch_clock = self.netlist.domain(driver)
                if clock != branch_clock:
                    self.fail(f"reset stage {path} is clocked by {clock}, its branch {branches[driver]} by {branch_clock}")
                    continue
                top, depth = good_branches[driver], 2
            elif driver in seconds:
                top, depth = driver, 1
            else:
                kind = self.netlist.cells[driver]["type"] if driver else "nothing"
                self.fail(f"reset stage {path} is reset from {self.netlist.net_name(bit)} ({kind}), "
                          "not straight from a listed domain reset synchronizer or its branch")
                continue
            sync_path, crossing = seconds[top]
            if clock != crossing["dest"]:
                self.fail(f"reset stage {path} is clocked by {clock}, its synchronizer {sync_path} by {crossing['dest']}")
                continue
            arrival = self.tree_arrival(cell_name, "reset stage", path)
            if arrival is None:
                continue
            entry = fed.setdefault(top, {"branch": [], "stage": [], "depth": {}})
            entry["stage"].append((arrival, path))
            entry["depth"].setdefault(depth, []).append(path)
            releases.append((clock, 2 + depth, path, sync_path, raw[top]))

        # synchronizer loads and bounds
        for driver, (sync_path, crossing) in sorted(seconds.items()):
            entry = fed.get(driver, {"branch": [], "stage": [], "depth": {}})
            period = self.clock_map.period(crossing["dest"])
            for cell_name, port in self.netlist.users.get(self.netlist.net(driver, "Q"), []):
                if port != "LSR" or (cell_name not in tree and cell_name not in branches):
                    self.fail(f"row {crossing['row']}: {sync_path} reaches {cell_name}.{port} directly, "
                              "not through a reset branch or stage")
            if not entry["branch"] and not entry["stage"]:
                self.fail(f"row {crossing['row']}: domain reset synchronizer {sync_path} feeds no reset branch or stage")
                continue
            if len(entry["depth"]) > 1:
                shallow = sorted(entry["depth"][1])[0]
                self.fail(f"row {crossing['row']}: {sync_path} resets stages at depths 1 and 2 "
                          f"({shallow} at 1), which do not release in the same clock")
            texts = []
            if entry["branch"]:
                worst, _ = max(entry["branch"])
                count = f"{len(entry['branch'])} branch" + ("es" if len(entry["branch"]) != 1 else "")
                texts.append(f"{count}, {self.measure('branch a', worst, period, crossing)}")
            if entry["stage"]:
                worst, _ = max(entry["stage"])
                count = f"{len(entry['stage'])} reset stage" + ("s" if len(entry["stage"]) != 1 else "")
                depths = " and ".join(str(2 + depth) for depth in sorted(entry["depth"]))
                texts.append(f"{count} at depth {depths}, {self.measure('stage a', worst, period, crossing)}")
            results[id(crossing)].append("; ".join(texts))

        # one depth for each clock and raw reset
        depths = {}
        for clock, depth, path, sync_path, sources in releases:
            for source in sources:
                depths.setdefault((clock, source), {}).setdefault(depth, []).append((path, sync_path))
        conflicts = {}
        for (clock, source), by_depth in sorted(depths.items()):
            if len(by_depth) < 2:
                continue
            key = (clock, tuple((depth, tuple(sorted({sync for _, sync in by_depth[depth]})))
                                for depth in sorted(by_depth)))
            conflicts.setdefault(key, (by_depth, []))[1].append(self.raw_name(source))
        for (clock, _), (by_depth, names) in sorted(conflicts.items()):
            more = f" and {len(names) - 1} more" if len(names) > 1 else ""
            examples = ", ".join(f"{min(by_depth[depth])[0]} at {depth} below {min(by_depth[depth])[1]}"
                                 for depth in sorted(by_depth))
            self.fail(f"{clock}: reset stages reached from the raw reset {sorted(names)[0]}{more} release at depths "
                      f"{' and '.join(str(depth) for depth in sorted(by_depth))} ({examples})")

        # unit reset synchronizers and other synchronizers of a raw reset
        for second, (sync_path, crossing, _) in sorted(synchronizers.items()):
            reached = raw[second] & raw_resets
            if crossing["structure"] == "unit reset synchronizer":
                if not reached:
                    self.fail(f"row {crossing['row']}: unit reset synchronizer {sync_path} is reached from no raw reset")
                    continue
                clock = crossing["dest"]
                others = sorted({depth for source in reached for depth in depths.get((clock, source), {})})
                text = "unit reset at depth 2"
                if others and others != [2]:
                    text += f", excepted from the depth {' and '.join(map(str, others))} of its clock's stages"
                results[id(crossing)].append(text)
            elif crossing["structure"] == "reset synchronizer" and reached:
                names = sorted(self.raw_name(source) for source in reached)
                self.fail(f"row {crossing['row']}: {sync_path} is reached from the raw reset {names[0]}"
                          + (f" and {len(names) - 1} more" if len(names) > 1 else "")
                          + ", so it must be listed as a domain or a unit reset synchronizer")

    def raw_name(self, cell_name):
        return self.netlist.net_name(self.netlist.net(cell_name, "Q"))

    def run(self, cross_endpoints):
        roles = self.roles()
        found = self.first_stages()
        results = {id(crossing): [] for crossing in self.crossings}
        request_minimum = {}
        pointer_minimum = {}
        claimed = set()

        # unlisted and missing synchronizers
        for sync_path in sorted(found):
            if sync_path not in roles:
                names = ", ".join(sorted(name for _, name, _ in found[sync_path])[:4])
                self.fail(f"unlisted synchronizer {sync_path} ({names})")
        for sync_path, (crossing, role, _, _) in sorted(roles.items()):
            if sync_path not in found:
                kind = crossing["structure"] if role in ("level", "reset") else f"{role} synchronizer"
                self.fail(f"row {crossing['row']}: listed {kind} {sync_path} not found in the routed netlist")

        # synchronizer stages
        for sync_path, (crossing, role, source, dest) in sorted(roles.items()):
            stages = found.get(sync_path)
            if not stages:
                continue
            kinds = {kind for _, _, kind in stages}
            if (role == "reset") != (kinds == {"reset"}):
                self.fail(f"row {crossing['row']}: {sync_path} is not a {crossing['structure']}")
                continue

            if role == "reset":
                text = self.reset_stages(crossing, sync_path, stages[0][0], dest, claimed)
                if text:
                    results[id(crossing)].append(text)
                continue

            for cell_name, _, _ in stages:
                for pin in ("DI", "M"):
                    claimed.add((cell_name, pin))
            if role == "pin":
                text = self.pin_stages(crossing, stages, dest)
                if text:
                    results[id(crossing)].append(text)
                continue
            arrivals = self.first_stage_arrivals(crossing, sync_path, stages, source, dest)
            if arrivals is None:
                continue
            worst = max(high for _, high in arrivals)
            earliest = min(low for low, _ in arrivals)
            label = role if role != "level" else ""
            text = self.measure(f"{label} a".strip(), worst, self.clock_map.period(dest), crossing)
            gray = crossing["structure"] in ("gray-code synchronizer", "gray-pointer FIFO")
            if gray:
                skew = worst - earliest
                text += ", " + self.measure("s", skew, self.clock_map.period(source), crossing)
            results[id(crossing)].append(text)
            if role == "request":
                request_minimum[id(crossing)] = earliest
            if role == "write pointer":
                pointer_minimum[id(crossing)] = earliest

        self.reset_tree(roles, found, results)

        # held data and FIFO memory
        by_path = {crossing["path"]: crossing for crossing in self.crossings}
        held_seen = {}
        for endpoint in cross_endpoints:
            cell_name, pin, clock, sources = endpoint
            if (cell_name, pin) in claimed:
                continue
            owner = self.data_owner(sources, clock, by_path)
            if owner is None:
                names = ", ".join(sorted(source[1] for source in sources)[:3])
                more = f" and {len(sources) - 3} more" if len(sources) > 3 else ""
                clocks = ", ".join(sorted({source[3] for source in sources}))
                self.fail(f"unlisted crossing into {clock} at {cell_name}.{pin} from {clocks} ({names}{more})")
                continue
            crossing, kind = owner
            held_seen.setdefault((id(crossing), kind), []).append((cell_name, pin))

        for crossing in self.crossings:
            if crossing["structure"] == "held-data handshake":
                endpoints = held_seen.get((id(crossing), "held"), [])
                if not endpoints:
                    self.fail(f"row {crossing['row']}: no held data of {crossing['path']} found in {crossing['dest']}")
                    continue
                minimum = request_minimum.get(id(crossing))
                if minimum is None:
                    continue
                arrivals = [self.report.arrival(cell, pin) for cell, pin in endpoints]
                missing = [f"{cell}.{pin}" for (cell, pin), arrival in zip(endpoints, arrivals) if arrival is None]
                if missing:
                    self.fail(f"row {crossing['row']}: no routed timing for held data at {', '.join(missing[:3])}")
                    continue
                worst = max(high for _, high in arrivals)
                bound = 2 * self.clock_map.period(crossing["dest"]) + minimum
                results[id(crossing)].append(self.measure(f"data ({len(endpoints)} bits) d", worst, bound, crossing))
            if crossing["structure"] == "gray-pointer FIFO":
                endpoints = held_seen.get((id(crossing), "memory"), [])
                registers = held_seen.get((id(crossing), "memory register"), [])
                if endpoints:
                    note = (f"{crossing['path']}: distributed-RAM read data ({len(endpoints)} bits) is not timed "
                            "from the write clock by nextpnr")
                    self.unchecked.append(note)
                    results[id(crossing)].append("memory not timed")
                if registers:
                    minimum = pointer_minimum.get(id(crossing))
                    arrivals = [self.report.arrival(cell, pin) for cell, pin in registers]
                    if minimum is None or any(arrival is None for arrival in arrivals):
                        self.fail(f"row {crossing['row']}: no routed timing for the register memory of {crossing['path']}")
                        continue
                    worst = max(high for _, high in arrivals)
                    bound = 2 * self.clock_map.period(crossing["dest"]) + minimum
                    results[id(crossing)].append(self.measure("memory d", worst, bound, crossing))
        return results

    def data_owner(self, sources, clock, by_path):
        """Listed crossing whose held data or FIFO memory every source belongs to."""
        owners = set()
        for kind, name, cell_name, _ in sources:
            if kind == "register":
                held = [by_path[match.group("path")] for match in
                        (HELD_BIT.match(alias) for alias in self.netlist.aliases.get(name, (name,)))
                        if match and match.group("path") in by_path]
                held = {id(crossing) for crossing in held
                        if crossing["structure"] == "held-data handshake" and crossing["dest"] == clock}
                if len(held) == 1:
                    owners.add((held.pop(), "held"))
                    continue
                owner = self.memory_owner(name, cell_name, clock, by_path)
                if owner:
                    owners.add((owner, "memory register"))
                    continue
                return None
            owner = self.memory_owner(name, cell_name, clock, by_path)
            if owner is None:
                return None
            owners.add((owner, "memory"))
        if len(owners) != 1:
            return None
        key, kind = owners.pop()
        crossing = next(crossing for crossing in self.crossings if id(crossing) == key)
        return crossing, kind

    def memory_owner(self, name, cell_name, clock, by_path):
        for text in (cell_name, name):
            match = re.match(r"^(?P<path>.+)\.memory\b", text)
            if match and match.group("path") in by_path:
                crossing = by_path[match.group("path")]
                if crossing["structure"] == "gray-pointer FIFO" and crossing["dest"] == clock:
                    return id(crossing)
        return None


def cross_domain_endpoints(netlist):
    """Register inputs reached from another clock, with the registers and memories behind them."""
    endpoints = []
    for cell_name, cell in netlist.cells.items():
        if cell["type"] not in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC", "DP16KD", "TRELLIS_COMB"):
            continue
        if cell["type"] == "TRELLIS_COMB":
            if cell.get("parameters", {}).get("MODE", "").strip() != "DPRAM":
                continue
            clock = netlist.clock_of(cell_name, "WCK")
            pins = [(pin, clock) for pin in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")]
        elif cell["type"] == "DP16KD":
            pins = [(pin, netlist.block_ram_clock(cell_name, pin))
                    for pin, direction in cell.get("port_directions", {}).items()
                    if direction != "output" and pin not in ("CLKA", "CLKB")
                    and not netlist.is_constant(netlist.net(cell_name, pin))]
        elif cell["type"] == "TRELLIS_FF":
            clock = netlist.domain(cell_name)
            pins = [(pin, clock) for pin in netlist.data_pins(cell_name)]
            if netlist.async_reset(cell_name) is not None:
                pins.append(("LSR", clock))
        else:
            clock = netlist.domain(cell_name)
            if clock is None:
                continue
            pins = [(pin, clock) for pin, direction in cell.get("port_directions", {}).items()
                    if direction != "output" and pin != "CLK" and cell["connections"].get(pin)]

        for pin, clock in pins:
            bit = netlist.net(cell_name, pin)
            if netlist.is_constant(bit):
                continue
            tags = netlist.net_tags(bit)
            if not any(tag[0] in ("clk", "mem") and tag[1] != clock for tag in tags):
                continue
            endpoints.append((cell_name, pin, clock, netlist.foreign_sources(bit, clock)))
    return endpoints


# ---------------------------------------------------------------------------
# Reset assertion
# ---------------------------------------------------------------------------

ALLOWED_COLUMNS  = ["No.", "Source", "Destination", "Clock", "Variants", "Reason"]
SAMPLING_COLUMNS = ["Unit", "Sampling register"]

TREE_REGISTER = re.compile(r"\.(stages\[[01]\]|tree_stage|branch_stage)$")
BIT_INDEX     = re.compile(r"\[\d+\]$")
AUTO_NAME     = re.compile(r"_(TRELLIS_FF|TRELLIS_COMB|LUT4|CCU2C|PFUMX|L6MUX21|DP16KD|TRELLIS_DPR16X4|MULT18X18D)_")

COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW", "DCCA", "LUT4", "CCU2C", "PFUMX", "L6MUX21", "DELAYG",
                 "TRELLIS_DPR16X4", "$_TBUF_"}
EXTERNAL      = {"TRELLIS_IO", "EHXPLLL", "DCSC", "CLKDIVF", "ECLKSYNCB", "OSCG"}
INPUT_OUTPUT  = {"IOLOGIC", "SIOLOGIC", "ODDRX1F", "IDDRX1F"}
ARITHMETIC    = {"MULT18X18D", "ALU54B"}
CLOCK_PINS    = {"CLK", "CLK0", "CLK1", "CLK2", "CLK3", "CLKA", "CLKB", "WCK", "SCLK"}
MEMORY_WRITE  = {"WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE", "WAD", "DI"}
TABLE_RULE    = re.compile(r"^=+( +=+)+ *$")

CARRY_FANIN = {
    "S0":   ("A0", "B0", "C0", "D0", "CIN"),
    "S1":   ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
    "COUT": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
}


def flatten_synth(path):
    """The synthesized netlist as one flat module, with every name of each net and its top-level outputs."""
    data = read_json(path)
    modules = data.get("modules", {}) if isinstance(data, dict) else {}
    tops = [name for name, module in modules.items() if "top" in module.get("attributes", {})]
    if len(tops) != 1:
        raise CheckError(f"{path}: expected one top module in the synthesized netlist")

    cells = {}
    netnames = {}
    ports = set()
    declared = {}
    outputs = set()
    numbers = iter(range(1, 1 << 62))
    pending = [(tops[0], "", {})]
    while pending:
        module_name, prefix, outer = pending.pop()
        module = modules[module_name]
        local = {}

        def number(bit):
            if not isinstance(bit, int):
                return bit
            if bit not in local:
                local[bit] = outer[bit] if bit in outer else next(numbers)
            return local[bit]

        for name, entry in module.get("netnames", {}).items():
            bits = entry.get("bits", [])
            for index, bit in enumerate(bits):
                full = prefix + (name if len(bits) == 1 else f"{name}[{index}]")
                netnames[full] = {"bits": [number(bit)]}
                if name in module.get("ports", {}):
                    ports.add(full)
                    if not prefix and module["ports"][name].get("direction") != "input" and isinstance(bit, int):
                        outputs.add(number(bit))
                declared[full] = entry.get("attributes", {}).get("src", "")
        for cell_name, cell in module.get("cells", {}).items():
            if cell["type"] == "$scopeinfo":
                continue
            child = modules.get(cell["type"])
            if child is not None and "blackbox" not in child.get("attributes", {}) \
                    and (child.get("cells") or child.get("netnames")):
                mapping = {}
                for port, bits in cell.get("connections", {}).items():
                    inner = child.get("ports", {}).get(port, {}).get("bits", [])
                    for inside, outside in zip(inner, bits):
                        if isinstance(inside, int):
                            mapping[inside] = number(outside)
                pending.append((cell["type"], f"{prefix}{cell_name}.", mapping))
                continue
            cells[prefix + cell_name] = {
                "type":            cell["type"],
                "port_directions": cell.get("port_directions", {}),
                "connections":     {port: [number(bit) for bit in bits]
                                    for port, bits in cell.get("connections", {}).items()},
                "parameters":      cell.get("parameters", {}),
                "attributes":      {key: value for key, value in cell.get("attributes", {}).items() if key == "src"},
            }

    groups = {}
    for name, entry in netnames.items():
        if isinstance(entry["bits"][0], int):
            groups.setdefault(entry["bits"][0], []).append(name)
    aliases = {}
    for names in groups.values():
        if len(names) > 1:
            for name in names:
                aliases[name] = tuple(names)
    return {"modules": {tops[0]: {"cells": cells, "netnames": netnames}}}, aliases, ports, declared, outputs


def read_allowed(path, variant, spec_path):
    """Rows of the allowed reset assertion paths, expanded for the variant."""
    tables = [(start, table) for start, table in parse_list_tables(path)
              if table and "Destination" in table[0]]
    if not tables:
        raise CheckError(f"{path}: no table with the columns {', '.join(ALLOWED_COLUMNS)}")
    if len(tables) > 1:
        raise CheckError(f"{path}:{tables[1][0]}: a second table of allowed reset assertion paths")
    start, table = tables[0]
    if table[0] != ALLOWED_COLUMNS:
        raise CheckError(f"{path}:{start}: allowed path table header is {table[0]}, expected {ALLOWED_COLUMNS}")

    rows = [dict(zip(ALLOWED_COLUMNS, (cell.replace("``", "") for cell in cells))) for cells in table[1:]]
    for cells, row in zip(table[1:], rows):
        if len(cells) != len(ALLOWED_COLUMNS):
            raise CheckError(f"{path}:{start}: row '{cells[0]}' has {len(cells)} cells, expected {len(ALLOWED_COLUMNS)}")
    # A table without paths holds one row numbered '-', because a list-table
    # needs a body row.
    if len(rows) == 1 and rows[0]["No."] == "-":
        return []
    counts = None
    allowed = []
    for row in rows:
        if not re.match(r"^R\d+$", row["No."]):
            raise CheckError(f"{path}: allowed path row '{row['No.']}' is not numbered R1, R2 and so on")
        variants = [name.strip() for name in row["Variants"].split(",")]
        if not variants or any(name not in ("A", "B") for name in variants):
            raise CheckError(f"{path}: row {row['No.']}: variants '{row['Variants']}' are not A, B or both")
        if not row["Reason"].strip():
            raise CheckError(f"{path}: row {row['No.']}: no reason")
        if variant not in variants:
            continue
        patterns = (row["Source"], row["Destination"])
        for pattern in patterns:
            if not re.match(r"^[\w.\[\]<>*]+$", pattern):
                raise CheckError(f"{path}: row {row['No.']}: '{pattern}' is not an instance pattern")
        values = [None]
        if any("<c>" in pattern for pattern in patterns):
            if any(pattern.startswith("channel[<c>]") for pattern in patterns):
                if counts is None:
                    counts = channel_counts(spec_path)
                values = [str(c) for c in range(counts[variant])]
            else:
                values = ["0", "1"]
        for value in values:
            source, dest = (pattern.replace("<c>", value) if value is not None else pattern for pattern in patterns)
            allowed.append({
                "row":    row["No."],
                "text":   f"{source} -> {dest} in {row['Clock'].strip()}",
                "source": re.compile(re.escape(source).replace(r"\*", ".*") + r"$"),
                "dest":   re.compile(re.escape(dest).replace(r"\*", ".*") + r"$"),
                "clock":  row["Clock"].strip(),
            })
    return allowed


def read_samplers(path):
    """Sampling registers by unit, from the simple table with the columns Unit and Sampling register.

    A simple table opens at a rule below a blank line and closes at a rule
    above one, and a row whose first cell is empty continues the row above.
    A document without the table names no sampling register.
    """
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")

    def blank(index):
        return index < 0 or index >= len(lines) or not lines[index].strip()

    named = None
    index = 0
    while index < len(lines):
        if not (TABLE_RULE.match(lines[index]) and blank(index - 1)):
            index += 1
            continue
        start = index
        rules = [index]
        index += 1
        while index < len(lines) and not (TABLE_RULE.match(lines[index]) and blank(index + 1)):
            if TABLE_RULE.match(lines[index]):
                rules.append(index)
            index += 1
        if index == len(lines):
            raise CheckError(f"{path}:{start + 1}: table without its closing rule")
        rules.append(index)
        index += 1
        if len(rules) != 3:
            continue

        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[start])]

        def cells(number):
            line = lines[number]
            for (_, end), (begin, _) in zip(spans, spans[1:]):
                if line[end:begin].strip():
                    raise CheckError(f"{path}:{number + 1}: text across a column boundary: '{line.strip()}'")
            bounds = [begin for begin, _ in spans[1:]] + [len(line)]
            return [line[begin:bound].strip() for (begin, _), bound in zip(spans, bounds)]

        header = cells(rules[0] + 1)
        if header[:2] != SAMPLING_COLUMNS:
            continue
        if named is not None:
            raise CheckError(f"{path}:{start + 1}: a second table of sampling units")
        if rules[1] != rules[0] + 2:
            raise CheckError(f"{path}:{start + 1}: the header of the sampling unit table is not one line")

        rows = []
        for number in range(rules[1] + 1, rules[2]):
            if not lines[number].strip():
                continue
            row = cells(number)
            if row[0]:
                rows.append((number, [[cell] for cell in row]))
            elif rows:
                for parts, cell in zip(rows[-1][1], row):
                    parts.append(cell)
            else:
                raise CheckError(f"{path}:{number + 1}: sampling unit table starts without a unit")

        named = {}
        for number, row in rows:
            unit, names = (" ".join(part for part in parts if part).replace("``", "") for parts in row[:2])
            entries = [name.strip() for name in names.split(",")]
            if not re.match(r"^\w+$", unit) or not all(re.match(r"^\w+$", name) for name in entries):
                raise CheckError(f"{path}:{number + 1}: sampling unit row '{unit}' does not name a unit and its "
                                 "registers, separated by commas")
            named.setdefault(unit, set()).update(entries)
    return named or {}


class ResetAssertion:
    """Registers that take a reset's assertion as data in their own clock.

    A reset asserts through asynchronous sets and clears with no clock edge
    between them, and nextpnr times no path that starts there. A register
    cleared by a reset that feeds, through logic alone, the data, enable or
    synchronous reset of a register of the same clock that the reset does
    not clear therefore hands that register an input that changes at an
    unbounded time. The origins of a reset are the ordinary registers and
    pins behind it, followed back through the reset synchronizers, branches
    and stages and through any logic. A destination is cleared by the
    source's reset when it takes every origin of it. A register without an
    asynchronous reset, or a memory write port, takes no origin and is
    allowed when its value is contained within the source's reset.
    """

    def __init__(self, netlist, allowed, samplers=None):
        self.netlist = netlist
        self.allowed = allowed
        self.samplers = samplers or {}
        self.kinds = {}
        self.origin_memo = {}
        self.key_memo = {}
        self.interned = {}
        self.names_memo = {}
        self.reach_memo = {}
        self.origin_bits = {}

    # cells
    def clock(self, bit):
        found = {clock for name in self.netlist.all_names(bit) for clock in [self.netlist.clock_map.name(name)] if clock}
        if len(found) != 1:
            names = ", ".join(self.netlist.all_names(bit)[:3])
            raise CheckError(f"{self.netlist.path}: clock net {names} is not one clock of the clock table")
        return found.pop()

    def parameter(self, cell_name, key, default=""):
        return str(self.netlist.cells[cell_name].get("parameters", {}).get(key, default)).strip()

    def connected(self, cell_name, pins):
        return [pin for pin in pins if not self.netlist.is_constant(self.netlist.net(cell_name, pin))]

    def kind(self, cell_name):
        """('comb',), ('external',), ('register', clock, reset) or ('clocked', None) for a cell without a reset."""
        if cell_name in self.kinds:
            return self.kinds[cell_name]
        cell = self.netlist.cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            connected = not self.netlist.is_constant(self.netlist.net(cell_name, "LSR"))
            mode = self.parameter(cell_name, "SRMODE", None if connected else "ASYNC")
            if mode not in ("ASYNC", "LSR_OVER_CE"):
                raise CheckError(f"{self.netlist.path}: register {cell_name} has a set/reset without a known SRMODE")
            reset = self.netlist.net(cell_name, "LSR") if connected and mode == "ASYNC" else None
            result = ("register", self.clock(self.netlist.net(cell_name, "CLK")), reset)
        elif kind in COMBINATIONAL:
            result = ("comb",)
        elif kind in EXTERNAL:
            result = ("external",)
        elif kind == "DP16KD":
            if self.connected(cell_name, ("RSTA", "RSTB")):
                raise CheckError(f"{self.netlist.path}: block RAM {cell_name} has a connected reset, which the reset "
                                 "assertion rule does not support")
            result = ("clocked", None)
        elif kind in ARITHMETIC:
            clocked = {key for key, value in cell.get("parameters", {}).items()
                       if key.startswith("REG_") and key.endswith("_CLK") and str(value).strip() != "NONE"}
            used = {bus for bus in ("A", "B", "C")
                    if self.connected(cell_name, [pin for pin in cell["connections"] if re.match(rf"^{bus}\d+$", pin)])}
            if not clocked:
                result = ("comb",)
            elif kind == "MULT18X18D" and ("REG_OUTPUT_CLK" in clocked
                                           or all(f"REG_INPUT{bus}_CLK" in clocked for bus in used)):
                if self.connected(cell_name, ("RST0", "RST1", "RST2", "RST3")):
                    raise CheckError(f"{self.netlist.path}: multiplier {cell_name} has a connected reset, which the "
                                     "reset assertion rule does not support")
                result = ("clocked", None)
            else:
                raise CheckError(f"{self.netlist.path}: {kind} {cell_name} is registered on part of its paths, "
                                 "which the reset assertion rule does not support")
        elif kind in INPUT_OUTPUT:
            clock_pin = "SCLK" if kind in ("ODDRX1F", "IDDRX1F") else "CLK"
            if self.netlist.is_constant(self.netlist.net(cell_name, clock_pin)):
                result = ("external",)
            elif kind in ("ODDRX1F", "IDDRX1F"):
                if self.connected(cell_name, ("RST",)):
                    raise CheckError(f"{self.netlist.path}: DDR register {cell_name} has a connected reset, which "
                                     "the reset assertion rule does not support")
                result = ("clocked", None)
            else:
                # The placer packs I/O registers here, with the set/reset mode of the register.
                connected = bool(self.connected(cell_name, ("LSR",)))
                mode = self.parameter(cell_name, "SRMODE", None if connected else "ASYNC")
                if mode not in ("ASYNC", "LSR_OVER_CE"):
                    raise CheckError(f"{self.netlist.path}: I/O register {cell_name} has a set/reset without a known SRMODE")
                reset = self.netlist.net(cell_name, "LSR") if connected and mode == "ASYNC" else None
                result = ("register", self.clock(self.netlist.net(cell_name, clock_pin)), reset)
        else:
            raise CheckError(f"{self.netlist.path}: cell {cell_name} of type {kind} is not supported by the check")
        self.kinds[cell_name] = result
        return result

    def fanin(self, cell_name, port):
        cell = self.netlist.cells[cell_name]
        kind = cell["type"]
        if kind == "CCU2C":
            pins = CARRY_FANIN.get(port, ())
        elif kind == "TRELLIS_DPR16X4":
            pins = ("RAD",)
        elif kind == "PFUMX":
            pins = ("ALUT", "BLUT", "C0")
        elif kind == "TRELLIS_COMB":
            pins = self.netlist.comb_inputs(cell_name, port)
        else:
            pins = [pin for pin, direction in cell.get("port_directions", {}).items()
                    if direction != "output" and pin not in CLOCK_PINS]
        return [bit for pin in pins for bit in cell["connections"].get(pin, []) if isinstance(bit, int)]

    def is_tree(self, cell_name):
        bit = self.netlist.net(cell_name, "Q")
        return bit is not None and any(TREE_REGISTER.search(name) for name in self.netlist.all_names(bit))

    def is_first_stage(self, cell_name):
        bit = self.netlist.net(cell_name, "Q")
        return bit is not None and any(FIRST_STAGE.match(name) for name in self.netlist.all_names(bit))

    def name(self, cell_name):
        """Name of a register's output, preferring its own name in the module that holds it.

        Ports of the levels above and below carry the same net, and synthesis
        names a net that lost its own name after the cells around it.
        """
        if cell_name not in self.names_memo:
            bit = self.netlist.net(cell_name, "Q")
            names = [name for name in (self.netlist.all_names(bit) if bit is not None else ()) if "$" not in name]
            block = self.source_line(cell_name).split(":")

            # The register's own declaration is the last one above its always
            # block in the same file.
            def line(name):
                match = re.match(r"^(?:.*/)?([\w.]+\.s?v):(\d+)", self.netlist.declared.get(name, ""))
                if match and len(block) == 2 and match.group(1) == block[0] and int(match.group(2)) <= int(block[1]):
                    return int(match.group(2))
                return 0

            def score(name):
                return (bool(AUTO_NAME.search(name)), name in self.netlist.ports, -line(name), len(name), name)

            self.names_memo[cell_name] = min(names, key=score) if names else cell_name
        return self.names_memo[cell_name]

    def source_line(self, cell_name):
        source = self.netlist.cells[cell_name].get("attributes", {}).get("src", "")
        for entry in source.split("|"):
            match = re.match(r"^(?:.*/)?([\w.]+\.s?v):(\d+)", entry)
            if match and "/share/yosys/" not in entry:
                return f"{match.group(1)}:{match.group(2)}"
        return "-"

    def module(self, cell_name):
        return self.source_line(cell_name).split(":")[0]

    # reset origins
    def frontier(self, bit):
        """Cells other than logic that reach the net through logic alone."""
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            # A top-level input of the synthesized netlist has no buffer yet.
            if current not in self.netlist.driver and self.netlist.net_name(current) not in CONSTANT_NETS:
                found.add((None, self.netlist.net_name(current)))
                continue
            if self.netlist.is_constant(current):
                continue
            cell_name, port = self.netlist.driver[current]
            if self.kind(cell_name)[0] == "comb":
                stack.extend(self.fanin(cell_name, port))
            else:
                found.add((cell_name, port))
        return found

    def origins(self, bit):
        if bit in self.origin_memo:
            return self.origin_memo[bit]
        self.origin_memo[bit] = frozenset()
        found = set()
        for cell_name, port in self.frontier(bit):
            if cell_name is None:
                found.add(f"pin {port}")
                continue
            kind = self.kind(cell_name)
            if kind[0] == "external":
                found.add(f"pin {cell_name.replace('$tr_io', '')}" if self.netlist.cells[cell_name]["type"] == "TRELLIS_IO"
                          else f"{cell_name}.{port}")
                continue
            reset = kind[2] if kind[0] == "register" else None
            if not (reset is not None and self.is_tree(cell_name)):
                name = self.name(cell_name)
                line = self.source_line(cell_name)
                found.add(f"{name} ({line})" if AUTO_NAME.search(name) and line != "-" else name)
            if reset is not None:
                found |= self.origins(reset)
        result = frozenset(found)
        self.origin_memo[bit] = self.interned.setdefault(result, result)
        return self.origin_memo[bit]

    def source_key(self, cell_name):
        kind = self.kind(cell_name)
        if kind[0] != "register" or kind[2] is None:
            return None
        return (kind[1], self.origins(kind[2]))

    def keys(self, bit):
        """Clock and origins of every reset register that reaches the net through logic."""
        if bit in self.key_memo:
            return self.key_memo[bit]
        path = set()
        stack = [(bit, None)]
        while stack:
            current, inputs = stack[-1]
            if inputs is None:
                if current in self.key_memo:
                    stack.pop()
                    continue
                if self.netlist.is_constant(current):
                    self.key_memo[current] = frozenset()
                    stack.pop()
                    continue
                cell_name, port = self.netlist.driver[current]
                if self.kind(cell_name)[0] != "comb":
                    key = self.source_key(cell_name)
                    self.key_memo[current] = frozenset([key]) if key else frozenset()
                    stack.pop()
                    continue
                inputs = self.fanin(cell_name, port)
                stack[-1] = (current, inputs)
                path.add(current)
            pending = next((net for net in inputs if net not in self.key_memo), None)
            if pending is not None:
                if pending in path:
                    raise CheckError(f"{self.netlist.path}: combinational loop through {self.netlist.net_name(pending)}")
                stack.append((pending, None))
                continue
            result = frozenset().union(*(self.key_memo[net] for net in inputs))
            self.key_memo[current] = self.interned.setdefault(result, result)
            path.discard(current)
            stack.pop()
        return self.key_memo[bit]

    def sources(self, bit, wanted):
        """Reset registers behind the net whose clock and origins are one of the wanted keys."""
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen or self.netlist.is_constant(current):
                continue
            seen.add(current)
            if not self.keys(current) & wanted:
                continue
            cell_name, port = self.netlist.driver[current]
            if self.kind(cell_name)[0] == "comb":
                stack.extend(self.fanin(cell_name, port))
            else:
                found.add(cell_name)
        return found

    # destinations
    def clock_pins(self, cell_name):
        return [pin for pin in ("CLK0", "SCLK", "CLK") if not self.netlist.is_constant(self.netlist.net(cell_name, pin))]

    def destination_pins(self, cell_name):
        """Clock and judged input pins of a register, or the clock and pins of a memory write port."""
        cell = self.netlist.cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return [(self.kind(cell_name)[1], self.netlist.data_pins(cell_name))]
        if kind in ("IOLOGIC", "SIOLOGIC") and self.kind(cell_name)[0] == "register":
            reset = self.kind(cell_name)[2]
            pins = [pin for pin, direction in cell.get("port_directions", {}).items()
                    if direction != "output" and pin not in CLOCK_PINS and (pin != "LSR" or reset is None)]
            return [(self.kind(cell_name)[1], pins)]
        if kind in ("TRELLIS_COMB", "TRELLIS_DPR16X4"):
            if kind == "TRELLIS_COMB" and self.parameter(cell_name, "MODE") != "DPRAM":
                return []
            pins = [pin for pin in cell["connections"] if pin in MEMORY_WRITE]
            return [(self.clock(self.netlist.net(cell_name, "WCK")), pins)]
        if kind == "DP16KD":
            ports = {}
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output" or pin in CLOCK_PINS or self.netlist.is_constant(self.netlist.net(cell_name, pin)):
                    continue
                side = "CLKA" if re.search(r"A\d*$", pin) else "CLKB"
                ports.setdefault(self.clock(self.netlist.net(cell_name, side)), []).append(pin)
            return list(ports.items())
        if self.kind(cell_name)[0] == "clocked":
            clock_pins = self.clock_pins(cell_name)
            if not clock_pins:
                return []
            pins = [pin for pin, direction in cell.get("port_directions", {}).items()
                    if direction != "output" and pin not in CLOCK_PINS]
            return [(self.clock(self.netlist.net(cell_name, clock_pins[0])), pins)]
        return []

    # containment
    def memory_write(self, cell_name):
        cell = self.netlist.cells[cell_name]
        return cell["type"] == "TRELLIS_DPR16X4" or (cell["type"] == "TRELLIS_COMB"
                                                     and self.parameter(cell_name, "MODE") == "DPRAM")

    def input_clock(self, cell_name, pin):
        """Clock in which a cell takes an input pin, or None where the pin feeds logic."""
        cell = self.netlist.cells[cell_name]
        kind = self.kind(cell_name)
        if cell["type"] == "DP16KD":
            return self.clock(self.netlist.net(cell_name, self.netlist.block_ram_side(cell_name, pin)))
        if self.memory_write(cell_name):
            return self.clock(self.netlist.net(cell_name, "WCK")) if pin in MEMORY_WRITE else None
        if kind[0] == "register":
            return kind[1]
        if kind[0] == "clocked":
            clock_pins = self.clock_pins(cell_name)
            return self.clock(self.netlist.net(cell_name, clock_pins[0])) if clock_pins else None
        return None

    def origin_bit(self, origins):
        if origins not in self.origin_bits:
            self.origin_bits[origins] = 1 << (len(self.origin_bits) + 1)
        return self.origin_bits[origins]

    def next_cells(self, node):
        """What a value of the clock reaches next from a cell's outputs.

        The mask holds bit 0 for a pin or an asynchronous reset pin and one bit
        for the origins of each reset register of the clock. The value runs on
        through logic, memories and registers without an asynchronous reset of
        the clock, and stops at any cell of another clock.
        """
        cell_name, clock = node
        cell = self.netlist.cells[cell_name]
        mask = 0
        onward = []
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) != "output":
                continue
            if cell["type"] == "DP16KD" and self.input_clock(cell_name, port) != clock:
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if bit in self.netlist.outputs:
                    mask |= 1
                for user, pin in self.netlist.users.get(bit, []):
                    if pin in CLOCK_PINS:
                        continue
                    kind = self.kind(user)
                    if kind[0] == "external":
                        mask |= 1
                        continue
                    taken = self.input_clock(user, pin)
                    if taken is not None and taken != clock:
                        continue
                    if kind[0] == "register" and kind[2] is not None:
                        mask |= 1 if pin == "LSR" else self.origin_bit(self.origins(kind[2]))
                    else:
                        onward.append((user, clock))
        return mask, onward

    def reach(self, start):
        """Mask of everything that a cell's value reaches in its clock.

        The cells form loops, so the mask is gathered over each strongly
        connected set of cells at once, depth first without recursion.
        """
        memo = self.reach_memo
        if start in memo:
            return memo[start]
        order, low, direct, onward = {}, {}, {}, {}
        stack, on_stack = [], set()

        def enter(node):
            order[node] = low[node] = len(order)
            stack.append(node)
            on_stack.add(node)
            direct[node], onward[node] = self.next_cells(node)
            return node, iter(onward[node])

        work = [enter(start)]
        while work:
            node, pending = work[-1]
            descended = False
            for following in pending:
                if following in memo:
                    continue
                if following not in order:
                    work.append(enter(following))
                    descended = True
                    break
                if following in on_stack:
                    low[node] = min(low[node], order[following])
            if descended:
                continue
            work.pop()
            if work:
                parent = work[-1][0]
                low[parent] = min(low[parent], low[node])
            if low[node] != order[node]:
                continue

            members = []
            while True:
                member = stack.pop()
                on_stack.discard(member)
                members.append(member)
                if member == node:
                    break
            mask = 0
            for member in members:
                mask |= direct[member]
                for following in onward[member]:
                    mask |= memo.get(following, 0)
            for member in members:
                memo[member] = mask
        return memo[start]

    def is_contained(self, cell_name, clock, origins):
        """Whether a value reaches only registers whose reset has every one of the origins, and no pin."""
        mask = self.reach((cell_name, clock))
        escape = 1
        for other, bit in self.origin_bits.items():
            if not origins <= other:
                escape |= bit
        return not mask & escape

    # sampling registers
    def units(self, cell_name):
        """RTL files, without extension, of a register's always block and of the declarations of its names.

        The routed netlist keeps no source line on some cells, and the
        synthesized netlist still gives the file that declares each name.
        """
        files = {self.module(cell_name)}
        for name in self.match_names(cell_name):
            match = re.match(r"^(?:.*/)?([\w.]+\.s?v):", self.netlist.declared.get(name, ""))
            if match:
                files.add(match.group(1))
        return {re.sub(r"\.s?v$", "", name) for name in files if name != "-"}

    def sampler_named(self, cell_name):
        names = {BIT_INDEX.sub("", name).rsplit(".", 1)[-1] for name in self.match_names(cell_name)}
        units = self.units(cell_name)
        # A netlist without source lines, as in the self-test cases, gives no
        # unit, so the name is matched against the names of every unit.
        if not units:
            return bool(names & set().union(*self.samplers.values())) if self.samplers else False
        return any(names & self.samplers.get(unit, set()) for unit in units)

    def run(self):
        candidates = []
        self.excluded = 0
        self.judged = 0
        self.covered = 0
        self.judged_plain = 0
        self.contained = 0
        for cell_name in sorted(self.netlist.cells):
            kind = self.kind(cell_name)
            for clock, pins in self.destination_pins(cell_name):
                if self.is_tree(cell_name) or self.is_first_stage(cell_name):
                    self.excluded += 1
                    continue
                bits = [bit for pin in pins for bit in self.netlist.cells[cell_name]["connections"].get(pin, [])
                        if isinstance(bit, int)]
                keys = set().union(*(self.keys(bit) for bit in bits)) if bits else set()
                own = {key for key in keys if key[0] == clock}

                # with and without an asynchronous reset
                if kind[0] == "register" and kind[2] is not None:
                    self.judged += 1
                    taken = self.origins(kind[2])
                    wanted = {key for key in own if not key[1] <= taken}
                    if not wanted and any(key[1] != taken for key in own):
                        self.covered += 1
                else:
                    self.judged_plain += 1
                    wanted = {key for key in own if not self.is_contained(cell_name, clock, key[1])}
                    if own and not wanted:
                        self.contained += 1
                if not wanted:
                    continue

                routes = {}
                for pin in pins:
                    for bit in self.netlist.cells[cell_name]["connections"].get(pin, []):
                        if not isinstance(bit, int):
                            continue
                        driver, _ = self.netlist.driver.get(bit, (None, None))
                        for source in self.sources(bit, wanted):
                            direct = pin in ("DI", "M") and source == driver and self.is_tree(source)
                            routes.setdefault(source, set()).add("data" if direct else "logic")
                for source, kinds in routes.items():
                    candidates.append((clock, source, cell_name, kinds == {"data"}))

        # One register that samples a reset synchronizer, branch or stage
        # straight at its data input is how the design takes a reset's
        # assertion, and the unit's table names it. Two such registers of one
        # reset can disagree in one clock, and a register that a reset clears
        # is data of several bits that can tear, so neither is excepted. A
        # contained register is no candidate, so it does not count as the
        # second one.
        samplers = {}
        for clock, source, dest, direct in candidates:
            if direct:
                samplers.setdefault(source, []).append(dest)
        self.sole = 0
        self.sampled = 0
        self.unnamed = set()
        self.flagged = []
        for clock, source, dest, direct in candidates:
            if direct and len(samplers[source]) == 1:
                self.sole += 1
                if self.sampler_named(dest):
                    self.sampled += 1
                    continue
                self.unnamed.add((source, dest))
            self.flagged.append((clock, source, dest))
        return self.flagged

    # report
    def match_names(self, cell_name):
        bit = self.netlist.net(cell_name, "Q")
        names = {name for name in (self.netlist.all_names(bit) if bit is not None else ()) if "$" not in name}
        names.add(self.name(cell_name))
        names |= self.pin_names(cell_name)
        return names | {BIT_INDEX.sub("", name) for name in names}

    def pin_names(self, cell_name):
        """Top-level pins that a register drives straight, named alike in both netlists.

        nextpnr packs an output register into the I/O cell of its pin and
        names it after the pin, while the synthesized netlist keeps the
        register's own name, so a row of section 2.8 names such a
        destination by its pin.
        """
        cell = self.netlist.cells[cell_name]
        names = set()
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            names.add(cell_name.split("$")[0])
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) != "output":
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                names |= {name for name in self.netlist.all_names(bit) if name in self.netlist.ports and "." not in name}
                for user, _ in self.netlist.users.get(bit, []):
                    if self.netlist.cells[user]["type"] != "TRELLIS_IO":
                        continue
                    pad = self.netlist.net(user, "B")
                    top = [name for name in (self.netlist.all_names(pad) if pad is not None else ()) if "." not in name and "$" not in name]
                    names |= set(top) if top else {user.split("$")[0]}
        return names

    def reset_name(self, cell_name):
        bit = self.kind(cell_name)[2]
        driver, _ = self.netlist.driver.get(bit, (None, None))
        if driver is not None and self.netlist.cells[driver]["type"] == "TRELLIS_FF":
            return self.name(driver)
        names = [name for name in self.netlist.all_names(bit) if "$" not in name]
        return min(names, key=len) if names else self.netlist.net_name(bit)

    def label(self, cell_name):
        """Register group and its printed name.

        Synthesis drops the name of some registers and names their output
        after the cells around it. Such a register is named by the line of its
        always block and its reset instead.
        """
        name = self.name(cell_name)
        line = self.source_line(cell_name)
        if self.kind(cell_name)[0] == "register" and self.kind(cell_name)[2] is not None:
            reset = self.reset_name(cell_name)
        else:
            reset = "-"
        if AUTO_NAME.search(name) or "$" in name:
            return (line, reset), f"{line if line != '-' else name} under {reset}"
        bus = BIT_INDEX.sub("", name)
        return (bus, reset), bus if line == "-" else f"{bus} ({line})"

    def report(self, fail):
        """Print the paths grouped by source register and return the rows that matched."""
        used = {row["row"]: 0 for row in self.allowed}
        unlisted = []
        for clock, source, dest in self.flagged:
            rows = [row for row in self.allowed if row["clock"] == clock
                    and any(row["source"].match(name) for name in self.match_names(source))
                    and any(row["dest"].match(name) for name in self.match_names(dest))]
            for row in rows:
                used[row["row"]] += 1
                used[row["text"]] = used.get(row["text"], 0) + 1
            if not rows:
                unlisted.append((clock, source, dest))

        labels = {}
        for origins in sorted({self.origins(self.kind(cell)[2]) for path in unlisted for cell in path[1:]
                               if self.kind(cell)[0] == "register" and self.kind(cell)[2] is not None},
                              key=lambda origins: (len(origins), sorted(origins))):
            labels[origins] = f"O{len(labels) + 1}"
        if labels:
            print()
            print("Reset origins of the unlisted reset assertion paths")
            for origins, label in labels.items():
                print(f"  {label:<4} {', '.join(sorted(origins))}")

        def origin(cell_name):
            kind = self.kind(cell_name)
            return labels[self.origins(kind[2])] if kind[0] == "register" and kind[2] is not None else "none"

        for clock, source, dest in unlisted:
            if (source, dest) in self.unnamed:
                units = " or ".join(sorted(self.units(dest)))
                fail(f"reset assertion sampler in {clock}: {self.label(dest)[1]} takes {self.label(source)[1]} "
                     f"straight at its data input and is not named as a sampling register "
                     + (f"of {units}" if units else "(the netlist gives no RTL file for it)"))

        groups = {}
        for clock, source, dest in unlisted:
            if (source, dest) in self.unnamed:
                continue
            key, text = self.label(source)
            group = groups.setdefault((clock, key), {"text": text, "sources": set(), "dests": {}})
            group["sources"].add(source)
            dest_key, dest_text = self.label(dest)
            group["dests"].setdefault(dest_key, (dest_text, set()))[1].add(dest)
        for (clock, _), group in sorted(groups.items(), key=lambda item: (item[0][0], item[1]["text"])):
            bits = len(group["sources"])
            count = sum(len(cells) for _, cells in group["dests"].values())
            origin_labels = ", ".join(sorted({origin(cell) for cell in group["sources"]}))
            fail(f"reset assertion path in {clock}: {group['text']}, {bits} bit{'s' if bits != 1 else ''}, "
                 f"origins {origin_labels}, reaches {count} register{'s' if count != 1 else ''} that its reset does not clear")
            for text, cells in sorted(group["dests"].values()):
                origin_labels = ", ".join(sorted({origin(cell) for cell in cells}))
                print(f"      {len(cells):>3} bit{'s' if len(cells) != 1 else ' '} {text}, origins {origin_labels}")

        if unlisted:
            print()
            print("Unlisted reset assertion paths by source reset and destination module")
            by_reset = {}
            for clock, source, dest in unlisted:
                entry = by_reset.setdefault((clock, self.reset_name(source), origin(source)), {})
                entry.setdefault(self.module(dest), {}).setdefault(self.label(source)[1], set()).add(self.label(dest)[1])
            for (clock, reset, label), modules in sorted(by_reset.items()):
                print(f"  {clock}: reset {reset} (origins {label})")
                for module, sources in sorted(modules.items()):
                    print(f"    into {module}")
                    for source, dests in sorted(sources.items()):
                        print(f"      from {source}")
                        for dest in sorted(dests):
                            print(f"        to {dest}")
        return used, unlisted


# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

def summary(checker):
    print()
    print("Worst figure of each kind against its bound (ns)")
    print(f"  {'structure':<24} {'figure':<8} {'value':>8} {'bound':>8} {'margin':>8}  crossing")
    worst = {}
    for structure, figure, value, bound, path in checker.figures:
        key = (structure, figure)
        if key not in worst or bound - value < worst[key][1] - worst[key][0]:
            worst[key] = (value, bound, path)
    for (structure, figure), (value, bound, path) in sorted(worst.items()):
        print(f"  {structure:<24} {figure:<8} {value:8.3f} {bound:8.3f} {bound - value:8.3f}  {path}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def reset_assertion(netlist, args, fail):
    allowed = read_allowed(args.list, args.variant, args.spec)
    rule = ResetAssertion(netlist, allowed, read_samplers(args.list))
    rule.run()
    print()
    print(f"Reset assertion in variant {args.variant}")
    print(f"  {rule.judged:>6} registers with an asynchronous reset judged")
    print(f"  {rule.covered:>6} of them fed from a register of their clock with another reset, all of whose origins they take")
    print(f"  {rule.judged_plain:>6} registers without an asynchronous reset and memory write ports judged")
    print(f"  {rule.contained:>6} of them fed from a reset register of their clock and contained within its reset")
    print(f"  {rule.sole:>6} registers that alone take a reset synchronizer, branch or stage of their clock at their data input")
    print(f"  {rule.sampled:>6} of them the one register that samples a reset of their clock, named as a sampling register")
    print(f"  {rule.excluded:>6} reset-tree and first-stage registers left to the crossing rules")
    used, unlisted = rule.report(fail)
    for row in allowed:
        count = used.get(row["text"], 0)
        print(f"  {row['row']:<5} {row['text']}: {count} path{'s' if count != 1 else ''}")
    for number in sorted({row["row"] for row in allowed if used[row["row"]] == 0}):
        fail(f"allowed reset assertion path {number} matches no path")
    print(f"{len(rule.flagged)} reset assertion paths, {len(rule.flagged) - len(unlisted)} of them listed")


def check_synthesized(args):
    """The reset assertion rule alone, on the synthesized netlist."""
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL  {text}")

    try:
        clock_map = ClockMap(read_clocks(args.clocks))
        data, aliases, ports, declared, outputs = flatten_synth(args.synth)
        netlist = Netlist(args.synth, clock_map, None, aliases, data=data)
        netlist.ports, netlist.declared, netlist.outputs = ports, declared, outputs
        reset_assertion(netlist, args, fail)
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1
    return len(failures)


def check(args, delays=(), connects=()):
    synth = getattr(args, "synth", None)
    try:
        clock_map = ClockMap(read_clocks(args.clocks))
        rows = read_crossings(args.list)
        crossings = expand(rows, args.variant, args.spec)
        errors = check_list(crossings, clock_map)
        for error in errors:
            print(f"FAIL  {error}")
        if errors:
            return len(errors)
        report = Report(args.report, clock_map, delays)
        ports, declared = set(), {}
        aliases = read_aliases(synth, ports, declared) if synth else {}
        netlist = Netlist(args.netlist, clock_map, report, aliases, connects)
        netlist.ports, netlist.declared = ports, declared
        checker = Checker(crossings, netlist, report, clock_map)
        endpoints = cross_domain_endpoints(netlist)
        results = checker.run(endpoints)
        reset_assertion(netlist, args, checker.fail)
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1

    print()
    print(f"{len(rows)} rows, {len(crossings)} crossings in variant {args.variant}, "
          f"{len(endpoints)} register inputs reached from another clock")
    for crossing in crossings:
        texts = results.get(id(crossing), [])
        print(f"  {crossing['row']:<5} {crossing['path']:<62} {'; '.join(texts) if texts else '-'}")
    summary(checker)
    for note in checker.unchecked:
        print(f"NOT CHECKED  {note}")
    if not checker.figures:
        print("FAIL  no crossing figure was measured")
        return 1
    return len(checker.failures)


def read_case(folder):
    expect = {"variant": "A", "result": None, "match": [], "delay": [], "connect": []}
    with open(os.path.join(folder, "case.txt"), encoding="utf-8") as handle:
        for number, line in enumerate(handle.read().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            key, _, value = line.partition(" ")
            words = value.split()
            if key == "match":
                expect["match"].append(value.strip())
            elif key in ("variant", "result") and len(words) == 1:
                expect[key] = words[0]
            elif key == "delay" and len(words) == 4:
                expect["delay"].append((words[0], words[1], float(words[2]), float(words[3])))
            elif key == "connect" and len(words) == 3:
                expect["connect"].append(tuple(words))
            else:
                raise CheckError(f"case.txt:{number}: cannot read '{line}'")
    if expect["result"] not in ("pass", "fail"):
        raise CheckError("case.txt: no 'result pass' or 'result fail' line")
    return expect


def self_test():
    """Every case must end as its case file says, with the failure it names."""
    base = os.path.join(CASES, "base")
    cases = sorted(entry for entry in os.listdir(CASES)
                   if os.path.isfile(os.path.join(CASES, entry, "case.txt")))
    if "base" not in cases or len(cases) < 2:
        print(f"FAIL  {CASES} needs the base case and at least one bad case")
        return 1

    failed = 0
    try:
        with open(os.path.join(base, "report.json"), encoding="utf-8") as handle:
            inputs = json.load(handle).get("inputs", {})
        for name, digest in sorted(inputs.items()):
            with open(os.path.join(ROOT, name), "rb") as handle:
                if hashlib.sha256(handle.read()).hexdigest() != digest:
                    raise CheckError(f"{name} changed since the cases were made, run tests/cases/crossings/make_cases.py")
        if not inputs:
            raise CheckError("the base report does not record the inputs it was made from")
    except (OSError, ValueError, CheckError) as error:
        print(f"FAIL  base: {error}")
        failed += 1

    for case in cases:
        folder = os.path.join(CASES, case)
        try:
            expect = read_case(folder)
        except (OSError, ValueError, CheckError) as error:
            print(f"FAIL  {case}: {error}")
            failed += 1
            continue

        def pick(name):
            own = os.path.join(folder, name)
            return own if os.path.exists(own) else os.path.join(base, name)

        args = argparse.Namespace(variant=expect["variant"], list=pick("crossings.rst"),
                                  clocks=pick("clocks.csv"), spec=pick("specification.rst"),
                                  report=pick("report.json"), netlist=pick("netlist.json"),
                                  synth=pick("synth.json"))
        output = io.StringIO()
        with redirect_stdout(output):
            count = check(args, expect["delay"], expect["connect"])
        text = output.getvalue()
        result = "pass" if count == 0 else "fail"
        missing = [pattern for pattern in expect["match"] if pattern not in text]
        if result != expect["result"] or missing:
            failed += 1
            print(f"FAIL  {case}: ended {result}, expected {expect['result']}"
                  + (f", missing '{missing[0]}'" if missing else ""))
            print("      " + text.strip().replace("\n", "\n      "))
        else:
            first = next((line for line in text.splitlines() if line.startswith("FAIL")), "no failure")
            print(f"ok    {case:<26} {result}  {first[:110]}")
    print(f"{len(cases) - failed} of {len(cases)} cases as expected")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Check the clock-crossing list against a routed design.")
    parser.add_argument("--variant", choices=("A", "B"), default="A")
    parser.add_argument("--list", default=os.path.join(ROOT, "doc", "crossings.rst"))
    parser.add_argument("--clocks", default=os.path.join(ROOT, "constraints", "clocks.csv"))
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "specification.rst"))
    parser.add_argument("--report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--netlist", help="nextpnr --write JSON of the same run")
    parser.add_argument("--synth", help="synthesized netlist of the same run, for the names of merged registers")
    parser.add_argument("--self-test", action="store_true", help="run the cases in tests/cases/crossings")
    args = parser.parse_args()

    if args.self_test:
        return 1 if self_test() else 0
    if args.synth and not args.report and not args.netlist:
        failures = check_synthesized(args)
        print("PASS  reset assertion rule alone" if failures == 0 else f"FAIL  {failures} failures")
        return 0 if failures == 0 else 1
    if not args.report or not args.netlist or not args.synth:
        print("FAIL  --report, --netlist and --synth are all required, or --synth alone for the reset assertion rule")
        return 1
    failures = check(args)
    print("PASS" if failures == 0 else f"FAIL  {failures} failures")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
