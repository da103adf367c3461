#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_constraints.py   pin, clock and flow constraint check
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_lpf
import make_pin_tables
from make_lpf import CLOCK_COLUMNS, FLOW_COLUMNS, PIN_COLUMNS, ROOT, TableError, read_table

# ---------------------------------------------------------------------------
# Shell facts
# ---------------------------------------------------------------------------

PORTS = []
for camera in (0, 1):
    prefix = f"cam{camera}_"
    PORTS += [
        (prefix + "data",    10, "in",    f"camera{camera}"),
        (prefix + "pclk",    1,  "in",    f"camera{camera}"),
        (prefix + "hsync",   1,  "in",    f"camera{camera}"),
        (prefix + "vsync",   1,  "in",    f"camera{camera}"),
        (prefix + "scl",     1,  "out",   f"camera{camera}"),
        (prefix + "sda",     1,  "inout", f"camera{camera}"),
        (prefix + "reset_n", 1,  "out",   f"camera{camera}"),
        (prefix + "pwdn",    1,  "out",   f"camera{camera}"),
        (prefix + "fsin",    1,  "out",   f"camera{camera}"),
    ]
PORTS += [
    ("sdram_clk",   1,  "out",   "sdram_control"),
    ("sdram_cke",   1,  "out",   "sdram_control"),
    ("sdram_cs_n",  1,  "out",   "sdram_control"),
    ("sdram_ras_n", 1,  "out",   "sdram_control"),
    ("sdram_cas_n", 1,  "out",   "sdram_control"),
    ("sdram_we_n",  1,  "out",   "sdram_control"),
    ("sdram_ba",    2,  "out",   "sdram_control"),
    ("sdram_addr",  12, "out",   "sdram_control"),
    ("sdram_dqm",   4,  "out",   "sdram_control"),
    ("sdram_dq",    32, "inout", "sdram_data"),
    ("clk_25m",     1,  "in",    "oscillator"),
    ("eth_txc",     1,  "out",   "ethernet"),
    ("eth_tx_ctl",  1,  "out",   "ethernet"),
    ("eth_txd",     4,  "out",   "ethernet"),
    ("eth_rxc",     1,  "in",    "ethernet"),
    ("eth_rx_ctl",  1,  "in",    "ethernet"),
    ("eth_rxd",     4,  "in",    "ethernet"),
    ("eth_mdc",     1,  "out",   "ethernet"),
    ("eth_mdio",    1,  "inout", "ethernet"),
    ("eth_reset_n", 1,  "out",   "ethernet"),
    ("eth_int_n",   1,  "in",    "ethernet"),
    ("vid_red",     8,  "out",   "video"),
    ("vid_green",   8,  "out",   "video"),
    ("vid_blue",    8,  "out",   "video"),
    ("vid_pclk",    1,  "out",   "video"),
    ("vid_hsync",   1,  "out",   "video"),
    ("vid_vsync",   1,  "out",   "video"),
    ("vid_de",      1,  "out",   "video"),
    ("vid_scl",     1,  "out",   "video"),
    ("vid_sda",     1,  "inout", "video"),
    ("vid_int_n",   1,  "in",    "video"),
    ("clk_vid",     1,  "in",    "video"),
    ("reset_n",     1,  "in",    "board"),
    ("led",         2,  "out",   "board"),
]

INTERFACE_PLACES = {
    "camera0":       (7, "left"),
    "camera1":       (6, "left"),
    "oscillator":    (2, "right"),
    "sdram_control": (2, "right"),
    "sdram_data":    (3, "right"),
    "ethernet":      (0, "top"),
    "video":         (1, "top"),
    "board":         (4, "bottom"),
}

BANK_VCCIO = {0: 2.5, 1: 3.3, 2: 3.3, 3: 3.3, 4: 3.3, 6: 1.8, 7: 1.8}
CONFIG_BANK = 8

IO_VOLTAGE = {"LVCMOS33": 3.3, "LVTTL33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8,
              "LVCMOS15": 1.5, "LVCMOS12": 1.2}
DRIVE_VALUES = {"4", "8", "12", "16"}
SLEW_VALUES = {"FAST", "SLOW"}
PULL_VALUES = {"UP", "DOWN", "NONE"}
IOBUF_KEYS = {"IO_TYPE", "DRIVE", "SLEWRATE", "PULLMODE", "OPENDRAIN"}

# EHXPLLL limits as applied by the Project Trellis PLL calculator
VCO_RANGE = (400.0, 800.0)
PFD_RANGE = (3.125, 400.0)
OUTPUT_RANGE = (10.0, 400.0)

TOOLS = {"yosys", "nextpnr-ecp5", "ecppack"}
VERSION_FLAGS = {"-V", "--version"}
OPTION_ALIASES = {"-f": "--force", "-l": "--log", "-r": "--randomize-seed", "-q": "--quiet",
                  "-v": "--verbose", "-h": "--help", "-V": "--version"}


def port_bits():
    bits = []
    for name, width, direction, interface in PORTS:
        if width == 1:
            bits.append((name, direction, interface))
        else:
            bits += [(f"{name}[{index}]", direction, interface) for index in range(width)]
    return bits


def close(value, expected, relative=1e-6, absolute=0.0):
    return abs(value - expected) <= max(absolute, relative * abs(expected))


