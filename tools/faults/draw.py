#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# draw.py   draw fault rows into the committed fault table
# ---------------------------------------------------------------------------
import argparse
import csv
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import operators  # noqa: E402

COLUMNS = ["id", "category", "file", "occurrence", "operator", "original", "faulty", "detector"]


def eligible_rtl(line):
    text = line.strip()
    if not text or text.startswith("//") or text.startswith("`"):
        return False
    if text.startswith(("input", "output", "inout", "wire", "reg", "localparam", "parameter", "module", "integer", "genvar")):
        return False
    return True


def candidates(path, table):
    with open(path) as handle:
        lines = handle.read().split("\n")
    found = []
    seen = {}
    for line in lines:
        occurrence = seen.get(line, 0)
        seen[line] = occurrence + 1
        if table is operators.RTL_OPERATORS and not eligible_rtl(line):
            continue
        for name, function in table.items():
            faulty = function(line)
            if faulty is not None and faulty != line:
                found.append((line, occurrence, name, faulty))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--category", required=True, choices=["rtl", "constraint", "flow"])
    parser.add_argument("--file", required=True)
    parser.add_argument("--detector", required=True)
    arguments = parser.parse_args()

    table = {"rtl": operators.RTL_OPERATORS,
             "constraint": operators.CONSTRAINT_OPERATORS,
             "flow": operators.FLOW_OPERATORS}[arguments.category]
    found = candidates(arguments.file, table)
    if not found:
        sys.exit("draw: no line of %s takes an operator of %s" % (arguments.file, arguments.category))

    rows = []
    if os.path.exists(arguments.table):
        with open(arguments.table) as handle:
            rows = [row for row in csv.DictReader(row for row in handle if not row.startswith("#"))]

    generator = random.Random(arguments.seed)
    line, occurrence, name, faulty = generator.choice(found)
    row = {"id": "F%d" % (len(rows) + 1), "category": arguments.category, "file": arguments.file,
           "occurrence": occurrence, "operator": name, "original": line, "faulty": faulty,
           "detector": arguments.detector}

    new_file = not os.path.exists(arguments.table)
    with open(arguments.table, "a", newline="") as handle:
        if new_file:
            handle.write("# Planted faults, drawn by tools/faults/draw.py. Rows are only ever added.\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        if new_file:
            writer.writeheader()
        writer.writerow(row)
    print("%s %s %s: %s" % (row["id"], arguments.file, name, faulty.strip()))


if __name__ == "__main__":
    main()
