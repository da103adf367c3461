#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# critical_paths.py   summarize nextpnr critical paths from its report
# ---------------------------------------------------------------------------
import json
import sys

if len(sys.argv) < 2:
    sys.exit("usage: critical_paths.py REPORT.json [NETS]")

report = json.load(open(sys.argv[1]))
nets_shown = int(sys.argv[2]) if len(sys.argv) > 2 else 6
if "critical_paths" not in report:
    sys.exit("critical_paths.py: no critical_paths section in %s" % sys.argv[1])

for path in report["critical_paths"]:
    if path["from"] != path["to"]:
        continue
    steps = path["path"]
    total = sum(step["delay"] for step in steps)
    logic = sum(step["delay"] for step in steps if step["type"] == "logic")
    print("%-40s %6.2f ns  logic %5.2f  route %5.2f  %d steps"
          % (path["to"].replace("posedge ", "").replace("$glbnet$", "")[:40], total, logic, total - logic, len(steps)))
    print("    from %s" % steps[0]["from"]["cell"][:100])
    print("    to   %s" % steps[-1]["to"]["cell"][:100])
    nets = [step.get("net", "") for step in steps if step["type"] == "routing"]
    for net in nets[:nets_shown]:
        print("      %s" % net[:100])