# ---------------------------------------------------------------------------
# Pin table
# ---------------------------------------------------------------------------

def check_ports(pins):
    errors = []
    expected = {name: (direction, interface) for name, direction, interface in port_bits()}
    seen = {}
    for row in pins:
        port = row["port"]
        if port in seen:
            errors.append(f"pins.csv:{row['line']}: port {port} listed again (first on line {seen[port]})")
            continue
        seen[port] = row["line"]
        if port not in expected:
            errors.append(f"pins.csv:{row['line']}: {port} is not a port bit of mtd_top")
            continue
        direction, interface = expected[port]
        if row["direction"] != direction:
            errors.append(f"pins.csv:{row['line']}: {port} direction {row['direction']}, port list says {direction}")
        if row["interface"] != interface:
            errors.append(f"pins.csv:{row['line']}: {port} interface {row['interface']}, port list says {interface}")
    for port in expected:
        if port not in seen:
            errors.append(f"port {port} missing from pins.csv")
    return errors, f"{len(seen)} port bits, each once"


def check_balls(pins, balls):
    errors = []
    used = {}
    for row in pins:
        ball, where = row["ball"], f"pins.csv:{row['line']}: {row['port']}"
        if ball in used:
            errors.append(f"{where} ball {ball} already used by {used[ball]}")
        used.setdefault(ball, row["port"])
        if ball not in balls:
            errors.append(f"{where} ball {ball} does not exist in {make_pin_tables.PACKAGE}")
            continue
        bank, side, function, _ = balls[ball]
        if str(bank) != row["bank"]:
            errors.append(f"{where} ball {ball} is in bank {bank}, table says {row['bank']}")
        if bank == CONFIG_BANK:
            errors.append(f"{where} ball {ball} is a configuration pin (bank {CONFIG_BANK})")
        if "GPLL" in function and row["function"] != "pll":
            errors.append(f"{where} ball {ball} is PLL input {function}, kept free unless used as one")
        if row["interface"] in INTERFACE_PLACES:
            rule_bank, rule_side = INTERFACE_PLACES[row["interface"]]
            if bank != rule_bank or side != rule_side:
                errors.append(f"{where} ball {ball} is in bank {bank} on the {side} side, "
                              f"{row['interface']} belongs in bank {rule_bank} on the {rule_side} side")
        else:
            errors.append(f"{where} unknown interface {row['interface']}")

    # bus bits in ball order along the edge
    buses = {}
    for row in pins:
        if "[" in row["port"] and row["ball"] in balls:
            name, index = row["port"][:-1].split("[")
            buses.setdefault(name, []).append((int(index), balls[row["ball"]][3]))
    for name, bits in sorted(buses.items()):
        positions = [position for _, position in sorted(bits)]
        if positions != sorted(positions) and positions != sorted(positions, reverse=True):
            errors.append(f"bus {name} is not placed in ball order")
    return errors, (f"{len(used)} balls in {make_pin_tables.PACKAGE}, no ball twice, banks and sides "
                    f"as planned, {len(buses)} buses in ball order")


def check_clock_pins(pins, clocks, balls):
    errors = []
    clock_ports = {row["source"] for row in clocks if row["kind"] == "port"}
    count = 0
    for row in pins:
        where = f"pins.csv:{row['line']}: {row['port']}"
        function = balls[row["ball"]][2] if row["ball"] in balls else ""
        if row["function"] not in ("clock", "pll", "data"):
            errors.append(f"{where} function {row['function']} is not clock, pll or data")
            continue
        if row["function"] == "data":
            if row["port"] in clock_ports:
                errors.append(f"{where} is a clock in clocks.csv but marked data")
            continue

        count += 1
        if row["direction"] != "in":
            errors.append(f"{where} clock pin with direction {row['direction']}")
        if row["port"] not in clock_ports:
            errors.append(f"{where} marked {row['function']} but not a port clock in clocks.csv")
        if row["function"] == "clock":
            if not re.fullmatch(rf"PCLKT{row['bank']}_\d", function):
                errors.append(f"{where} clock on ball {row['ball']} ({function or 'no clock function'}), "
                              f"needs a PCLKT ball of bank {row['bank']}")
        elif not re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", function):
            errors.append(f"{where} PLL reference on ball {row['ball']} ({function or 'no clock function'}), "
                          f"needs a GPLL true input")
    return errors, f"{count} clock inputs on PCLKT or GPLL true balls"


