#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_check_constraints.py   constraint check against planted faults
# ---------------------------------------------------------------------------

import glob
import os
import shlex
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOOLS = os.path.join(ROOT, "tools")
CASES = os.path.join(ROOT, "tests", "cases", "constraints")

FILES = {
    "constraints/pins.csv":   "--pins",
    "constraints/clocks.csv": "--clocks",
    "constraints/flow.csv":   "--flow-table",
    "constraints/mtd.lpf":    "--lpf",
    "flow/flow.mk":           "--makefile",
    "doc/pin_plan.rst":       "--doc",
}


class CaseError(Exception):
    pass


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

def read_case(path):
    steps = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle.read().split("\n"), 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            keyword, _, argument = line.strip().partition(" ")
            steps.append((number, keyword, argument.strip().replace("\\t", "\t").replace("\\n", "\n")))
    return steps


def split_cells(line):
    return [cell.strip() for cell in line.split(",")]


def table_rows(lines):
    """Index of the header line and of every data line of a table."""
    indices = [index for index, line in enumerate(lines) if line.strip() and not line.lstrip().startswith("#")]
    if not indices:
        raise CaseError("table has no header")
    return indices[0], indices[1:]


def set_cell(text, key, column, value):
    lines = text.split("\n")
    header, rows = table_rows(lines)
    columns = split_cells(lines[header])
    if column not in columns:
        raise CaseError(f"no column {column}")
    matches = [index for index in rows if split_cells(lines[index])[0] == key]
    if len(matches) != 1:
        raise CaseError(f"{len(matches)} rows with key {key}")
    cells = split_cells(lines[matches[0]])
    cells[columns.index(column)] = value
    lines[matches[0]] = ", ".join(cells)
    return "\n".join(lines)


def delete_row(text, key):
    lines = text.split("\n")
    _, rows = table_rows(lines)
    matches = [index for index in rows if split_cells(lines[index])[0] == key]
    if len(matches) != 1:
        raise CaseError(f"{len(matches)} rows with key {key}")
    del lines[matches[0]]
    return "\n".join(lines)


def regenerate(what, workdir):
    path = {name: os.path.join(workdir, name) for name in FILES}
    if what == "lpf":
        command = [sys.executable, os.path.join(TOOLS, "make_lpf.py"),
                   "--pins", path["constraints/pins.csv"], "--clocks", path["constraints/clocks.csv"],
                   "--output", path["constraints/mtd.lpf"]]
    elif what == "doc":
        command = [sys.executable, os.path.join(TOOLS, "make_pin_tables.py"),
                   "--pins", path["constraints/pins.csv"], "--clocks", path["constraints/clocks.csv"],
                   "--doc", path["doc/pin_plan.rst"]]
    else:
        raise CaseError(f"cannot regenerate '{what}'")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CaseError(f"regenerating {what} failed: {result.stderr.strip()}")


def apply_case(steps, workdir):
    current, pending, replace_all = None, None, False
    expects, extra, outcome = [], [], "fail"

    for number, keyword, argument in steps:
        where = f"line {number}"
        if keyword in ("replace", "with", "append", "set", "delete-row", "remove", "replace-all") \
                and current is None:
            raise CaseError(f"{where}: {keyword} before edit")
        path = os.path.join(workdir, current) if current else None

        if keyword == "edit":
            if argument not in FILES:
                raise CaseError(f"{where}: cannot edit {argument}")
            current = argument
        elif keyword in ("replace", "replace-all"):
            pending, replace_all = argument, keyword == "replace-all"
        elif keyword == "with":
            if pending is None:
                raise CaseError(f"{where}: with before replace")
            with open(path, encoding="utf-8") as handle:
                text = handle.read()
            count = text.count(pending)
            if count == 0 or (count > 1 and not replace_all):
                raise CaseError(f"{where}: '{pending}' found {count} times in {current}")
            with open(path, "w", encoding="utf-8") as handle:
                handle.write(text.replace(pending, argument))
            pending = None
        elif keyword == "append":
            with open(path, "a", encoding="utf-8") as handle:
                handle.write(argument + "\n")
        elif keyword in ("set", "delete-row"):
            with open(path, encoding="utf-8") as handle:
                text = handle.read()
            words = argument.split()
            if keyword == "set" and len(words) == 3:
                text = set_cell(text, *words)
            elif keyword == "delete-row" and len(words) == 1:
                text = delete_row(text, words[0])
            else:
                raise CaseError(f"{where}: bad {keyword} arguments '{argument}'")
            with open(path, "w", encoding="utf-8") as handle:
                handle.write(text)
        elif keyword == "remove":
            os.remove(path)
        elif keyword == "regenerate":
            regenerate(argument, workdir)
        elif keyword == "args":
            extra += [os.path.join(ROOT, word) if "/" in word and not word.startswith("-") else word
                      for word in shlex.split(argument)]
        elif keyword == "expect":
            expects.append(argument)
        elif keyword == "result":
            if argument not in ("pass", "fail"):
                raise CaseError(f"{where}: result must be pass or fail")
            outcome = argument
        else:
            raise CaseError(f"{where}: unknown keyword '{keyword}'")

    if pending is not None:
        raise CaseError("replace without with")
    if outcome == "fail" and not expects:
        raise CaseError("a failing case needs an expect line")
    return expects, extra, outcome


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def run_check(workdir, extra):
    command = [sys.executable, os.path.join(TOOLS, "check_constraints.py")]
    for name, option in FILES.items():
        command += [option, os.path.join(workdir, name)]
    result = subprocess.run(command + extra, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def copy_good_set(workdir):
    for name in FILES:
        target = os.path.join(workdir, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(os.path.join(ROOT, name), target)


def judge(name, steps):
    with tempfile.TemporaryDirectory(prefix="constraint_case_") as workdir:
        copy_good_set(workdir)
        try:
            expects, extra, outcome = apply_case(steps, workdir)
        except (CaseError, OSError) as error:
            return False, f"case cannot be applied: {error}", ""
        status, output = run_check(workdir, extra)

    summary = "PASS  constraint check" if outcome == "pass" else "FAIL  constraint check"
    if outcome == "pass" and status != 0:
        return False, f"expected a pass, check exited {status}", output
    if outcome == "fail" and status != 1:
        return False, f"expected a failure, check exited {status}", output
    if summary not in output:
        return False, "check did not finish with its summary line", output
    missing = [text for text in expects if text not in output]
    if missing:
        return False, f"message not found: {missing[0]}", output
    detail = expects[0] if expects else "all checks pass"
    return True, detail, output


def main():
    verbose = "-v" in sys.argv[1:]
    cases = [("committed files", [(0, "result", "pass")])]
    for path in sorted(glob.glob(os.path.join(CASES, "*.case"))):
        try:
            cases.append((os.path.basename(path)[:-len(".case")], read_case(path)))
        except OSError as error:
            cases.append((os.path.basename(path), [(0, "unreadable", str(error))]))
    if len(cases) == 1:
        print(f"MISS  no cases found in {os.path.relpath(CASES, ROOT)}")
        return 1

    misses = 0
    for name, steps in cases:
        passed, detail, output = judge(name, steps)
        print(f"{'PASS' if passed else 'MISS'}  {name:<28} {detail}")
        if not passed:
            misses += 1
        if verbose or not passed:
            for line in output.rstrip().split("\n"):
                if line:
                    print(f"      | {line}")

    print(f"{'PASS' if not misses else 'MISS'}  {len(cases)} runs, {misses} missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
