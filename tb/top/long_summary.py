#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# long_summary.py   checks and tabulates the full-length top-level runs
# ---------------------------------------------------------------------------
"""Reads the logs of the full-length scenarios and writes one summary.

usage: long_summary.py SUMMARY COMMIT VARIANT:SCENARIO:LOG:RESULT ...

Every figure the record needs must be present in each log. A missing
statistic, an unparsed STAT line or a failed run makes the summary fail.
"""

import re
import sys

# ===========================================================================
# What each scenario must show
# ===========================================================================
# chain: channels whose lists must reach k_e = 3 under every hypothesis count
# faults: camera faults that must be flagged in a status datagram

EXPECTED = {
    "full_a12": {"channels": [0], "hypotheses": [1024, 4096], "chain": [0], "faults": []},
    "full_b12": {"channels": [0, 1], "hypotheses": [1024, 4096], "chain": [0, 1], "faults": []},
    "full_b_camera_stop": {"channels": [0, 1], "hypotheses": [1024], "chain": [0, 1],
                           "faults": [(1, "clock_stop"), (1, "short_frame")]},
}

MINIMUM_FRAMES   = 12
LATENCY_LIMIT_MS = 50.0
FULL_CHAIN       = 3
OVERFETCH_LIMIT  = 1.25
SPEC_TRAFFIC_A   = 342.2
AVAILABLE        = 350.0

STAT_LINE  = re.compile(r"^STAT (\w+)((?: [\w.\[\]]+=[^ ]+)+)$")
PAIR       = re.compile(r" ([\w.\[\]]+)=([^ ]+)")
CLOSING    = re.compile(r"^(\d+) passed, (\d+) failed$")
WHOLE      = re.compile(r"^  channel (\d): (\d+) whole camera frames, (\d+) kept as good frames$")
FLAGGED    = re.compile(r"^  channel (\d): (\w+) at ([\d.]+) us flagged in status (\d+) .* after ([\d.]+) us$")


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


# ===========================================================================
# One log
# ===========================================================================