def check_io_standards(pins):
    errors = []
    bank_voltages = {}
    for row in pins:
        where = f"pins.csv:{row['line']}: {row['port']}"
        io_type, direction = row["io_type"], row["direction"]
        if direction not in ("in", "out", "inout"):
            errors.append(f"{where} direction {direction} is not in, out or inout")
        if io_type not in IO_VOLTAGE:
            errors.append(f"{where} I/O standard {io_type} not supported")
            continue
        voltage = IO_VOLTAGE[io_type]
        bank = int(row["bank"]) if row["bank"].isdigit() else None
        bank_voltages.setdefault(bank, {}).setdefault(voltage, row["port"])
        if bank in BANK_VCCIO and voltage != BANK_VCCIO[bank]:
            errors.append(f"{where} {io_type} needs VCCIO {voltage} V, bank {bank} runs at {BANK_VCCIO[bank]} V")
        elif bank not in BANK_VCCIO:
            errors.append(f"{where} bank {row['bank']} has no planned VCCIO")

        if row["pull"] not in PULL_VALUES:
            errors.append(f"{where} pull {row['pull']} is not UP, DOWN or NONE")
        if direction == "in":
            for column in ("drive", "slew", "opendrain"):
                if row[column] != "-":
                    errors.append(f"{where} input with {column} {row[column]}")
            continue

        if row["slew"] not in SLEW_VALUES:
            errors.append(f"{where} output slew {row['slew']} is not FAST or SLOW")
        if row["opendrain"] not in ("-", "ON"):
            errors.append(f"{where} opendrain {row['opendrain']} is not ON or -")
        if row["drive"] != "-":
            if row["drive"] not in DRIVE_VALUES:
                errors.append(f"{where} drive {row['drive']} is not one of 4, 8, 12, 16")
            # nextpnr 0.11 ignores DRIVE below 3.3 V, and on an open-drain
            # pin it sets bits that clash with the OPENDRAIN setting.
            if voltage != 3.3:
                errors.append(f"{where} drive set on a {voltage} V standard, which nextpnr does not apply")
            if row["opendrain"] == "ON":
                errors.append(f"{where} drive set on an open-drain pin")

    for bank, voltages in sorted(bank_voltages.items(), key=lambda item: str(item[0])):
        if len(voltages) > 1:
            listing = ", ".join(f"{voltage} V ({port})" for voltage, port in sorted(voltages.items()))
            errors.append(f"bank {bank} mixes VCCIO {listing}")
    return errors, f"{len(pins)} pins, one VCCIO per bank, settings legal"


# ---------------------------------------------------------------------------
# Clock table
# ---------------------------------------------------------------------------

def check_clocks(clocks, pins):
    errors = []
    by_name = {}
    pin_ports = {row["port"] for row in pins}
    for row in clocks:
        where = f"clocks.csv:{row['line']}: {row['clock']}"
        if row["clock"] in by_name:
            errors.append(f"{where} listed twice")
        by_name[row["clock"]] = row
        try:
            row["mhz"] = float(row["frequency_mhz"])
        except ValueError:
            errors.append(f"{where} frequency {row['frequency_mhz']} is not a number")
            row["mhz"] = None
        if row["kind"] not in ("port", "vco", "pll"):
            errors.append(f"{where} kind {row['kind']} is not port, vco or pll")
        if row["kind"] in ("port", "pll") and row["net"] == "-":
            errors.append(f"{where} has no report net")
        if row["kind"] == "port" and row["source"] not in pin_ports:
            errors.append(f"{where} source port {row['source']} not in pins.csv")

    for row in clocks:
        if row["kind"] != "vco" or row["mhz"] is None:
            continue
        where = f"clocks.csv:{row['line']}: {row['clock']}"
        reference = by_name.get(row["reference"])
        outputs = {output["source"]: output for output in clocks
                   if output["kind"] == "pll" and output["reference"] == row["clock"]}
        feedback = outputs.get(row["feedback"])
        if reference is None or reference["kind"] != "port" or reference["mhz"] is None:
            errors.append(f"{where} reference {row['reference']} is not a port clock")
            continue
        if feedback is None:
            errors.append(f"{where} feedback {row['feedback']} is not an output of this PLL")
            continue
        try:
            input_divider = int(row["divider"])
            feedback_divider = int(row["feedback_divider"])
            feedback_output_divider = int(feedback["divider"])
        except ValueError:
            errors.append(f"{where} dividers must be whole numbers")
            continue

        pfd = reference["mhz"] / input_divider
        vco = pfd * feedback_divider * feedback_output_divider
        if not close(vco, row["mhz"], absolute=0.0005):
            errors.append(f"{where} VCO {row['mhz']} MHz, dividers give {vco:.3f} MHz")
        if not VCO_RANGE[0] <= vco <= VCO_RANGE[1]:
            errors.append(f"{where} VCO {vco:.3f} MHz outside {VCO_RANGE[0]} to {VCO_RANGE[1]} MHz")
        if not PFD_RANGE[0] <= pfd <= PFD_RANGE[1]:
            errors.append(f"{where} phase detector {pfd:.3f} MHz outside {PFD_RANGE[0]} to {PFD_RANGE[1]} MHz")

        for output in outputs.values():
            there = f"clocks.csv:{output['line']}: {output['clock']}"
            try:
                frequency = vco / int(output["divider"])
            except (ValueError, ZeroDivisionError):
                errors.append(f"{there} divider {output['divider']} is not a positive whole number")
                continue
            if output["mhz"] is not None and not close(frequency, output["mhz"], absolute=0.0005):
                errors.append(f"{there} {output['mhz']} MHz, VCO / {output['divider']} gives {frequency:.3f} MHz")
            if not OUTPUT_RANGE[0] <= frequency <= OUTPUT_RANGE[1]:
                errors.append(f"{there} output {frequency:.3f} MHz outside the PLL output range")

    for row in clocks:
        if row["kind"] == "pll" and by_name.get(row["reference"], {}).get("kind") != "vco":
            errors.append(f"clocks.csv:{row['line']}: {row['clock']} reference {row['reference']} is not a PLL")
    count = sum(1 for row in clocks if row["kind"] != "vco")
    return errors, f"{count} clocks, PLL dividers give the listed frequencies"


