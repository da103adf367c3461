#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# io_timing.py   setup and hold margins of the external interfaces
# ---------------------------------------------------------------------------

# Times are counted from the clock edge at the leaves of the primary clock
# network, where the routed delays, the cell timing and the PLL phases meet.
# The Trellis database has no delay for the clock network itself, so an input
# whose clock enters on a pin takes the data sheet's window at the balls, and
# two leaves differ by at most the primary clock skew of the figure table.

import argparse
import csv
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
CASES = os.path.join(ROOT, "tests", "cases", "io")

TIMING_DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json"
PINS            = os.path.join(ROOT, "constraints", "pins.csv")
CLOCKS          = os.path.join(ROOT, "constraints", "clocks.csv")
RTL             = os.path.join(ROOT, "rtl")

EXIT_PASS      = 0
EXIT_VIOLATION = 1
EXIT_ERROR     = 2

REQUIRED_CASES = {
    "good",
    "sdram_read_setup",
    "rgmii_receive_hold",
    "rgmii_receive_centered",
    "rgmii_receive_delay_unknown",
    "output_delay",
    "clock_not_routed",
    "clock_leaf_unreached",
    "i2c_bus_free",
    "camera_register_in_fabric",
    "pin_missing",
    "pin_without_rule",
    "io_type_mismatch",
    "arrival_missing",
    "budget_figure_missing",
    "clock_from_other_pin",
    "report_entry_unparsed",
    "pll_reference_in_fabric",
}

# Source marks of the printed terms
MARKS = {
    "routed":   "R",
    "database": "T",
    "pll":      "P",
    "rtl":      "H",
    "clock":    "C",
    "assumed":  "A",
    "standard": "S",
    "design":   "D",
}


class CheckError(Exception):
    """Input that cannot be read, parsed or found."""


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


def binary(value, what):
    text = str(value).strip()
    try:
        return int(text, 2)
    except ValueError:
        raise CheckError(f"{what} '{text}' is not a binary number")


# ---------------------------------------------------------------------------
# Terms and checks
# ---------------------------------------------------------------------------

class Term:
    def __init__(self, label, value, kind):
        if kind not in MARKS:
            raise ValueError(kind)
        self.label = label
        self.value = value
        self.kind  = kind


class Check:
    def __init__(self, name, terms):
        self.name  = name
        self.terms = terms

    @property
    def margin(self):
        return sum(sign * term.value for sign, term in self.terms)


def figure_term(figure, side, label=None):
    return Term(label or f"{figure.symbol} {side} ({figure.source})", figure.bound(side), figure.status)


# ---------------------------------------------------------------------------
# Timing database
# ---------------------------------------------------------------------------

class CellTiming:
    ENTRY_KEYS = {
        "IOPath":    {"type", "from_pin", "to_pin", "rising", "falling"},
        "Width":     {"type", "clock", "width"},
        "SetupHold": {"type", "clock", "pin", "setup", "hold"},
    }

    def __init__(self, path):
        data = load_json(path, "timing database")
        if not isinstance(data, dict) or not data:
            raise CheckError(f"{path}: expected an object of cell sections")
        self.path = path
        self.paths = {}
        self.checks = {}
        for section, entries in data.items():
            if not isinstance(entries, list):
                raise CheckError(f"{path}: section {section} is not a list")
            for number, entry in enumerate(entries):
                kind = entry.get("type") if isinstance(entry, dict) else None
                if kind not in self.ENTRY_KEYS or set(entry) != self.ENTRY_KEYS[kind]:
                    raise CheckError(f"{path}: {section} entry {number}: unparsed entry {json.dumps(entry)[:120]}")
                if kind == "IOPath":
                    values = entry["rising"] + entry["falling"]
                    if len(values) != 6 or not all(isinstance(value, int) for value in values):
                        raise CheckError(f"{path}: {section} entry {number}: unparsed delays")
                    key = (section, entry["from_pin"], entry["to_pin"])
                    low, high = min(values) / 1000.0, max(values) / 1000.0
                    if key in self.paths:
                        low, high = min(low, self.paths[key][0]), max(high, self.paths[key][1])
                    self.paths[key] = (low, high)
                elif kind == "SetupHold" and isinstance(entry["pin"], str):
                    values = entry["setup"] + entry["hold"]
                    if len(values) != 6 or not all(isinstance(value, int) for value in values):
                        raise CheckError(f"{path}: {section} entry {number}: unparsed setup or hold")
                    clock = entry["clock"][1] if isinstance(entry["clock"], list) else str(entry["clock"])
                    key = (section, clock, entry["pin"])
                    setup, hold = max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0
                    if key in self.checks:
                        setup, hold = max(setup, self.checks[key][0]), max(hold, self.checks[key][1])
                    self.checks[key] = (setup, hold)

    def delay(self, section, source, sink):
        if (section, source, sink) not in self.paths:
            raise CheckError(f"{self.path}: no {section} delay from {source} to {sink}")
        return self.paths[(section, source, sink)]

    def setup_hold(self, section, clock, pin):
        if (section, clock, pin) not in self.checks:
            raise CheckError(f"{self.path}: no {section} setup and hold of {pin} at {clock}")
        return self.checks[(section, clock, pin)]


# ---------------------------------------------------------------------------
# Routed design
# ---------------------------------------------------------------------------

class Pin:
    """One ball of the design and the cells around it."""

    def __init__(self, name, io_cell, io_type):
        self.name = name
        self.io_cell = io_cell
        self.io_type = io_type
        self.logic = None
        self.registers = set()
        self.clock_bit = None
        self.delay = 0
        self.output_delay = False
        self.output_from = None
        self.enable_from = None
        self.input_users = []


