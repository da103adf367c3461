#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_pin_tables.py   bank, clock and pin tables of the pin plan
# ---------------------------------------------------------------------------

import argparse
import json
import os
import sys
import textwrap

from make_lpf import CLOCK_COLUMNS, INTERFACE_TITLES, PIN_COLUMNS, ROOT, TableError, read_table

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
PIN_SECTION = "4"

CLOCK_BEGIN = ".. generated clock table begin"
CLOCK_END = ".. generated clock table end"
BANK_BEGIN = ".. generated bank table begin"
BANK_END = ".. generated bank table end"
PINS_BEGIN = ".. generated pin tables begin"
PINS_END = ".. generated pin tables end"

VOLTAGES = {"LVCMOS33": "3.3 V", "LVCMOS25": "2.5 V", "LVCMOS18": "1.8 V"}


# ---------------------------------------------------------------------------
# Device data
# ---------------------------------------------------------------------------

def load_balls(iodb_path):
    """Ball name to (bank, side, function, position) for every bonded ball of the package."""
    with open(iodb_path, encoding="utf-8") as handle:
        database = json.load(handle)
    package = database["packages"][PACKAGE]
    metadata = {(pio["row"], pio["col"], pio["pio"]): pio for pio in database["pio_metadata"]}
    last_row = max(site["row"] for site in package.values())
    last_col = max(site["col"] for site in package.values())

    balls = {}
    for ball, site in package.items():
        pio = metadata[(site["row"], site["col"], site["pio"])]
        if site["row"] == 0:
            side = "top"
        elif site["row"] == last_row:
            side = "bottom"
        elif site["col"] == 0:
            side = "left"
        elif site["col"] == last_col:
            side = "right"
        else:
            side = "inner"
        balls[ball] = (pio["bank"], side, pio.get("function", ""), (site["row"], site["col"], site["pio"]))
    return balls


# ---------------------------------------------------------------------------
# reStructuredText
# ---------------------------------------------------------------------------

def simple_table(header, rows):
    widths = [max(len(str(line[i])) for line in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, format_line(header), rule] + [format_line(line) for line in rows] + [rule]


def render_bank_table(pins, balls):
    banks = sorted({ball[0] for ball in balls.values()})
    rows = []
    for bank in banks:
        members = [row for row in pins if int(row["bank"]) == bank]
        available = sum(1 for ball in balls.values() if ball[0] == bank)
        side = next(ball[1] for ball in balls.values() if ball[0] == bank)
        standards = sorted({row["io_type"] for row in members})
        vccio = ", ".join(VOLTAGES.get(standard, standard) for standard in standards) or "-"
        interfaces = []
        for row in members:
            title = INTERFACE_TITLES[row["interface"]]
            if title not in interfaces:
                interfaces.append(title)
        rows.append([str(bank), side, vccio, ", ".join(interfaces) or "not used",
                     str(len(members)), str(available)])
    rows.append(["Total", "", "", "", str(len(pins)), str(len(balls))])
    return simple_table(["Bank", "Side", "VCCIO", "Interface", "Used", "Available"], rows)


def render_clock_table(clocks):
    kinds = {"port": "input pin", "vco": "PLL VCO", "pll": "PLL output"}
    rows = []
    for row in clocks:
        if row["kind"] == "vco":
            divider = f"input {row['divider']}, feedback {row['feedback_divider']} via {row['feedback']}"
        else:
            divider = row["divider"]
        rows.append([row["clock"], kinds.get(row["kind"], row["kind"]), row["source"], row["reference"],
                     divider, f"{float(row['frequency_mhz']):.3f}"])
    return simple_table(["Clock", "Kind", "Source", "Reference", "Divider", "Frequency (MHz)"], rows)


def render_pin_tables(pins, balls):
    order = []
    for row in pins:
        if row["interface"] not in order:
            order.append(row["interface"])

    lines = []
    for index, interface in enumerate(order, 1):
        members = [row for row in pins if row["interface"] == interface]
        title = f"{PIN_SECTION}.{index} {INTERFACE_TITLES[interface]}"
        banks = sorted({row["bank"] for row in members}, key=int)
        sides = sorted({balls[row["ball"]][1] for row in members if row["ball"] in balls})
        bank_words = "bank " + " and ".join(banks) if len(banks) == 1 else "banks " + " and ".join(banks)
        count = len(members)
        subject = "The pin of this interface is" if count == 1 else f"The {count} pins of this interface are"
        sentence = (f"{subject} placed in {bank_words} on the "
                    f"{' and '.join(sides)} side, as listed below.")
        lines += [title, "-" * len(title), ""] + textwrap.wrap(sentence, 79) + [""]

        table = []
        for row in members:
            drive = row["drive"]
            if drive == "-" and row["direction"] != "in":
                drive = "default"
            function = balls[row["ball"]][2] if row["ball"] in balls else "-"
            function = function or "-"
            table.append([row["port"], row["direction"], row["ball"], row["bank"], row["io_type"],
                          drive, row["slew"], row["pull"], row["opendrain"], function])
        lines += simple_table(["Port", "Direction", "Ball", "Bank", "Standard", "Drive (mA)",
                               "Slew", "Pull", "Open drain", "Ball function"], table)
        lines.append("")
    return lines


def replace_region(text, begin, end, body, path):
    lines = text.split("\n")
    try:
        start = lines.index(begin)
        stop = lines.index(end)
    except ValueError:
        raise TableError(f"{path}: markers '{begin}' and '{end}' not found")
    if stop < start:
        raise TableError(f"{path}: '{end}' comes before '{begin}'")
    return "\n".join(lines[:start + 1] + [""] + body + [""] + lines[stop:])


def render_document(text, pins, clocks, balls, path):
    text = replace_region(text, BANK_BEGIN, BANK_END, render_bank_table(pins, balls), path)
    text = replace_region(text, CLOCK_BEGIN, CLOCK_END, render_clock_table(clocks), path)
    body = render_pin_tables(pins, balls)
    while body and body[-1] == "":
        body.pop()
    return replace_region(text, PINS_BEGIN, PINS_END, body, path)


def main():
    parser = argparse.ArgumentParser(description="Rewrite the generated tables of the pin plan.")
    parser.add_argument("--pins", default=os.path.join(ROOT, "constraints", "pins.csv"))
    parser.add_argument("--clocks", default=os.path.join(ROOT, "constraints", "clocks.csv"))
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc", "pin_plan.rst"))
    parser.add_argument("--iodb", default=IODB)
    args = parser.parse_args()

    try:
        pins = read_table(args.pins, PIN_COLUMNS)
        clocks = read_table(args.clocks, CLOCK_COLUMNS)
        balls = load_balls(args.iodb)
        with open(args.doc, encoding="utf-8") as handle:
            text = handle.read()
        text = render_document(text, pins, clocks, balls, args.doc)
    except (OSError, KeyError, ValueError, TableError) as error:
        print(f"make_pin_tables: {error}", file=sys.stderr)
        return 1

    with open(args.doc, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"make_pin_tables: wrote tables in {os.path.relpath(args.doc)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