# ---------------------------------------------------------------------------
# LPF
# ---------------------------------------------------------------------------

def parse_lpf(path):
    """Statements of an LPF as (line, words), with errors for text outside them."""
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().split("\n")

    statements, errors = [], []
    pending, start = "", None
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].split("//", 1)[0]
        if not line.strip():
            continue
        if start is None:
            start = number
        pending += " " + line
        while ";" in pending:
            text, pending = pending.split(";", 1)
            if text.strip():
                statements.append((start, text.split()))
            else:
                errors.append(f"mtd.lpf:{start}: empty statement")
            start = number if pending.strip() else None
    if pending.strip():
        errors.append(f"mtd.lpf:{start}: statement without a closing semicolon")
    return statements, errors


def unquote(word):
    if len(word) >= 2 and word[0] == word[-1] == "\"":
        return word[1:-1]
    return None


def check_lpf(lpf_path, pins, clocks):
    statements, errors = parse_lpf(lpf_path)
    locates, iobufs, frequencies = {}, {}, {}

    for line, words in statements:
        where = f"mtd.lpf:{line}"
        verb = " ".join(words[:2])
        name = unquote(words[2]) if len(words) > 2 else None

        if verb == "LOCATE COMP" and len(words) == 5 and words[3] == "SITE" and name and unquote(words[4]):
            if name in locates:
                errors.append(f"{where}: second LOCATE for {name}")
            locates[name] = (line, unquote(words[4]))
        elif verb == "IOBUF PORT" and len(words) >= 4 and name:
            settings = {}
            for word in words[3:]:
                key, equals, value = word.partition("=")
                if not equals or key not in IOBUF_KEYS or not value:
                    errors.append(f"{where}: IOBUF setting '{word}' not recognised")
                elif key in settings:
                    errors.append(f"{where}: IOBUF sets {key} twice")
                else:
                    settings[key] = value
            if name in iobufs:
                errors.append(f"{where}: second IOBUF for {name}")
            iobufs[name] = (line, settings)
        elif verb == "FREQUENCY PORT" and len(words) == 5 and name and words[4] == "MHz":
            try:
                frequencies[name] = (line, float(words[3]))
            except ValueError:
                errors.append(f"{where}: frequency '{words[3]}' is not a number")
        else:
            errors.append(f"{where}: unsupported LPF statement '{' '.join(words)}'")

    for row in pins:
        port = row["port"]
        expected = dict(setting.split("=", 1) for setting in make_lpf.iobuf_settings(row))
        if port not in locates:
            errors.append(f"mtd.lpf: no LOCATE for {port}")
        elif locates[port][1] != row["ball"]:
            errors.append(f"mtd.lpf:{locates[port][0]}: {port} located at {locates[port][1]}, "
                          f"pins.csv says {row['ball']}")
        if port not in iobufs:
            errors.append(f"mtd.lpf: no IOBUF for {port}")
        elif iobufs[port][1] != expected:
            errors.append(f"mtd.lpf:{iobufs[port][0]}: {port} IOBUF {iobufs[port][1]}, pins.csv says {expected}")

    pin_ports = {row["port"] for row in pins}
    for port, (line, _) in sorted(locates.items()):
        if port not in pin_ports:
            errors.append(f"mtd.lpf:{line}: LOCATE for {port}, which is not in pins.csv")
    for port, (line, _) in sorted(iobufs.items()):
        if port not in pin_ports:
            errors.append(f"mtd.lpf:{line}: IOBUF for {port}, which is not in pins.csv")

    port_clocks = {row["source"]: row for row in clocks if row["kind"] == "port"}
    for port, row in port_clocks.items():
        if port not in frequencies:
            errors.append(f"mtd.lpf: no FREQUENCY for clock port {port}")
            continue
        line, value = frequencies[port]
        try:
            expected = float(row["frequency_mhz"])
        except ValueError:
            errors.append(f"clocks.csv:{row['line']}: frequency {row['frequency_mhz']} is not a number")
            continue
        if not close(value, expected):
            errors.append(f"mtd.lpf:{line}: FREQUENCY {port} {value} MHz, clocks.csv says {expected} MHz")
    for port, (line, _) in sorted(frequencies.items()):
        if port not in port_clocks:
            errors.append(f"mtd.lpf:{line}: FREQUENCY for {port}, which is not a port clock in clocks.csv")

    with open(lpf_path, encoding="utf-8") as handle:
        committed = handle.read().split("\n")
    fresh = make_lpf.render_lpf(pins, clocks).split("\n")
    if committed != fresh:
        differing = next((index for index, (old, new) in enumerate(zip(committed, fresh), 1) if old != new),
                         min(len(committed), len(fresh)) + 1)
        errors.append(f"mtd.lpf:{differing}: differs from a fresh generation from the tables (run the lpf target)")

    return errors, (f"{len(locates)} LOCATE, {len(iobufs)} IOBUF and {len(frequencies)} FREQUENCY "
                    f"statements match the tables, file is fresh")


# ---------------------------------------------------------------------------
# Pin plan tables
# ---------------------------------------------------------------------------