class Routed:
    def __init__(self, netlist_path, report_path):
        data = load_json(netlist_path, "netlist")
        modules = data.get("modules") if isinstance(data, dict) else None
        if not isinstance(modules, dict) or len(modules) != 1:
            raise CheckError(f"{netlist_path}: expected one flattened module from nextpnr --write")
        module = next(iter(modules.values()))
        for section in ("cells", "netnames", "ports"):
            if not isinstance(module.get(section), dict):
                raise CheckError(f"{netlist_path}: no {section} section")
        self.path = netlist_path
        self.cells = module["cells"]
        self.ports = module["ports"]

        self.net_names = {}
        self.wires = {}
        for name, net in module["netnames"].items():
            try:
                wires = routed_clocks.routing_wires(net)
            except routed_clocks.LeafError as error:
                raise CheckError(f"{netlist_path}: net {name}: {error}")
            for bit in net.get("bits", []):
                self.net_names.setdefault(bit, []).append(name)
                self.wires.setdefault(bit, set()).update(wires)

        self.drivers = {}
        self.users = {}
        for name, cell in self.cells.items():
            if not isinstance(cell, dict) or not isinstance(cell.get("type"), str):
                raise CheckError(f"{netlist_path}: cell {name} has no type")
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[bit] = (name, port)
                    else:
                        self.users.setdefault(bit, []).append((name, port))

        self.read_report(report_path)

    def read_report(self, path):
        data = load_json(path, "report")
        if not isinstance(data, dict) or "detailed_net_timings" not in data:
            raise CheckError(f"{path}: no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
        timings = data["detailed_net_timings"]
        if not isinstance(timings, list) or not timings:
            raise CheckError(f"{path}: detailed_net_timings section is empty")
        self.arrivals = {}
        self.by_driver = {}
        for number, net in enumerate(timings):
            try:
                entries = [{
                    "net":     str(net["net"]),
                    "driver":  str(net["driver"]),
                    "launch":  str(net["event"]),
                    "cell":    str(endpoint["cell"]),
                    "port":    str(endpoint["port"]),
                    "capture": str(endpoint["event"]),
                    "low":     float(endpoint["delay"][0]),
                    "high":    float(endpoint["delay"][1]),
                } for endpoint in net["endpoints"]]
            except (KeyError, TypeError, ValueError, IndexError):
                raise CheckError(f"{path}: detailed_net_timings entry {number} lacks net, driver, event, "
                                 "endpoints, cell, port or a [min, max] delay")
            for entry in entries:
                if not 0.0 <= entry["low"] <= entry["high"] < 1.0e4:
                    raise CheckError(f"{path}: {entry['cell']}.{entry['port']}: delay is not a [min, max] pair in ns")
                self.arrivals.setdefault((entry["cell"], entry["port"]), []).append(entry)
                self.by_driver.setdefault(entry["driver"], []).append(entry)

    def connection(self, name, port):
        bits = self.cells[name].get("connections", {}).get(port, [])
        return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None

    def constant(self, name, port):
        bits = self.cells[name].get("connections", {}).get(port, [])
        if len(bits) != 1:
            return None
        if bits[0] in ("0", "1"):
            return int(bits[0])
        names = self.net_names.get(bits[0], [])
        if "$PACKER_GND_NET" in names:
            return 0
        if "$PACKER_VCC_NET" in names:
            return 1
        return None

    def net_label(self, bit):
        names = self.net_names.get(bit, [])
        return sorted(names, key=lambda name: (not name.startswith("$glbnet$"), len(name)))[0] if names else str(bit)

    # pins

    def pins(self):
        """Pins by ball name, such as sdram_dq[3]."""
        by_bit = {}
        for name, port in self.ports.items():
            bits = port.get("bits", [])
            for index, bit in enumerate(bits):
                by_bit[bit] = f"{name}[{index}]" if len(bits) > 1 else name
        pins = {}
        for name, cell in self.cells.items():
            if cell["type"] != "TRELLIS_IO":
                continue
            bit = self.connection(name, "B")
            if bit not in by_bit:
                raise CheckError(f"{self.path}: TRELLIS_IO {name} is not on a top-level port")
            io_type = cell.get("attributes", {}).get("IO_TYPE") or cell.get("parameters", {}).get("IO_TYPE")
            if not io_type:
                raise CheckError(f"{self.path}: TRELLIS_IO {name} has no IO_TYPE")
            pins[by_bit[bit]] = self.describe(Pin(by_bit[bit], name, str(io_type)))
        return pins

    def describe(self, pin):
        cell = pin.io_cell
        input_bit = self.connection(cell, "O")
        output_bit = self.connection(cell, "I")
        enable_bit = self.connection(cell, "T")

        # A packed I/O register reaches the pad buffer on IOLDO and IOLTO.
        logic = set()
        for port in ("IOLDO", "IOLTO"):
            bit = self.connection(cell, port)
            if bit is not None and self.drivers.get(bit, (None, None))[1] == port:
                logic.add(self.drivers[bit][0])
        if input_bit is not None:
            logic.update(name for name, port in self.users.get(input_bit, []) if port == "PADDI")
        if len(logic) > 1:
            raise CheckError(f"{self.path}: pin {pin.name} has {len(logic)} I/O logic cells")

        if logic:
            pin.logic = logic.pop()
            parameters = self.cells[pin.logic].get("parameters", {})
            connected = {port for port, bits in self.cells[pin.logic].get("connections", {}).items() if bits}
            mode = str(parameters.get("MODE", "")).strip()
            if mode == "IREG_OREG":
                if str(parameters.get("FF.INREGMODE", "")).strip() == "FF" and "INFF" in connected:
                    pin.registers.add("IREG")
                if str(parameters.get("OUTREG.OUTREGMODE", "")).strip() == "FF" and "IOLDO" in connected:
                    pin.registers.add("OREG")
                if str(parameters.get("TSREG.OUTREGMODE", "")).strip() == "FF" and "IOLTO" in connected:
                    pin.registers.add("TSREG")
            elif mode == "IDDRX1_ODDRX1":
                if connected & {"RXDATA0", "RXDATA1"}:
                    pin.registers.add("IDDRX1F")
                if "IOLDO" in connected:
                    pin.registers.add("ODDRX1F")
            else:
                raise CheckError(f"{self.path}: I/O logic of pin {pin.name} in MODE={mode} has no mapping")
            for name in ("IDDRXN.MODE", "ODDRXN.MODE", "MIDDRX.MODE", "MODDRX.MODE", "MTDDRX.MODE"):
                if str(parameters.get(name, "NONE")).strip() != "NONE":
                    raise CheckError(f"{self.path}: I/O logic of pin {pin.name} uses {name}, which has no mapping")
            pin.delay = binary(parameters.get("DELAY.DEL_VALUE", "0"), f"{pin.logic} DELAY.DEL_VALUE")
            pin.output_delay = str(parameters.get("DELAY.OUTDEL", "DISABLED")).strip() != "DISABLED"
            pin.clock_bit = self.connection(pin.logic, "CLK")
        if output_bit is not None and output_bit in self.drivers:
            pin.output_from = output_bit
        if enable_bit is not None and enable_bit in self.drivers:
            pin.enable_from = enable_bit
        if input_bit is not None:
            pin.input_users = [(name, port) for name, port in self.users.get(input_bit, []) if port != "PADDI"]
        return pin

    # clocks

    def clock_source(self, bit):
        """('pin', ball) or ('pll', cell, output) behind a global clock net."""
        driver = self.drivers.get(bit)
        if driver is None or self.cells[driver[0]]["type"] != "DCCA" or driver[1] != "CLKO":
            raise CheckError(f"clock net {self.net_label(bit)} is not driven by a DCCA global buffer")
        source = self.drivers.get(self.connection(driver[0], "CLKI"))
        if source is None:
            raise CheckError(f"global buffer {driver[0]} has no driven input")
        kind = self.cells[source[0]]["type"]
        if kind == "TRELLIS_IO" and source[1] == "O" and source[0] in self.pins_by_cell:
            return ("pin", self.pins_by_cell[source[0]])
        if kind == "EHXPLLL":
            return ("pll", source[0], source[1])
        raise CheckError(f"clock net {self.net_label(bit)} comes from {kind}.{source[1]}, neither a pin nor a PLL")

    def pll_outputs(self):
        """Period and phase in ns of every PLL output, phase counted from CLKOP."""
        plls = [name for name, cell in self.cells.items() if cell["type"] == "EHXPLLL"]
        if len(plls) != 1:
            raise CheckError(f"{self.path}: {len(plls)} EHXPLLL cells, expected 1")
        cell = self.cells[plls[0]]
        parameters = cell.get("parameters", {})

        def setting(name):
            if name not in parameters:
                raise CheckError(f"{plls[0]} has no parameter {name}")
            return binary(parameters[name], f"{plls[0]} {name}")

        if str(parameters.get("FEEDBK_PATH", "")).strip() != "CLKOP":
            raise CheckError(f"{plls[0]}: FEEDBK_PATH is not CLKOP")
        try:
            reference = float(cell.get("attributes", {})["FREQUENCY_PIN_CLKI"])
        except (KeyError, ValueError):
            raise CheckError(f"{plls[0]} has no FREQUENCY_PIN_CLKI attribute")
        vco = reference / setting("CLKI_DIV") * setting("CLKFB_DIV") * setting("CLKOP_DIV")
        vco_period = 1000.0 / vco
        base = setting("CLKOP_CPHASE") + setting("CLKOP_FPHASE") / 8.0
        outputs = {}
        for port in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            offset = setting(f"{port}_CPHASE") + setting(f"{port}_FPHASE") / 8.0 - base
            outputs[port] = {
                "period": setting(f"{port}_DIV") * vco_period,
                "phase":  offset * vco_period,
                "text":   f"({setting(f'{port}_CPHASE')} + {setting(f'{port}_FPHASE')}/8 - "
                          f"{setting('CLKOP_CPHASE')} - {setting('CLKOP_FPHASE')}/8) x {vco_period:.3f} ns",
            }
        return plls[0], outputs


# ---------------------------------------------------------------------------
# RTL settings
# ---------------------------------------------------------------------------

def verilog_number(text, what):
    text = text.strip().replace("_", "")
    found = re.fullmatch(r"(?:\d+)?'([bdh])([0-9a-fA-F]+)", text)
    try:
        if found:
            return int(found.group(2), {"b": 2, "d": 10, "h": 16}[found.group(1)])
        return int(text)
    except ValueError:
        raise CheckError(f"{what}: cannot read the value '{text}'")


def rtl_setting(folder, file_name, name):
    """A parameter or localparam of one RTL file that no instance overrides."""
    path = os.path.join(folder, file_name)
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    found = re.findall(rf"\b(?:localparam|parameter)\s+(?:\[[^\]]*\]\s*)?{name}\s*=\s*([^,;\n)]+)", text)
    if len(found) != 1:
        raise CheckError(f"{path}: {len(found)} declarations of {name}, expected 1")
    for other in sorted(os.listdir(folder)):
        if other.endswith(".v") and other != file_name:
            with open(os.path.join(folder, other), encoding="utf-8") as handle:
                if re.search(rf"\.{name}\s*\(", handle.read()):
                    raise CheckError(f"{os.path.join(folder, other)} overrides {name}, which the check cannot follow")
    return verilog_number(found[0], f"{path} {name}")


# ---------------------------------------------------------------------------
# Pin roles
# ---------------------------------------------------------------------------
# Every ball of the pin table takes the role of the first pattern it matches.

ROLES = [
    (r"cam([01])_data\[[2-9]\]|cam([01])_[hv]sync",  "camera"),
    (r"cam([01])_data\[[01]\]",                      "unused"),
    (r"cam[01]_pclk|eth_rxc|clk_vid",                "clock"),
    (r"clk_25m",                                     "pll_reference"),
    (r"cam[01]_scl|vid_scl",                         "i2c_scl"),
    (r"cam[01]_sda|vid_sda",                         "i2c_sda"),
    (r"sdram_clk",                                   "sdram_clock"),
    (r"sdram_dq\[\d+\]",                             "sdram_dq"),
    (r"sdram_\w+(\[\d+\])?",                         "sdram_control"),
    (r"eth_txc",                                     "rgmii_tx_clock"),
    (r"eth_txd\[\d\]|eth_tx_ctl",                    "rgmii_tx"),
    (r"eth_rxd\[\d\]|eth_rx_ctl",                    "rgmii_rx"),
    (r"eth_mdc",                                     "mdc"),
    (r"eth_mdio",                                    "mdio"),
    (r"vid_pclk",                                    "video_clock"),
    (r"vid_(red|green|blue)\[\d\]|vid_hsync|vid_vsync|vid_de", "video"),
    (r"cam[01]_(reset_n|pwdn|fsin)|eth_reset_n|eth_int_n|vid_int_n|reset_n|led\[\d\]", "static"),
]

I2C_PORTS = [("camera 0", "cam0_scl", "cam0_sda"), ("camera 1", "cam1_scl", "cam1_sda"),
             ("video transmitter", "vid_scl", "vid_sda")]


def read_pin_table(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = [line for line in handle.read().splitlines() if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    rows = list(csv.DictReader(lines, skipinitialspace=True))
    if not rows or "port" not in rows[0] or "io_type" not in rows[0]:
        raise CheckError(f"{path}: no port and io_type columns")
    table = {}
    for row in rows:
        name = row["port"].strip()
        role = next((role for pattern, role in ROLES if re.fullmatch(pattern, name)), None)
        if role is None:
            raise CheckError(f"{path}: pin {name} matches no pin role of the check")
        table[name] = {"role": role, "io_type": row["io_type"].strip()}
    return table


def read_clock_table(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = [line for line in handle.read().splitlines() if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    periods = {}
    for row in csv.DictReader(lines, skipinitialspace=True):
        try:
            if row["kind"].strip() == "port":
                periods[row["source"].strip()] = 1000.0 / float(row["frequency_mhz"])
        except (KeyError, ValueError, AttributeError):
            raise CheckError(f"{path}: cannot read the row {row}")
    return periods


# ---------------------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------------------

class Context:
    def __init__(self, design, database, device, budget, pins, table, periods, rtl):
        self.design = design
        self.database = database
        self.device = device
        self.budget = budget
        self.pins = pins
        self.table = table
        self.periods = periods
        self.rtl = rtl

    def device_figure(self, symbol):
        if symbol not in self.device:
            raise CheckError(f"device figure table has no {symbol}")
        return self.device[symbol]

    def budget_figure(self, interface, symbol):
        if (interface, symbol) not in self.budget:
            raise CheckError(f"interface budget table has no {interface} {symbol}")
        return self.budget[(interface, symbol)]

    def role_pins(self, role):
        names = [name for name, row in self.table.items() if row["role"] == role]
        return [self.pin(name) for name in names]

    def pin(self, name):
        if name not in self.pins:
            raise CheckError(f"pin {name} of the pin table is not in the routed design")
        return self.pins[name]

    def register(self, pin, wanted, input_delay=False):
        if wanted not in pin.registers:
            where = f"I/O logic with {sorted(pin.registers)}" if pin.logic else "no I/O logic"
            raise CheckError(f"pin {pin.name} has {where}, expected the {wanted} register")
        if pin.output_delay:
            raise CheckError(f"pin {pin.name} has an output delay, which the check does not model")
        if pin.delay and not input_delay:
            raise CheckError(f"pin {pin.name} has an input delay of {pin.delay} steps, which the check does not model")

    def clock_of(self, pin):
        if pin.clock_bit is None:
            raise CheckError(f"I/O logic of pin {pin.name} has no clock")
        self.reached(pin.logic, "CLK", pin.clock_bit)
        return pin.clock_bit

    def reached(self, cell, port, bit):
        """The routing of a clock net must reach the clock pin of the cell."""
        if bit is None:
            raise CheckError(f"{cell}.{port} is not connected to a clock net")
        name = self.design.net_label(bit)
        wires = self.design.wires.get(bit, set())
        if not wires:
            raise CheckError(f"clock net {name} has no routing, so nextpnr left it off the global network")
        try:
            wire = routed_clocks.leaf_wire(self.design.cells[cell], port)
        except routed_clocks.LeafError as error:
            raise CheckError(f"clock net {name}: {error}")
        if wire not in wires:
            raise CheckError(f"clock net {name} does not reach {cell}.{port} ({wire})")

    def pin_clock(self, pins, ball):
        """Period of the clock that enters on the ball and clocks every pin."""
        for pin in pins:
            source = self.design.clock_source(self.clock_of(pin))
            if source != ("pin", ball):
                raise CheckError(f"pin {pin.name} is clocked from {source[1]}, expected the clock ball {ball}")
        if ball not in self.periods:
            raise CheckError(f"clock table has no port clock on {ball}")
        return self.periods[ball]

    def pll_clock(self, pins):
        """PLL output that clocks every pin, with its period and phase."""
        sources = {self.design.clock_source(self.clock_of(pin)) for pin in pins}
        if len(sources) != 1 or next(iter(sources))[0] != "pll":
            raise CheckError(f"pins {pins[0].name} to {pins[-1].name} are not clocked by one PLL output")
        _, _, port = next(iter(sources))
        _, outputs = self.design.pll_outputs()
        return port, outputs[port]

    def out_delay(self, pins, register):
        """Clock-to-ball range over the pins, register cell and pad buffer from the database."""
        port = "IOLTO" if register == "TSREG" else "IOLDO"
        pad = "PADDT" if register == "TSREG" else "PADDO"
        lows, highs = [], []
        for pin in pins:
            low, high = self.database.delay(f"IOLOGIC:MODE={register}", "CLK", port)
            pad_low, pad_high = self.database.delay(f"PIO:IOTYPE={pin.io_type}", pad, "PAD")
            lows.append(low + pad_low)
            highs.append(high + pad_high)
        return min(lows), max(highs)

    def in_delay(self, pins):
        ranges = [self.database.delay(f"PIO:IOTYPE={pin.io_type}", "PAD", "PADDI") for pin in pins]
        return min(low for low, _ in ranges), max(high for _, high in ranges)

    def fabric_out(self, pin, port, clock_net):
        """Routed arrival at the pad buffer input plus the buffer, from a register of the clock."""
        entries = self.design.arrivals.get((pin.io_cell, port), [])
        if len(entries) != 1:
            raise CheckError(f"report has {len(entries)} arrivals at {pin.io_cell}.{port}, expected 1")
        entry = entries[0]
        if entry["launch"] != f"posedge {clock_net}":
            raise CheckError(f"{pin.io_cell}.{port} is launched by '{entry['launch']}', expected posedge {clock_net}")
        pad = "PADDT" if port == "T" else "PADDO"
        pad_low, pad_high = self.database.delay(f"PIO:IOTYPE={pin.io_type}", pad, "PAD")
        return entry["low"] + pad_low, entry["high"] + pad_high

    def fabric_in(self, pin, clock_net):
        """Pad buffer plus routed arrival at the first register, with that register's setup and hold."""
        entries = [entry for entry in self.design.by_driver.get(pin.io_cell, []) if entry["launch"] == "<async>"]
        sinks = {(entry["cell"], entry["port"]) for entry in entries}
        if len(sinks) != 1:
            raise CheckError(f"report has {len(sinks)} register inputs behind {pin.io_cell}, expected 1")
        entry = entries[0]
        if entry["capture"] != f"posedge {clock_net}":
            raise CheckError(f"{entry['cell']}.{entry['port']} is captured by '{entry['capture']}', "
                             f"expected posedge {clock_net}")
        if self.design.cells[entry["cell"]]["type"] != "TRELLIS_FF" or entry["port"] != "M":
            raise CheckError(f"{pin.name} reaches {entry['cell']}.{entry['port']}, expected the M input of a flip-flop")
        self.reached(entry["cell"], "CLK", self.design.connection(entry["cell"], "CLK"))
        setup = max(self.database.setup_hold("SLOGICB", "CLK", pin)[0] for pin in ("M0", "M1"))
        hold = max(self.database.setup_hold("SLOGICB", "CLK", pin)[1] for pin in ("M0", "M1"))
        pad_low, pad_high = self.database.delay(f"PIO:IOTYPE={pin.io_type}", "PAD", "PADDI")
        return (pad_low + entry["low"], pad_high + entry["high"]), setup, hold, entry["cell"]

    def sys_clock(self):
        """Global net, period and PLL output of the system clock, which clocks every fabric pin."""
        name, outputs = self.design.pll_outputs()
        nets = [net for bit, names in self.design.net_names.items() for net in names
                if net.startswith("$glbnet$") and self.design.drivers.get(bit, ("", ""))[1] == "CLKO"
                and self.design.clock_source(bit) == ("pll", name, "CLKOP")]
        if len(nets) != 1:
            raise CheckError(f"{len(nets)} global nets carry the PLL output CLKOP, expected 1")
        return nets[0], outputs["CLKOP"]["period"]


def structure_line(pins, text):
    return f"{len(pins)} pins ({pins[0].name} to {pins[-1].name}) {text}" if len(pins) > 1 else f"{pins[0].name} {text}"


def camera(context, port):
    pins = [pin for pin in context.role_pins("camera") if pin.name.startswith(f"cam{port}_")]
    if not pins:
        return None
    for pin in pins:
        context.register(pin, "IREG")
    ball = f"cam{port}_pclk"
    period = context.pin_clock(pins, ball)
    duty = context.budget_figure("camera", "duty")
    t_od = context.budget_figure("camera", "t_od")
    board = context.budget_figure("camera", "t_board")
    t_su = context.device_figure("t_su_pio")
    t_h = context.device_figure("t_h_pio")
    pad = context.in_delay(pins)

    low_min = Term(f"PCLK low time, {duty.high:g} percent duty ({duty.source})", period * (1 - duty.high / 100), duty.status)
    high_min = Term(f"PCLK high time, {duty.low:g} percent duty ({duty.source})", period * duty.low / 100, duty.status)
    checks = [
        Check("setup at the balls", [(+1, low_min), (-1, figure_term(t_od, "max")), (-1, figure_term(board, "max")),
                                     (-1, figure_term(t_su, "max"))]),
        Check("hold at the balls", [(+1, high_min), (+1, figure_term(t_od, "min")), (+1, figure_term(board, "min")),
                                    (-1, figure_term(t_h, "max"))]),
    ]
    structure = [
        structure_line(pins, f"in IREG of their I/O logic, {pins[0].io_type}, no input delay"),
        f"clock from the ball {ball} on a global net, period {period:.3f} ns (C), no PLL",
        f"ball to register PAD to PADDI {pad[0]:.3f} to {pad[1]:.3f} ns (T), inside the data sheet window",
    ]
    return f"Camera {port} inputs", structure, checks


def sdram(context):
    clock_pins = context.role_pins("sdram_clock")
    control = context.role_pins("sdram_control")
    data = context.role_pins("sdram_dq")
    if not (clock_pins or control or data):
        return None
    if len(clock_pins) != 1 or not control or not data:
        raise CheckError("the SDRAM needs its clock ball, command balls and DQ balls in the pin table")
    clock_pin = clock_pins[0]
    context.register(clock_pin, "ODDRX1F")
    if (context.design.constant(clock_pin.logic, "TXDATA0"), context.design.constant(clock_pin.logic, "TXDATA1")) != (1, 0):
        raise CheckError(f"{clock_pin.name} does not forward its clock with D0 high and D1 low")
    for pin in control:
        context.register(pin, "OREG")
    for pin in data:
        for register in ("IREG", "OREG", "TSREG"):
            context.register(pin, register)

    system_port, system = context.pll_clock(control + data)
    forward_port, forward = context.pll_clock([clock_pin])
    if abs(system["period"] - forward["period"]) > 1e-6:
        raise CheckError(f"PLL outputs {system_port} and {forward_port} differ in period")
    period = system["period"]
    phase = forward["phase"] - system["phase"]

    cas_latency = (rtl_setting(context.rtl, "mtd_sdram_ctrl.v", "MODE_WORD") >> 4) & 7
    read_capture = rtl_setting(context.rtl, "mtd_sdram_ctrl.v", "READ_CAPTURE")

    clock_out = context.out_delay([clock_pin], "ODDRX1F")
    command_out = context.out_delay(control, "OREG")
    data_out = context.out_delay(data, "OREG")
    data_in = context.in_delay(data)
    setup, hold = context.database.setup_hold("IOLOGIC:MODE=IREG", "CLK", "DI")

    skew = context.device_figure("t_skew_primary")
    pll = context.device_figure("t_phase_pll")
    board = context.budget_figure("sdram", "t_board")
    mismatch = context.budget_figure("sdram", "b_board")
    t_ac = context.budget_figure("sdram", "t_ac")
    t_oh = context.budget_figure("sdram", "t_oh")
    t_is = context.budget_figure("sdram", "t_is")
    t_ih = context.budget_figure("sdram", "t_ih")

    phase_term = Term(f"sdram_fwd_clk behind the system clock, PLL {forward_port} against {system_port}", phase, "pll")
    clock_min = Term("sdram_clk out, ODDRX1F and pad buffer, min", clock_out[0], "database")
    clock_max = Term("sdram_clk out, ODDRX1F and pad buffer, max", clock_out[1], "database")
    skew_term = figure_term(skew, "max", f"clock leaf skew ({skew.source})")
    pll_term = figure_term(pll, "max", f"PLL output phase error ({pll.source})")

    checks = []
    for name, outputs in (("command", command_out), ("write data", data_out)):
        checks.append(Check(f"{name} setup at the SDRAM", [
            (+1, phase_term), (+1, clock_min),
            (-1, Term(f"{name} out, OREG and pad buffer, max", outputs[1], "database")),
            (-1, figure_term(mismatch, "max")), (-1, skew_term), (-1, pll_term), (-1, figure_term(t_is, "min"))]))
        checks.append(Check(f"{name} hold at the SDRAM", [
            (+1, Term("clock period", period, "pll")), (-1, phase_term),
            (+1, Term(f"{name} out, OREG and pad buffer, min", outputs[0], "database")), (-1, clock_max),
            (-1, figure_term(mismatch, "max")), (-1, skew_term), (-1, pll_term), (-1, figure_term(t_ih, "min"))]))
    checks.append(Check("read setup at the I/O register", [
        (+1, Term(f"capture edge, READ_CAPTURE {read_capture} periods", read_capture * period, "rtl")),
        (-1, phase_term), (-1, clock_max), (-1, figure_term(board, "max", "clock trace, max")),
        (-1, Term(f"CAS latency {cas_latency} less one period", (cas_latency - 1) * period, "rtl")),
        (-1, figure_term(t_ac, "max")), (-1, figure_term(board, "max", "DQ trace, max")),
        (-1, Term("DQ pad buffer PAD to PADDI, max", data_in[1], "database")),
        (-1, Term("IREG setup of DI", setup, "database")), (-1, skew_term), (-1, pll_term)]))
    checks.append(Check("read hold at the I/O register", [
        (+1, phase_term), (+1, clock_min), (+1, figure_term(board, "min", "clock trace, min")),
        (+1, Term(f"CAS latency {cas_latency} periods", cas_latency * period, "rtl")),
        (+1, figure_term(t_oh, "min")), (+1, figure_term(board, "min", "DQ trace, min")),
        (+1, Term("DQ pad buffer PAD to PADDI, min", data_in[0], "database")),
        (-1, Term(f"capture edge, READ_CAPTURE {read_capture} periods", read_capture * period, "rtl")),
        (-1, Term("IREG hold of DI", hold, "database")), (-1, skew_term), (-1, pll_term)]))

    # Each margin moves with the phase at a slope of plus or minus one.
    lowest, highest = None, None
    for check in checks:
        slope = sum(sign for sign, term in check.terms if term is phase_term)
        bound = phase - check.margin / slope
        if slope > 0:
            lowest = bound if lowest is None else max(lowest, bound)
        else:
            highest = bound if highest is None else min(highest, bound)
    window = (f"every margin is positive for a phase from {lowest:.3f} to {highest:.3f} ns"
              if lowest < highest else "no phase gives every margin positive")

    structure = [
        f"{clock_pin.name} from ODDRX1F with D0 high and D1 low on PLL {forward_port}, {clock_pin.io_type}",
        structure_line(control, f"in OREG on PLL {system_port}"),
        structure_line(data, f"in IREG, OREG and TSREG on PLL {system_port}, no input delay"),
        f"phase {phase:.3f} ns = {forward['text']} (P), period {period:.3f} ns",
        f"CAS latency {cas_latency} from MODE_WORD and READ_CAPTURE {read_capture} of mtd_sdram_ctrl (H)",
        window,
    ]
    return "SDRAM", structure, checks


def rgmii_transmit(context):
    clock_pins = context.role_pins("rgmii_tx_clock")
    data = context.role_pins("rgmii_tx")
    if not (clock_pins or data):
        return None
    if len(clock_pins) != 1 or not data:
        raise CheckError("RGMII transmit needs eth_txc and its data balls in the pin table")
    clock_pin = clock_pins[0]
    for pin in clock_pins + data:
        context.register(pin, "ODDRX1F")
    if (context.design.constant(clock_pin.logic, "TXDATA0"), context.design.constant(clock_pin.logic, "TXDATA1")) != (1, 0):
        raise CheckError(f"{clock_pin.name} does not forward its clock with D0 high and D1 low")
    port, _ = context.pll_clock(clock_pins + data)
    if {pin.io_type for pin in data} != {clock_pin.io_type}:
        raise CheckError("RGMII transmit balls differ in I/O type from eth_txc, unlike the characterised interface")
    clock_out = context.out_delay(clock_pins, "ODDRX1F")
    data_out = context.out_delay(data, "ODDRX1F")

    # The routed fabric paths into the data inputs of ODDRX1F, which take
    # the assumed setup of the figure table.
    clock_net = context.design.net_label(context.clock_of(clock_pin))
    arrivals = []
    for pin in data:
        for data_port in ("TXDATA0", "TXDATA1"):
            entries = context.design.arrivals.get((pin.logic, data_port), [])
            if not entries:
                raise CheckError(f"report has no arrival at {pin.logic}.{data_port}")
            for entry in entries:
                if entry["launch"] != f"posedge {clock_net}":
                    raise CheckError(f"{pin.logic}.{data_port} is launched by '{entry['launch']}', "
                                     f"expected posedge {clock_net}")
                arrivals.append((entry["high"], f"{pin.name} {data_port}"))
    latest = max(arrivals)
    _, outputs = context.design.pll_outputs()
    skew = context.device_figure("t_skew_primary")

    accepted = context.budget_figure("rgmii", "t_skew_t")
    board = context.budget_figure("rgmii", "t_board")
    after = context.device_figure("t_dia_gddrx1")
    before = context.device_figure("t_dib_gddrx1")
    checks = [
        Check("data setup at the ODDRX1F inputs", [
            (+1, Term("clock period", outputs[port]["period"], "pll")),
            (-1, Term(f"latest routed arrival, {latest[1]}", latest[0], "routed")),
            (-1, figure_term(context.device_figure("oddrx1f_txdata_setup"), "max")),
            (-1, figure_term(skew, "max", f"clock leaf skew ({skew.source})"))]),
        Check("data after the clock edge at the PHY", [(+1, figure_term(accepted, "max")), (-1, figure_term(after, "max")),
                                                      (-1, figure_term(board, "max"))]),
        Check("data before the clock edge at the PHY", [(-1, figure_term(accepted, "min")), (-1, figure_term(before, "max")),
                                                       (+1, figure_term(board, "min"))]),
    ]
    structure = [
        structure_line(data, f"and {clock_pin.name} in ODDRX1F on PLL {port}, {clock_pin.io_type}, "
                             f"{clock_pin.name} with D0 high and D1 low"),
        f"clock to ball: data {data_out[0]:.3f} to {data_out[1]:.3f} ns, eth_txc {clock_out[0]:.3f} to "
        f"{clock_out[1]:.3f} ns (T); the data sheet's output window covers both",
    ]
    return "RGMII transmit", structure, checks


def rgmii_receive(context):
    data = context.role_pins("rgmii_rx")
    if not data:
        return None
    for pin in data:
        context.register(pin, "IDDRX1F", input_delay=True)
    period = context.pin_clock(data, "eth_rxc")
    settings = sorted({pin.delay for pin in data})
    if len(settings) != 1:
        raise CheckError(f"RGMII receive balls differ in their input delay, {settings} steps")
    steps = settings[0]
    t_setup = context.budget_figure("rgmii", "t_setup_t")
    t_hold = context.budget_figure("rgmii", "t_hold_t")
    board = context.budget_figure("rgmii", "t_board")
    clock_line = f"clock from the ball eth_rxc on a global net, period {period:.3f} ns (C), no PLL"

    # Without input delay the window is that of an input register, moved by
    # the database difference between IDDRX1F and IREG. With the delay of
    # SCLK_CENTERED it is the data sheet's centred generic DDR window.
    if steps == 0:
        setup_ddr, hold_ddr = context.database.setup_hold("IOLOGIC:MODE=IDDRX1F", "CLK", "DI")
        setup_sdr, hold_sdr = context.database.setup_hold("IOLOGIC:MODE=IREG", "CLK", "DI")
        checks = [
            Check("setup at the balls, each edge", [
                (+1, figure_term(t_setup, "min")), (-1, figure_term(board, "max")),
                (-1, figure_term(context.device_figure("t_su_pio"), "max")),
                (+1, Term("IDDRX1F setup below IREG setup (database)", setup_sdr - setup_ddr, "database"))]),
            Check("hold at the balls, each edge", [
                (+1, figure_term(t_hold, "min")), (+1, figure_term(board, "min")),
                (-1, figure_term(context.device_figure("t_h_pio"), "max")),
                (+1, Term("IDDRX1F hold below IREG hold (database)", hold_sdr - hold_ddr, "database"))]),
        ]
        structure = [
            structure_line(data, f"in IDDRX1F, {data[0].io_type}, no input delay"),
            clock_line,
            "the window at the balls is the data sheet's for an input register without input delay, "
            "moved by the database difference between IDDRX1F and IREG",
        ]
        return "RGMII receive", structure, checks

    centred = context.device_figure("del_steps_sclk_centered")
    if steps != centred.bound("min") or steps != centred.bound("max"):
        raise CheckError(f"RGMII receive balls have an input delay of {steps} steps, which the check does not model; "
                         f"a window at the balls is known only for none and for SCLK_CENTERED ({centred.source})")
    checks = [
        Check("setup at the balls, each edge", [
            (+1, figure_term(t_setup, "min")), (-1, figure_term(board, "max")),
            (-1, figure_term(context.device_figure("t_su_gddrx1_centered"), "max"))]),
        Check("hold at the balls, each edge", [
            (+1, figure_term(t_hold, "min")), (+1, figure_term(board, "min")),
            (-1, figure_term(context.device_figure("t_ho_gddrx1_centered"), "max"))]),
    ]
    structure = [
        structure_line(data, f"in IDDRX1F, {data[0].io_type}, input delay of {steps} steps, "
                             f"SCLK_CENTERED ({MARKS[centred.status]})"),
        clock_line,
        "the window at the balls is the data sheet's for a centred generic DDR input with that delay",
    ]
    return "RGMII receive", structure, checks


def video(context):
    clock_pins = context.role_pins("video_clock")
    data = context.role_pins("video")
    if not (clock_pins or data):
        return None
    if len(clock_pins) != 1 or not data:
        raise CheckError("video out needs vid_pclk and its data balls in the pin table")
    clock_pin = clock_pins[0]
    context.register(clock_pin, "ODDRX1F")
    if (context.design.constant(clock_pin.logic, "TXDATA0"), context.design.constant(clock_pin.logic, "TXDATA1")) != (0, 1):
        raise CheckError(f"{clock_pin.name} does not send the inverted clock with D0 low and D1 high")
    for pin in data:
        context.register(pin, "OREG")
    period = context.pin_clock(clock_pins + data, "clk_vid")
    clock_out = context.out_delay(clock_pins, "ODDRX1F")
    data_out = context.out_delay(data, "OREG")
    duty = context.budget_figure("video", "duty")
    board = context.budget_figure("video", "t_board")
    skew = context.device_figure("t_skew_primary")
    skew_term = figure_term(skew, "max", f"clock leaf skew ({skew.source})")
    checks = [
        Check("setup at the transmitter", [
            (+1, Term(f"vid_clk high time, {duty.low:g} percent duty ({duty.source})", period * duty.low / 100, duty.status)),
            (+1, Term("vid_pclk out, ODDRX1F and pad buffer, min", clock_out[0], "database")),
            (-1, Term("data out, OREG and pad buffer, max", data_out[1], "database")),
            (-1, skew_term), (-1, figure_term(board, "max")),
            (-1, figure_term(context.budget_figure("video", "t_su"), "min"))]),
        Check("hold at the transmitter", [
            (+1, Term("clock period", period, "clock")),
            (+1, Term("data out, OREG and pad buffer, min", data_out[0], "database")),
            (-1, Term(f"vid_clk high time, {duty.high:g} percent duty ({duty.source})", period * duty.high / 100, duty.status)),
            (-1, Term("vid_pclk out, ODDRX1F and pad buffer, max", clock_out[1], "database")),
            (-1, skew_term), (+1, figure_term(board, "min")),
            (-1, figure_term(context.budget_figure("video", "t_h"), "min"))]),
    ]
    structure = [
        structure_line(data, f"in OREG, {data[0].io_type}"),
        f"{clock_pin.name} from ODDRX1F with D0 low and D1 high, so it rises on the falling edge of vid_clk",
        f"clock from the ball clk_vid on a global net, period {period:.3f} ns (C)",
    ]
    return "Video out", structure, checks


def i2c(context, label, scl_name, sda_name):
    names = [name for name in (scl_name, sda_name) if name in context.table]
    if not names:
        return None
    if len(names) != 2:
        raise CheckError(f"I2C port {label} needs both {scl_name} and {sda_name} in the pin table")
    scl, sda = context.pin(scl_name), context.pin(sda_name)
    for pin in (scl, sda):
        if pin.logic is not None or pin.enable_from is None:
            raise CheckError(f"{pin.name} is not an open-drain ball driven from the fabric through its enable")
        if context.design.constant(pin.io_cell, "I") != 0:
            raise CheckError(f"{pin.name} does not drive a constant low, so it is not open drain")
    clock_net, tick = context.sys_clock()
    scl_out = context.fabric_out(scl, "T", clock_net)
    sda_out = context.fabric_out(sda, "T", clock_net)
    sda_in, setup, hold, first = context.fabric_in(sda, clock_net)

    file_name = "mtd_i2c_master.v"
    cell_end = rtl_setting(context.rtl, file_name, "CELL_END")
    data_at = rtl_setting(context.rtl, file_name, "DATA_AT")
    high_at = rtl_setting(context.rtl, file_name, "HIGH_AT")
    sample_at = rtl_setting(context.rtl, file_name, "SAMPLE_AT")
    start_at = rtl_setting(context.rtl, file_name, "START_AT")
    stop_at = rtl_setting(context.rtl, file_name, "STOP_AT")
    stop_end = rtl_setting(context.rtl, file_name, "STOP_END")
    gap = context.budget_figure("i2c", "command_gap").bound("min")
    stages = context.budget_figure("i2c", "sync_stages").bound("min")
    figure = {symbol: context.budget_figure("i2c", symbol) for symbol in
              ("t_period", "t_low", "t_high", "t_su_dat", "t_hd_dat", "t_vd_dat", "t_su_sta", "t_hd_sta",
               "t_su_sto", "t_buf", "t_r", "t_f")}
    skew = context.device_figure("t_skew_primary")

    def clocks(count, text):
        return Term(f"{text}, {count:g} clocks", count * tick, "rtl")

    scl_spread = Term("SCL output spread, routed and pad buffer", scl_out[1] - scl_out[0], "routed")
    sda_spread = Term("SDA output spread, routed and pad buffer", sda_out[1] - sda_out[0], "routed")
    scl_min = Term("SCL out, min", scl_out[0], "routed")
    scl_max = Term("SCL out, max", scl_out[1], "routed")
    sda_min = Term("SDA out, min", sda_out[0], "routed")
    sda_max = Term("SDA out, max", sda_out[1], "routed")
    # A fall takes the standard's limit, which bounds every device on the bus.
    rise = figure_term(figure["t_r"], "max")
    fall = figure_term(figure["t_f"], "max")
    sample = sample_at - stages

    checks = [
        Check("SCL period", [(+1, clocks(cell_end + 1, "bit cell")), (-1, figure_term(figure["t_period"], "min"))]),
        Check("SCL low", [(+1, clocks(high_at, "SCL low in a cell")), (-1, scl_spread), (-1, fall),
                          (-1, figure_term(figure["t_low"], "min"))]),
        Check("SCL high", [(+1, clocks(cell_end + 1 - high_at, "SCL high in a cell")), (-1, scl_spread), (-1, rise),
                           (-1, figure_term(figure["t_high"], "min"))]),
        Check("data setup", [(+1, clocks(high_at - data_at, "SDA change to SCL release")), (+1, scl_min), (-1, sda_max),
                             (-1, rise), (-1, figure_term(figure["t_su_dat"], "min"))]),
        Check("data hold", [(+1, clocks(data_at, "SCL low to SDA change")), (+1, sda_min), (-1, scl_max), (-1, fall),
                            (-1, figure_term(figure["t_hd_dat"], "min"))]),
        Check("START hold", [(+1, clocks(cell_end + 1 - start_at, "SDA fall to SCL fall")), (+1, scl_min), (-1, sda_max),
                             (-1, fall), (-1, figure_term(figure["t_hd_sta"], "min"))]),
        Check("repeated START setup", [(+1, clocks(cell_end + 1 - high_at + start_at, "SCL release to SDA fall")),
                                       (+1, sda_min), (-1, scl_max), (-1, rise),
                                       (-1, figure_term(figure["t_su_sta"], "min"))]),
        Check("STOP setup", [(+1, clocks(stop_at - high_at, "SCL release to SDA release")), (+1, sda_min), (-1, scl_max),
                             (-1, rise), (-1, figure_term(figure["t_su_sto"], "min"))]),
        Check("bus free between STOP and START", [
            (+1, clocks(stop_end - stop_at + gap + 1 + start_at, "SDA release to SDA fall of the next START")),
            (-1, sda_spread), (-1, rise), (-1, figure_term(figure["t_buf"], "min"))]),
        Check("read data setup at the synchronizer", [
            (+1, clocks(sample, "SCL low to the sampling edge")), (-1, scl_max), (-1, fall),
            (-1, figure_term(figure["t_vd_dat"], "max")), (-1, Term("SDA in, pad buffer and routed, max", sda_in[1], "routed")),
            (-1, Term("flip-flop setup of M", setup, "database")),
            (-1, figure_term(skew, "max", f"clock leaf skew ({skew.source})"))]),
        Check("read data hold at the synchronizer", [
            (+1, clocks(cell_end + 1 - sample, "sampling edge to the next SCL low")), (+1, scl_min),
            (+1, figure_term(figure["t_hd_dat"], "min")), (+1, Term("SDA in, pad buffer and routed, min", sda_in[0], "routed")),
            (-1, Term("flip-flop hold of M", hold, "database")),
            (-1, figure_term(skew, "max", f"clock leaf skew ({skew.source})"))]),
    ]
    structure = [
        f"{scl.name} and {sda.name} open drain from the fabric through the pad enable, {scl.io_type}, "
        f"launched by {clock_net}",
        f"SCL out {scl_out[0]:.3f} to {scl_out[1]:.3f} ns, SDA out {sda_out[0]:.3f} to {sda_out[1]:.3f} ns, "
        f"SDA in {sda_in[0]:.3f} to {sda_in[1]:.3f} ns to {first} (R, T)",
        f"bit cell of mtd_i2c_master (H): CELL_END {cell_end}, DATA_AT {data_at}, HIGH_AT {high_at}, "
        f"SAMPLE_AT {sample_at}, START_AT {start_at}, STOP_AT {stop_at}, STOP_END {stop_end}, clock {tick:.3f} ns",
        f"{stages:g} synchronizer stages and {gap:g} clocks from a stop cell to the next start cell (D)",
        "the pad buffer figure of the database is used for the slow slew of these balls",
    ]
    return f"I2C, {label}", structure, checks


def mdio(context):
    names = [name for name in ("eth_mdc", "eth_mdio") if name in context.table]
    if not names:
        return None
    if len(names) != 2:
        raise CheckError("MDIO needs both eth_mdc and eth_mdio in the pin table")
    mdc, data = context.pin("eth_mdc"), context.pin("eth_mdio")
    for pin in (mdc, data):
        if pin.logic is not None or pin.output_from is None:
            raise CheckError(f"{pin.name} is not driven from the fabric")
    if data.enable_from is None:
        raise CheckError("eth_mdio has no output enable from the fabric")
    clock_net, tick = context.sys_clock()
    mdc_out = context.fabric_out(mdc, "I", clock_net)
    data_out = context.fabric_out(data, "I", clock_net)
    enable_out = context.fabric_out(data, "T", clock_net)
    mdio_out = (min(data_out[0], enable_out[0]), max(data_out[1], enable_out[1]))
    mdio_in, setup, hold, first = context.fabric_in(data, clock_net)

    file_name = "mtd_mdio_master.v"
    change_at = rtl_setting(context.rtl, file_name, "CHANGE_AT")
    rise_at = rtl_setting(context.rtl, file_name, "RISE_AT")
    bit_end = rtl_setting(context.rtl, file_name, "BIT_END")
    stages = context.budget_figure("mdio", "sync_stages").bound("min")
    figure = {symbol: context.budget_figure("mdio", symbol) for symbol in
              ("t_period", "t_high", "t_low", "t_setup", "t_hold", "t_phy", "t_trace")}
    skew = context.device_figure("t_skew_primary")
    skew_term = figure_term(skew, "max", f"clock leaf skew ({skew.source})")

    def clocks(count, text):
        return Term(f"{text}, {count:g} clocks", count * tick, "rtl")

    spread = Term("MDC output spread, routed and pad buffer", mdc_out[1] - mdc_out[0], "routed")
    trace = figure["t_trace"]
    checks = [
        Check("MDC period", [(+1, clocks(bit_end + 1, "bit")), (-1, figure_term(figure["t_period"], "min"))]),
        Check("MDC high", [(+1, clocks(bit_end - rise_at, "MDC high")), (-1, spread),
                           (-1, figure_term(figure["t_high"], "min"))]),
        Check("MDC low", [(+1, clocks(rise_at + 1, "MDC low")), (-1, spread), (-1, figure_term(figure["t_low"], "min"))]),
        Check("MDIO setup at the PHY", [
            (+1, clocks(rise_at - change_at, "MDIO change to MDC rise")), (+1, Term("MDC out, min", mdc_out[0], "routed")),
            (-1, Term("MDIO out, max", mdio_out[1], "routed")), (+1, figure_term(trace, "min", "MDC trace, min")),
            (-1, figure_term(trace, "max", "MDIO trace, max")), (-1, figure_term(figure["t_setup"], "min"))]),
        Check("MDIO hold at the PHY", [
            (+1, clocks(bit_end + 1 + change_at - rise_at, "MDC rise to the next MDIO change")),
            (+1, Term("MDIO out, min", mdio_out[0], "routed")), (-1, Term("MDC out, max", mdc_out[1], "routed")),
            (+1, figure_term(trace, "min", "MDIO trace, min")), (-1, figure_term(trace, "max", "MDC trace, max")),
            (-1, figure_term(figure["t_hold"], "min"))]),
        Check("read data setup at the synchronizer", [
            (+1, clocks(bit_end + 1 - stages, "MDC rise to the next sampling edge")),
            (-1, Term("MDC out, max", mdc_out[1], "routed")), (-1, figure_term(trace, "max", "MDC trace, max")),
            (-1, figure_term(figure["t_phy"], "max")), (-1, figure_term(trace, "max", "MDIO trace, max")),
            (-1, Term("MDIO in, pad buffer and routed, max", mdio_in[1], "routed")),
            (-1, Term("flip-flop setup of M", setup, "database")), (-1, skew_term)]),
        Check("read data hold at the synchronizer", [
            (+1, clocks(stages, "sampling edge to MDC rise")),
            (+1, Term("MDC out, min", mdc_out[0], "routed")), (+1, figure_term(trace, "min", "MDC trace, min")),
            (+1, figure_term(figure["t_phy"], "min")), (+1, figure_term(trace, "min", "MDIO trace, min")),
            (+1, Term("MDIO in, pad buffer and routed, min", mdio_in[0], "routed")),
            (-1, Term("flip-flop hold of M", hold, "database")), (-1, skew_term)]),
    ]
    structure = [
        f"eth_mdc and eth_mdio from fabric registers launched by {clock_net}, {mdc.io_type}",
        f"MDC out {mdc_out[0]:.3f} to {mdc_out[1]:.3f} ns, MDIO out {mdio_out[0]:.3f} to {mdio_out[1]:.3f} ns, "
        f"MDIO in {mdio_in[0]:.3f} to {mdio_in[1]:.3f} ns to {first} (R, T)",
        f"bit of mtd_mdio_master (H): CHANGE_AT {change_at}, RISE_AT {rise_at}, BIT_END {bit_end}, "
        f"clock {tick:.3f} ns, {stages:g} synchronizer stages (D)",
        "the pad buffer figure of the database is used for the slow slew of these balls",
    ]
    return "MDIO", structure, checks


def other_pins(context):
    """Unused inputs, clock balls and static levels, checked for their structure only."""
    lines = []
    unused = context.role_pins("unused")
    for pin in unused:
        if pin.logic is not None or pin.input_users:
            raise CheckError(f"pin {pin.name} is listed as unused but reaches {pin.logic or pin.input_users[0][0]}")
    if unused:
        lines.append(f"unused inputs without a load: {', '.join(pin.name for pin in unused)}")
    clocks = context.role_pins("clock")
    for pin in clocks:
        if not any(context.design.cells[name]["type"] == "DCCA" for name, _ in pin.input_users):
            raise CheckError(f"clock ball {pin.name} does not feed a DCCA global buffer")
    if clocks:
        lines.append(f"clock balls on global buffers: {', '.join(pin.name for pin in clocks)}")

    # The reference reaches the PLL straight from its ball, which keeps it
    # off the global lines that fabric inputs need.
    references = context.role_pins("pll_reference")
    for pin in references:
        if not any(context.design.cells[name]["type"] == "EHXPLLL" and port == "CLKI"
                   for name, port in pin.input_users):
            raise CheckError(f"reference ball {pin.name} does not feed the CLKI input of a PLL")
    if references:
        lines.append(f"PLL reference balls on CLKI: {', '.join(pin.name for pin in references)}")
    static = context.role_pins("static")
    if static:
        lines.append(f"static levels, not timed: {', '.join(pin.name for pin in static)}")
    return lines


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def check(report, netlist, timing, pins_path=PINS, device_path=timing_tables.DEVICE_FIGURES,
          budget_path=timing_tables.IO_BUDGET, clocks_path=CLOCKS, rtl=RTL, variant="?"):
    """Print the margins of every interface and return the exit code."""
    try:
        try:
            device = timing_tables.load_device_figures(device_path)
            budget = timing_tables.load_io_budget(budget_path)
        except timing_tables.TableError as error:
            raise CheckError(str(error))
        table = read_pin_table(pins_path)
        periods = read_clock_table(clocks_path)
        database = CellTiming(timing)
        design = Routed(netlist, report)
        pins = design.pins()
        design.pins_by_cell = {pin.io_cell: pin.name for pin in pins.values()}
        for name, row in table.items():
            if name in pins and pins[name].io_type != row["io_type"]:
                raise CheckError(f"pin {name} is {pins[name].io_type} in the routed design and {row['io_type']} "
                                 "in the pin table")
        context = Context(design, database, device, budget, pins, table, periods, rtl)

        sections = [camera(context, 0), camera(context, 1), sdram(context), rgmii_transmit(context),
                    rgmii_receive(context), video(context)]
        sections += [i2c(context, *port) for port in I2C_PORTS]
        sections.append(mdio(context))
        others = other_pins(context)
    except CheckError as error:
        print(f"ERROR  {error}")
        return EXIT_ERROR

    sections = [section for section in sections if section is not None]
    if not sections:
        print("ERROR  the pin table names no timed interface")
        return EXIT_ERROR

    print(f"I/O timing of variant {variant}, {report}")
    print(f"  netlist          {netlist}")
    print(f"  timing database  {timing}")
    print(f"  figure tables    {device_path}, {budget_path}")
    print("  marks  R routed, T timing database, P PLL of the routed design, H RTL setting, C clock table,")
    print("         S standard, D design setting of the budget table, A assumed")
    print()

    failures = []
    summary = []
    for title, structure, checks in sections:
        print(title)
        for line in structure:
            print(f"  {line}")
        for item in checks:
            assumed = any(term.kind == "assumed" for _, term in item.terms)
            print(f"  {item.name:<38} {item.margin:>9.3f} ns{'  (rests on assumed figures)' if assumed else ''}")
            for sign, term in item.terms:
                print(f"      {'+' if sign > 0 else '-'} {term.value:>9.3f}  {MARKS[term.kind]}  {term.label}")
            summary.append((title, item.name, item.margin, assumed))
            if item.margin <= 0:
                failures.append((title, item))
        print()

    print("Other balls")
    for line in others:
        print(f"  {line}")
    print()

    print("Summary")
    width = max(len(f"{title}, {name}") for title, name, _, _ in summary)
    for title, name, margin, assumed in summary:
        print(f"  {f'{title}, {name}':<{width}}  {margin:>9.3f} ns  {'A' if assumed else ' '}")
    for title, item in failures:
        print(f"FAIL  {title}, {item.name}: margin {item.margin:.3f} ns")
    return EXIT_VIOLATION if failures else EXIT_PASS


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

        # A case may carry its own pin table and figure tables.
        def own(name, default):
            path = os.path.join(folder, name)
            return path if os.path.exists(path) else default

        output = io.StringIO()
        with redirect_stdout(output):
            code = check(os.path.join(folder, "report.json"), os.path.join(folder, "netlist.json"), timing,
                         own("pins.csv", PINS), own("device_figures.csv", timing_tables.DEVICE_FIGURES),
                         own("io_budget.csv", timing_tables.IO_BUDGET), CLOCKS, RTL, case)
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
    parser = argparse.ArgumentParser(description="Check the setup and hold margins of the external interfaces.")
    parser.add_argument("--variant", default="?", help="variant name for the heading")
    parser.add_argument("--report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--netlist", help="nextpnr --write JSON of the same run")
    parser.add_argument("--timing", default=TIMING_DATABASE, help="Trellis cells.json of the speed grade")
    parser.add_argument("--pins", default=PINS, help="pin table")
    parser.add_argument("--figures", default=timing_tables.DEVICE_FIGURES, help="device figure table")
    parser.add_argument("--budget", default=timing_tables.IO_BUDGET, help="interface budget table")
    parser.add_argument("--clocks", default=CLOCKS, help="clock table")
    parser.add_argument("--rtl", default=RTL, help="RTL folder")
    parser.add_argument("--self-test", action="store_true", help="run the cases in tests/cases/io")
    args = parser.parse_args()

    if args.self_test:
        return 1 if self_test(args.timing) else 0
    if not args.report or not args.netlist:
        print("ERROR  --report and --netlist are both required")
        return EXIT_ERROR
    code = check(args.report, args.netlist, args.timing, args.pins, args.figures, args.budget, args.clocks,
                 args.rtl, args.variant)
    print({EXIT_PASS: "PASS", EXIT_VIOLATION: "FAIL  margin at or below zero",
           EXIT_ERROR: "ERROR  check incomplete"}[code])
    return code


if __name__ == "__main__":
    # A crash must not read as a negative margin.
    try:
        sys.exit(main())
    except Exception as error:  # noqa: BLE001
        print(f"ERROR  the check stopped on {type(error).__name__}: {error}")
        sys.exit(EXIT_ERROR)
