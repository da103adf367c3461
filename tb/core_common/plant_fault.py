#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# plant_fault.py   run a testbench on an RTL copy with one planted fault
# ---------------------------------------------------------------------------
"""Passes only when the testbench ran on the faulty copy and failed."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="source RTL folder")
    parser.add_argument("--copy", required=True, help="folder for the faulty copy")
    parser.add_argument("--file", required=True, help="file name inside the RTL folder")
    parser.add_argument("--find", required=True, help="exact text to replace, found once")
    parser.add_argument("--replace", required=True, help="replacement text")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- testbench command")
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("plant_fault: no testbench command")
        return 1

    # copy of the RTL
    source = pathlib.Path(args.rtl)
    copy = pathlib.Path(args.copy)
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for path in sorted(source.iterdir()):
        if path.suffix in (".v", ".vh"):
            shutil.copy(path, copy / path.name)

    target = copy / args.file
    if not target.is_file():
        print(f"plant_fault: {args.file} is not in {source}")
        return 1
    text = target.read_text()
    count = text.count(args.find)
    if count != 1:
        print(f"plant_fault: '{args.find}' occurs {count} times in {args.file}, expected once")
        return 1

    # The copy is run first as it is, so failures that the RTL already has
    # are not taken for the planted fault.
    baseline = run(command, "unchanged copy")
    if baseline is None:
        return 1
    target.write_text(text.replace(args.find, args.replace))
    print(f"plant_fault: {args.file}: '{args.find}' -> '{args.replace}'")
    faulty = run(command, "planted fault")
    if faulty is None:
        return 1

    new = [line for line in faulty[1] if line not in baseline[1]]
    for line in new[:12]:
        print("  new " + line)
    if faulty[0] != 0 and new:
        print(f"plant_fault: caught, {len(new)} failures beyond the {len(baseline[1])} of the unchanged copy")
        return 0
    print(f"plant_fault: NOT caught (exit {faulty[0]}, no failure beyond those of the unchanged copy)")
    return 1


def run(command, what):
    """Runs the testbench; returns its exit code and FAIL lines, or None."""
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    output = result.stdout
    closing = CLOSING.findall(output)
    if not closing:
        print(f"plant_fault: the {what} gave no closing line, so nothing is shown")
        print("\n".join(output.splitlines()[-30:]))
        return None
    failures = [line for line in output.splitlines() if line.startswith("FAIL")]
    print(f"plant_fault: {what}: " + "; ".join(f"{p} passed, {f} failed" for p, f in closing))
    return result.returncode, failures


if __name__ == "__main__":
    sys.exit(main())