def check_document(doc_path, pins, clocks, balls):
    with open(doc_path, encoding="utf-8") as handle:
        text = handle.read()
    fresh = make_pin_tables.render_document(text, pins, clocks, balls, doc_path)
    if fresh != text:
        committed_lines, fresh_lines = text.split("\n"), fresh.split("\n")
        differing = next((index for index, (old, new) in enumerate(zip(committed_lines, fresh_lines), 1)
                          if old != new), min(len(committed_lines), len(fresh_lines)) + 1)
        return [f"pin_plan.rst:{differing}: generated tables differ from the pin and clock tables "
                f"(run the lpf target)"], ""
    return [], "bank, clock and pin tables match the pin and clock tables"


# ---------------------------------------------------------------------------
# Flow command lines
# ---------------------------------------------------------------------------

def read_makefile(path):
    """Logical lines as (line, text, is_recipe), with continuations joined."""
    with open(path, encoding="utf-8") as handle:
        raw = handle.read().split("\n")
    logical, index = [], 0
    while index < len(raw):
        start, text = index + 1, raw[index]
        while text.endswith("\\") and index + 1 < len(raw):
            index += 1
            text = text[:-1] + " " + raw[index].lstrip()
        logical.append((start, text, text.startswith("\t")))
        index += 1
    return logical


def shell_operators(text):
    """Shell control characters outside quotes."""
    found, quote = [], None
    for char in text:
        if quote:
            if char == quote:
                quote = None
        elif char in "'\"":
            quote = char
        elif char in ";|&<>`":
            found.append(char)
    return found


def parse_arguments(tokens, rows, where, errors):
    """Match option tokens against flow.csv rows of one command."""
    takes_value = {row["option"]: row["value"] != "-" for row in rows
                   if row["rule"] == "require" and not row["option"].startswith("<")}
    forbidden = {row["option"] for row in rows if row["rule"] == "forbid"}
    found, positional = {}, []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if not token.startswith("-") or token == "-":
            positional.append(token)
            continue
        option, equals, inline = token.partition("=") if token.startswith("--") else (token, "", "")
        if option not in takes_value:
            option = OPTION_ALIASES.get(option, option)

        # boost accepts any unambiguous prefix of a long option
        guesses = [name for name in forbidden if option.startswith("--") and len(option) > 3
                   and name.startswith(option)]
        if option not in takes_value and (option in forbidden or guesses):
            errors.append(f"{where}: forbidden option {token}")
            if index < len(tokens) and not tokens[index].startswith("-"):
                index += 1
            continue
        if option not in takes_value:
            errors.append(f"{where}: option {token} is not in flow.csv")
            if not equals and index < len(tokens) and not tokens[index].startswith("-"):
                index += 1
            continue
        value = "-"
        if takes_value[option]:
            if equals:
                value = inline
            elif index < len(tokens):
                value = tokens[index]
                index += 1
            else:
                value = None
        if option in found:
            errors.append(f"{where}: option {option} given twice")
        found[option] = value
    return found, positional


def compare_options(found, positional, rows, where, errors):
    for row in rows:
        option, value = row["option"], row["value"]
        if row["rule"] != "require":
            continue
        if value == "<script>":
            if option not in found:
                errors.append(f"{where}: option {option} missing")
            continue
        if option == "<files>":
            actual = " ".join(positional)
            if actual != value:
                errors.append(f"{where}: arguments '{actual}', flow.csv requires '{value}'")
        elif re.fullmatch(r"<\d+>", option):
            position = int(option[1:-1]) - 1
            actual = positional[position] if position < len(positional) else None
            if actual != value:
                errors.append(f"{where}: argument {position + 1} is '{actual}', flow.csv requires '{value}'")
        elif option not in found:
            errors.append(f"{where}: option {option} missing")
        elif found[option] != value:
            errors.append(f"{where}: option {option} is '{found[option]}', flow.csv requires '{value}'")
    numbered = [row for row in rows if re.fullmatch(r"<\d+>", row["option"])]
    if not any(row["option"] == "<files>" for row in rows) and len(positional) > len(numbered):
        errors.append(f"{where}: unexpected arguments {positional[len(numbered):]}")


def check_script(script, stage, table, where, errors):
    commands = {}
    for text in script.split(";"):
        try:
            words = shlex.split(text)
        except ValueError as error:
            errors.append(f"{where}: cannot parse yosys command '{text.strip()}' ({error})")
            continue
        if not words:
            continue
        name = words[0]
        rows = [row for row in table if row["stage"] == stage and row["command"] == name]
        if any(row["rule"] == "forbid" and row["option"] == "-" for row in rows):
            errors.append(f"{where}: yosys command {name} is forbidden")
            continue
        if not rows:
            errors.append(f"{where}: yosys command {name} is not in flow.csv")
            continue
        if name in commands:
            errors.append(f"{where}: yosys command {name} given twice")
        commands[name] = True
        found, positional = parse_arguments(words[1:], rows, f"{where} {name}", errors)
        compare_options(found, positional, rows, f"{where} {name}", errors)

    script_commands = {row["command"] for row in table if row["stage"] == stage
                       and row["rule"] == "require" and row["command"] not in TOOLS | {"make"}}
    for name in sorted(script_commands - set(commands)):
        errors.append(f"{where}: yosys command {name} missing from the script")