def read_run(variant, scenario, log_path, result_path):
    problems = []
    run = {"variant": variant, "scenario": scenario, "stats": {}, "whole": {}, "flagged": [], "closing": None}

    try:
        with open(result_path) as handle:
            run["result"] = handle.read().strip()
    except OSError:
        run["result"] = ""
        problems.append("no result line")
    if not run["result"].startswith("PASS"):
        problems.append("run did not pass: " + (run["result"] or "no result"))

    try:
        with open(log_path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError:
        return run, problems + ["log %s missing" % log_path]

    for line in lines:
        if line.startswith("STAT"):
            match = STAT_LINE.match(line)
            if not match:
                problems.append("unparsed line: " + line)
                continue
            fields = dict(PAIR.findall(match.group(2)))
            run["stats"].setdefault(match.group(1), []).append(fields)
            continue
        match = CLOSING.match(line)
        if match:
            run["closing"] = (int(match.group(1)), int(match.group(2)))
        match = WHOLE.match(line)
        if match:
            run["whole"][int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        match = FLAGGED.match(line)
        if match:
            run["flagged"].append((int(match.group(1)), match.group(2), float(match.group(5)) / 1000.0))
    if run["closing"] is None:
        problems.append("no closing line")
    elif run["closing"][1] != 0 or run["closing"][0] == 0:
        problems.append("%d checks passed, %d failed" % run["closing"])
    return run, problems


def check_run(run):
    problems = []
    expected = EXPECTED.get(run["scenario"])
    if expected is None:
        return ["no expectation for scenario " + run["scenario"]]
    stats = run["stats"]

    def need(kind):
        if kind not in stats:
            problems.append("missing STAT %s" % kind)
            return []
        return stats[kind]

    # frames
    for channel in expected["channels"]:
        whole, kept = run["whole"].get(channel, (0, 0))
        if whole < MINIMUM_FRAMES:
            problems.append("channel %d: %d whole camera frames, fewer than %d" % (channel, whole, MINIMUM_FRAMES))

    # speed
    speed = need("speed")
    run["seconds_per_frame"] = number(speed[0].get("seconds_per_frame", "")) if speed else None
    if speed and run["seconds_per_frame"] is None:
        problems.append("speed without seconds_per_frame")

    # FIFOs
    fifos = need("fifo")
    run["fifos"] = []
    for fifo in fifos:
        depth, peak, overruns = number(fifo.get("depth", "")), number(fifo.get("peak", "")), number(
            fifo.get("overruns", ""))
        if None in (depth, peak, overruns) or "name" not in fifo:
            problems.append("FIFO line without name, depth, peak or overruns")
            continue
        run["fifos"].append((fifo["name"], int(depth), int(peak), int(overruns)))
        if overruns:
            problems.append("FIFO %s lost %d words" % (fifo["name"], overruns))

    # video
    video = need("video")
    if video:
        underflows = number(video[0].get("underflows", ""))
        gaps = number(video[0].get("unshown_after_first", ""))
        run["video"] = video[0]
        frames = number(video[0].get("frames", ""))
        if not frames:
            problems.append("no video frame")
        if underflows is None or gaps is None:
            problems.append("video line without underflows")
        elif underflows or gaps:
            problems.append("video underflowed %d times, %d frames not shown" % (underflows, gaps))

    # SDRAM
    run["sdram"] = {}
    for window in need("sdram"):
        run["sdram"][window.get("window", "?")] = window
    for window in ("steady", "segmenting", "peak_1ms"):
        if window not in run["sdram"]:
            problems.append("missing SDRAM window %s" % window)
    steady = run["sdram"].get("steady")
    if steady and (number(steady.get("total_mbps", "")) in (None, 0.0)
                   or number(steady.get("busy_efficiency", "")) is None):
        problems.append("steady SDRAM window without traffic")
    pins = need("sdram_pins")
    run["pins"] = pins[0] if pins else None

    # overfetch
    run["overfetch"] = {}
    for line in need("overfetch"):
        channel, jobs, worst = number(line.get("channel", "")), number(line.get("jobs", "")), number(
            line.get("worst", ""))
        if None in (channel, jobs, worst):
            problems.append("overfetch line incomplete")
            continue
        run["overfetch"][int(channel)] = (int(jobs), worst, number(line.get("mean", "")))
    for channel in expected["channels"]:
        jobs, worst, _ = run["overfetch"].get(channel, (0, None, None))
        if not jobs:
            problems.append("channel %d: no segmentation measured" % channel)
        elif worst > OVERFETCH_LIMIT:
            problems.append("channel %d: overfetch %.4f above %.2f" % (channel, worst, OVERFETCH_LIMIT))

    # latency, each channel at each hypothesis count, with the full chain
    run["latency"] = {}
    for line in need("latency"):
        key = (int(number(line.get("channel", "-1"))), int(number(line.get("hypotheses", "-1"))))
        run["latency"][key] = (int(number(line.get("lists", "0"))), number(line.get("mean_ms", "")),
                               number(line.get("worst_ms", "")))
    chains = {}
    for line in need("list"):
        key = (int(number(line.get("channel", "-1"))), int(number(line.get("hypotheses", "-1"))))
        chains[key] = max(chains.get(key, 0), int(number(line.get("k_e", "0"))))
    for channel in expected["channels"]:
        for hypotheses in expected["hypotheses"]:
            key = (channel, hypotheses)
            if key not in run["latency"]:
                problems.append("channel %d: no list at %d hypotheses" % key)
                continue
            lists, mean, worst = run["latency"][key]
            if worst is None or worst > LATENCY_LIMIT_MS:
                problems.append("channel %d at %d hypotheses: worst latency %s ms" % (channel, hypotheses, worst))
            if channel in expected["chain"] and chains.get(key, 0) < FULL_CHAIN:
                problems.append("channel %d at %d hypotheses: chain reached k_e %d, not %d"
                                % (channel, hypotheses, chains.get(key, 0), FULL_CHAIN))

    # camera faults
    for channel, kind in expected["faults"]:
        if not any(f[0] == channel and f[1] == kind for f in run["flagged"]):
            problems.append("channel %d: %s not flagged" % (channel, kind))

    return problems


# ===========================================================================
# Summary
# ===========================================================================

def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    summary_path, commit = sys.argv[1], sys.argv[2]
    runs, failures = [], 0
    out = []
    for spec in sys.argv[3:]:
        parts = spec.split(":")
        if len(parts) != 4:
            print("bad run specification " + spec)
            return 2
        run, problems = read_run(*parts)
        problems += check_run(run)
        run["problems"] = problems
        runs.append(run)
        failures += 1 if problems else 0

    out.append("Full-length top-level runs of commit %s" % commit)
    out.append("Command: make -f tb/tb.mk tb-top-long")
    out.append("")
    for run in runs:
        verdict = "FAIL" if run["problems"] else "PASS"
        closing = run["closing"] or ("-", "-")
        out.append("%s %s variant %s: %s passed, %s failed, %s s a frame"
                   % (verdict, run["scenario"], run["variant"], closing[0], closing[1],
                      "%.1f" % run["seconds_per_frame"] if run.get("seconds_per_frame") else "-"))
        for problem in run["problems"]:
            out.append("    miss: " + problem)

        for (channel, hypotheses), (lists, mean, worst) in sorted(run.get("latency", {}).items()):
            out.append("    latency channel %d, %5d hypotheses: %2d lists, mean %6.3f ms, worst %6.3f ms (limit 50)"
                       % (channel, hypotheses, lists, mean or 0, worst or 0))

        steady = run.get("sdram", {}).get("steady")
        if steady:
            out.append("    SDRAM steady %s to %s ms: %s MB/s (camera %s, video %s, segmenters %s), "
                       "busy efficiency %s, utilisation %s"
                       % (steady.get("from_ms"), steady.get("to_ms"), steady.get("total_mbps"),
                          steady.get("camera_mbps"), steady.get("video_mbps"), steady.get("segment_mbps"),
                          steady.get("busy_efficiency"), steady.get("utilisation")))
            if run["variant"] == "A":
                total = number(steady.get("total_mbps", "0")) or 0
                out.append("    SDRAM against the budget: %.1f of %.1f MB/s derived, %.1f MB/s available"
                           % (total, SPEC_TRAFFIC_A, AVAILABLE))
        for window in ("segmenting", "saturated", "peak_1ms"):
            line = run.get("sdram", {}).get(window)
            if line:
                out.append("    SDRAM %s: %s MB/s, busy efficiency %s, bins %s"
                           % (window, line.get("total_mbps"), line.get("busy_efficiency", "-"),
                              line.get("bins", "-")))
        if run.get("pins"):
            pins = run["pins"]
            out.append("    SDRAM pins: %s MB/s, %s bursts, %s activates a burst, %s refreshes"
                       % (pins.get("data_mbps"), pins.get("bursts"), pins.get("activates_per_burst"),
                          pins.get("refreshes")))
        for channel, (jobs, worst, mean) in sorted(run.get("overfetch", {}).items()):
            out.append("    overfetch channel %d: %d segmentations, mean %.4f, worst %.4f (bound 1.25)"
                       % (channel, jobs, mean or 0, worst))
        for channel, kind, delay in run["flagged"]:
            out.append("    channel %d %s flagged after %.3f ms" % (channel, kind, delay))
        if run.get("video"):
            out.append("    video: %s frames, %s shown, %s underflows"
                       % (run["video"].get("frames"), run["video"].get("shown"), run["video"].get("underflows")))
        for name, depth, peak, overruns in run.get("fifos", []):
            out.append("    FIFO %-62s peak %5d of %5d, %d lost" % (name, peak, depth, overruns))
        out.append("")

    out.append("%d runs, %d with misses" % (len(runs), failures))
    text = "\n".join(out) + "\n"
    with open(summary_path, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
