#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run.py   plant each tabled fault in a copy and expect a failure
# ---------------------------------------------------------------------------
import argparse
import csv
import os
import shutil
import subprocess
import sys
import tempfile


def copy_tree(source, destination):
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=source,
                           check=True, capture_output=True, text=True).stdout.split("\n")
    for name in files:
        if not name or not os.path.isfile(os.path.join(source, name)):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(source, name), target)


def plant(root, row):
    path = os.path.join(root, row["file"])
    if not os.path.exists(path):
        return "file gone"
    with open(path) as handle:
        lines = handle.read().split("\n")
    hits = [index for index, line in enumerate(lines) if line == row["original"]]
    occurrence = int(row["occurrence"])
    if occurrence >= len(hits):
        return "line gone"
    lines[hits[occurrence]] = row["faulty"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def detect(root, detector, timeout):
    try:
        result = subprocess.run(detector, shell=True, cwd=root, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, "time-out after %d s" % timeout
    tail = (result.stdout + result.stderr).strip().split("\n")[-1:]
    return result.returncode, tail[0] if tail else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    source = os.getcwd()
    with open(arguments.table) as handle:
        rows = list(csv.DictReader(row for row in handle if not row.startswith("#")))
    if not rows:
        sys.exit("faults: the table is empty")

    failures = 0
    clean_checked = {}
    for row in rows:
        detector = row["detector"]
        if detector not in clean_checked:
            with tempfile.TemporaryDirectory(dir=os.environ.get("FAULT_TMP")) as root:
                copy_tree(source, root)
                code, tail = detect(root, detector, arguments.timeout)
            clean_checked[detector] = (code == 0)
            print("clean  %-40s %s" % (detector[:40], "passes" if code == 0 else "FAILS (%s)" % tail))
        if not clean_checked[detector]:
            print("%-4s %-10s not judged: its detector fails on the clean design" % (row["id"], row["operator"]))
            failures += 1
            continue

        with tempfile.TemporaryDirectory(dir=os.environ.get("FAULT_TMP")) as root:
            copy_tree(source, root)
            problem = plant(root, row)
            if problem:
                print("%-4s %-18s %s: %s" % (row["id"], row["operator"], row["file"], problem))
                failures += 1
                continue
            code, tail = detect(root, detector, arguments.timeout)
        if code is None:
            verdict = "NOT DECIDED (%s)" % tail
            failures += 1
        elif code != 0:
            verdict = "caught"
        else:
            verdict = "MISSED"
            failures += 1
        print("%-4s %-18s %-32s %s" % (row["id"], row["operator"], row["file"], verdict))

    print("faults: %d passed, %d failed" % (len(rows) - failures, failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