# The place-and-route watch runs the tool it is given after --, and the tool
# line is checked as if it stood alone.
WATCH = ["python3", "flow/pnr_watch.py"]


def check_flow(makefile_path, table):
    errors = []
    logical = read_makefile(makefile_path)

    # rules and their recipes
    rules, current = [], None
    in_define = False
    for line, text, is_recipe in logical:
        stripped = text.strip()
        if stripped.startswith("define "):
            in_define = True
        if in_define:
            if stripped == "endef":
                in_define = False
            continue
        if is_recipe:
            if current is not None:
                current["recipe"].append((line, text.strip()))
            continue
        if not stripped or stripped.startswith("#"):
            continue
        rule = re.match(r"^([^=:#]+?)\s*&?::?(?![=])\s*(.*)$", text)
        if rule and not re.match(r"^\s*[\w.]+\s*[:?+!]?=", text):
            current = {"line": line, "targets": rule.group(1).split(), "recipe": []}
            rules.append(current)
        else:
            current = None

    # stage command lines
    stage_rows = {}
    for row in table:
        stage_rows.setdefault(row["stage"], []).append(row)
    claimed = set()
    for stage, rows in stage_rows.items():
        targets = [row["value"] for row in rows if row["rule"] == "target"]
        tools = sorted({row["command"] for row in rows if row["command"] in TOOLS})
        if not targets:
            continue
        if len(targets) != 1 or len(tools) != 1:
            errors.append(f"flow.csv: stage {stage} needs one target row and one tool")
            continue
        target, tool = targets[0], tools[0]
        owners = [rule for rule in rules if target in rule["targets"]]
        if len(owners) != 1:
            errors.append(f"flow.mk: {len(owners)} rules build {target} for stage {stage}, expected 1")
            continue
        calls = []
        for line, text in owners[0]["recipe"]:
            prefix, command = re.match(r"^([@+-]*)(.*)$", text).groups()
            try:
                words = shlex.split(command)
            except ValueError as error:
                errors.append(f"flow.mk:{line}: cannot parse '{command}' ({error})")
                continue
            if words[:2] == WATCH:
                if "--" not in words:
                    errors.append(f"flow.mk:{line}: {WATCH[1]} without -- before the tool")
                    continue
                inner, command = re.match(r"^([@+-]*)(.*)$", " ".join(words[words.index("--") + 1:])).groups()
                prefix += inner
                words = shlex.split(command)
            if words and words[0] == tool:
                if "-" in prefix:
                    errors.append(f"flow.mk:{line}: {stage} command ignores its errors with a leading -")
                calls.append((line, command, words))
        if len(calls) != 1:
            errors.append(f"flow.mk: rule for {target} runs {tool} {len(calls)} times, expected once")
            continue

        line, command, words = calls[0]
        claimed.add(line)
        where = f"flow.mk:{line} {stage}"
        operators = shell_operators(command)
        if operators:
            errors.append(f"{where}: shell operators {''.join(operators)} on the tool line")
        tool_rows = [row for row in rows if row["command"] == tool]
        found, positional = parse_arguments(words[1:], tool_rows, where, errors)
        compare_options(found, positional, tool_rows, where, errors)
        for row in tool_rows:
            if row["value"] == "<script>" and found.get(row["option"]):
                check_script(found[row["option"]], stage, table, where, errors)

    # tool calls anywhere in the file
    tool_pattern = re.compile(r"(?<![\w.$-])(yosys|nextpnr-ecp5|ecppack)(?![\w.-])\s*(\S*)")
    for line, text, _ in logical:
        code = text.split("#", 1)[0]
        for match in tool_pattern.finditer(code):
            flag = match.group(2).rstrip(")")
            if line in claimed or flag in VERSION_FLAGS:
                continue
            errors.append(f"flow.mk:{line}: {match.group(1)} runs outside a stage of flow.csv")

    # make variables with committed defaults
    for row in table:
        if row["rule"] not in ("default", "fixed"):
            continue
        assignments = [(line, match) for line, text, is_recipe in logical if not is_recipe
                       for match in [re.match(rf"^\s*(?:\S+\s*:\s*)?((?:override\s+|export\s+)*){re.escape(row['option'])}"
                                              rf"\s*([:?+!]*=)\s*(.*?)\s*$", text)] if match]
        if len(assignments) != 1:
            errors.append(f"flow.mk: {row['option']} assigned {len(assignments)} times, expected once")
            continue
        line, match = assignments[0]
        prefix = " ".join(match.group(1).split())
        operator = "?=" if row["rule"] == "default" else ":="
        wanted = "" if row["rule"] == "default" else "override export"
        if match.group(2) != operator or match.group(3) != row["value"] or (wanted and prefix != wanted):
            errors.append(f"flow.mk:{line}: {(prefix + ' ') if prefix else ''}{row['option']} {match.group(2)} "
                          f"{match.group(3)}, flow.csv requires {(wanted + ' ') if wanted else ''}{row['option']} "
                          f"{operator} {row['value']}")

    for row in table:
        if row["rule"] not in ("require", "forbid", "target", "default", "fixed"):
            errors.append(f"flow.csv:{row['line']}: rule {row['rule']} is not require, forbid, target, default or fixed")
    stages = sorted(stage for stage, rows in stage_rows.items() if any(r["rule"] == "target" for r in rows))
    return errors, f"{len(stages)} stages ({', '.join(stages)}) match flow.csv"


# ---------------------------------------------------------------------------
# nextpnr results
# ---------------------------------------------------------------------------

def report_net(name):
    name = name[len("$glbnet$"):] if name.startswith("$glbnet$") else name
    return name[:-len("$TRELLIS_IO_IN")] if name.endswith("$TRELLIS_IO_IN") else name


def net_matches(reported, net):
    return reported == net or re.search(rf"[./]{re.escape(net)}$", reported) is not None


def check_report(report_path, log_path, clocks, require_fmax):
    errors = []
    with open(report_path, encoding="utf-8") as handle:
        report = json.load(handle)
    if "fmax" not in report:
        return [f"{report_path}: no fmax section"], ""
    fmax = {report_net(name): values for name, values in report["fmax"].items()}

    logged = {}
    if log_path:
        with open(log_path, encoding="utf-8", errors="replace") as handle:
            for text in handle:
                port = re.search(r"constraining clock net '(.+)' to ([\d.]+) MHz", text)
                derived = re.search(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", text)
                if port:
                    logged[report_net(port.group(1))] = float(port.group(2))
                elif derived:
                    logged[report_net(derived.group(2))] = float(derived.group(1))

    checked = 0
    for row in clocks:
        if row["kind"] == "vco":
            continue
        checked += 1
        net, expected = row["net"], float(row["frequency_mhz"])
        reported = [name for name in fmax if net_matches(name, net)]
        if len(reported) > 1:
            errors.append(f"{row['clock']}: net {net} matches several report clocks {reported}")
        elif reported:
            values = fmax[reported[0]]
            if not close(values.get("constraint", 0.0), expected, relative=1e-4):
                errors.append(f"{row['clock']}: report constrains {reported[0]} to "
                              f"{values.get('constraint')} MHz, clocks.csv says {expected} MHz")
            if require_fmax and values.get("achieved", 0.0) < values.get("constraint", float("inf")):
                errors.append(f"{row['clock']}: achieved {values.get('achieved'):.2f} MHz "
                              f"below {values.get('constraint'):.2f} MHz")
        elif row["report"] == "fmax":
            errors.append(f"{row['clock']}: net {net} missing from the report's fmax section")

        if row["report"] == "log" and not log_path:
            errors.append(f"{row['clock']}: checked from the nextpnr log, pass --pnr-log")
        if log_path:
            constrained = [name for name in logged if net_matches(name, net)]
            if len(constrained) != 1:
                errors.append(f"{row['clock']}: net {net} has {len(constrained)} constraint lines in the log")
            elif not close(logged[constrained[0]], expected, absolute=0.051):
                errors.append(f"{row['clock']}: log constrains {net} to {logged[constrained[0]]} MHz, "
                              f"clocks.csv says {expected} MHz")
    return errors, f"{checked} clocks found with the listed frequencies"


FABRIC_LINES = 8
GLOBAL_LINES = 16


def check_globals(log_path):
    """Every global buffer of the run on its own global line.

    nextpnr-ecp5 gives a global net with loads other than flip-flop and I/O
    register clocks one of lines 0 to 7 and silently skips it when those are
    taken, so a net promoted to the global network can end without routing.
    The buffers are counted from the device utilisation, which follows the
    promotion and also counts a buffer that the design instantiates.
    """
    errors = []
    promoted, routed = [], {}
    buffers = None
    stage = None
    with open(log_path, encoding="utf-8", errors="replace") as handle:
        for number, text in enumerate(handle, 1):
            if "Promoting globals..." in text:
                stage = "promote"
            elif "Routing globals..." in text:
                stage = "route"
            promote = re.search(r"promoting clock net (\S+) to global network", text)
            utilisation = re.search(r"^Info:\s+DCCA:\s+(\d+)/\s*\d+", text)
            route = re.search(r"routing clock net (\S+) using global (\S+)", text)
            if promote:
                promoted.append(promote.group(1))
            elif utilisation and stage == "promote" and buffers is None:
                buffers = int(utilisation.group(1))
            elif route:
                if stage != "route":
                    errors.append(f"{log_path}:{number}: global routing line outside 'Routing globals'")
                if not route.group(2).isdigit() or int(route.group(2)) >= GLOBAL_LINES:
                    errors.append(f"{log_path}:{number}: global line '{route.group(2)}' is not one of 0 to "
                                  f"{GLOBAL_LINES - 1}")
                    continue
                if route.group(1) in routed:
                    errors.append(f"{log_path}:{number}: {route.group(1)} routed twice")
                routed[route.group(1)] = int(route.group(2))
            elif "routing clock net" in text or "promoting clock net" in text:
                errors.append(f"{log_path}:{number}: cannot parse '{text.strip()}'")

    if stage is None:
        return errors + [f"{log_path}: no 'Promoting globals' section, the log is not one of a full run"], ""
    if stage != "route":
        return errors + [f"{log_path}: the log ends before the global nets were routed"], ""
    if buffers is None:
        return errors + [f"{log_path}: no DCCA count in the device utilisation after the promotion"], ""

    # lines
    lines = sorted(routed.values())
    for line in sorted({line for line in lines if lines.count(line) > 1}):
        errors.append(f"global line {line} given to {lines.count(line)} nets")

    # promoted nets
    for name in promoted:
        if f"$glbnet${name}" not in routed and name not in routed:
            errors.append(f"promoted global net {name} was not routed on a global line, so its loads get "
                          f"no clock or reset")
    if len(routed) != buffers:
        errors.append(f"{buffers} global buffers (DCCA) placed, {len(routed)} routed on a global line")

    # Only a net with no fabric load is given a line above 7, so every other
    # net, and every unrouted one, may need one of the eight fabric lines.
    fabric = buffers - sum(1 for line in lines if line >= FABRIC_LINES)
    if fabric > FABRIC_LINES:
        errors.append(f"{fabric} global nets may reach fabric inputs, more than the {FABRIC_LINES} "
                      f"global lines that reach them")
    return errors, (f"{len(routed)} of {buffers} global nets routed, {len(promoted)} promoted, "
                    f"lines {', '.join(str(line) for line in lines)}")


def check_netlist(netlist_path):
    errors = []
    with open(netlist_path, encoding="utf-8") as handle:
        netlist = json.load(handle)
    module = netlist.get("modules", {}).get("mtd_top")
    if module is None:
        return [f"{netlist_path}: no module mtd_top"], ""
    directions = {"input": "in", "output": "out", "inout": "inout"}
    ports = {name: (len(port["bits"]), directions.get(port["direction"], port["direction"]))
             for name, port in module.get("ports", {}).items()}
    for name, width, direction, _ in PORTS:
        if name not in ports:
            errors.append(f"mtd_top has no port {name}")
        elif ports[name] != (width, direction):
            errors.append(f"mtd_top port {name} is {ports[name][1]} [{ports[name][0]}], "
                          f"port list says {direction} [{width}]")
    known = {name for name, _, _, _ in PORTS}
    for name in sorted(set(ports) - known):
        errors.append(f"mtd_top port {name} is not in the port list")
    return errors, f"{len(ports)} ports of mtd_top match the port list"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the pin, clock and flow constraints.")
    parser.add_argument("--pins", default=os.path.join(ROOT, "constraints", "pins.csv"))
    parser.add_argument("--clocks", default=os.path.join(ROOT, "constraints", "clocks.csv"))
    parser.add_argument("--flow-table", default=os.path.join(ROOT, "constraints", "flow.csv"))
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "mtd.lpf"))
    parser.add_argument("--makefile", default=os.path.join(ROOT, "flow", "flow.mk"))
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc", "pin_plan.rst"))
    parser.add_argument("--iodb", default=make_pin_tables.IODB)
    parser.add_argument("--report", help="nextpnr JSON report to compare with the clock table")
    parser.add_argument("--pnr-log", help="nextpnr log holding the clock constraint lines and the global routing")
    parser.add_argument("--require-fmax", action="store_true", help="fail on any clock below its constraint")
    parser.add_argument("--netlist", help="yosys JSON netlist whose mtd_top ports are compared")
    args = parser.parse_args()

    failures = 0

    def run(name, function, *inputs):
        nonlocal failures
        if any(value is None for value in inputs):
            failures += 1
            print(f"FAIL  {name:<10} not run, an input table could not be read")
            return
        try:
            errors, summary = function(*inputs)
        except (OSError, KeyError, ValueError, TypeError, TableError) as error:
            errors, summary = [f"cannot run: {type(error).__name__}: {error}"], ""
        if errors:
            failures += 1
            print(f"FAIL  {name:<10} {len(errors)} error{'s' if len(errors) > 1 else ''}")
            for error in errors:
                print(f"      {error}")
        else:
            print(f"PASS  {name:<10} {summary}")

    def load(name, loader, *paths):
        nonlocal failures
        try:
            return loader(*paths)
        except (OSError, KeyError, ValueError, TableError) as error:
            failures += 1
            print(f"FAIL  {name:<10} {error}")
            return None

    pins = load("pins", read_table, args.pins, PIN_COLUMNS)
    clocks = load("clocks", read_table, args.clocks, CLOCK_COLUMNS)
    table = load("flow", read_table, args.flow_table, FLOW_COLUMNS)
    balls = load("iodb", make_pin_tables.load_balls, args.iodb)

    run("ports", check_ports, pins)
    run("balls", check_balls, pins, balls)
    run("clockpins", check_clock_pins, pins, clocks, balls)
    run("standards", check_io_standards, pins)
    run("clocks", check_clocks, clocks, pins)
    run("lpf", check_lpf, args.lpf, pins, clocks)
    run("document", check_document, args.doc, pins, clocks, balls)
    run("flow", check_flow, args.makefile, table)
    if args.report:
        run("report", check_report, args.report, args.pnr_log or "", clocks, args.require_fmax)
        if args.pnr_log:
            run("globals", check_globals, args.pnr_log)
    elif args.pnr_log or args.require_fmax:
        failures += 1
        print(f"FAIL  {'report':<10} --pnr-log and --require-fmax need --report")
    if args.netlist:
        run("netlist", check_netlist, args.netlist)

    print(f"{'FAIL' if failures else 'PASS'}  constraint check, {failures} failing check"
          f"{'' if failures == 1 else 's'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
