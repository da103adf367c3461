# ---------------------------------------------------------------------------
# pnr_watch.py   place-and-route run with a divergence stop
# ---------------------------------------------------------------------------

import argparse
import os
import re
import signal
import subprocess
import sys
import tempfile
import threading
import time

# ---------------------------------------------------------------------------
# Stop rules
# ---------------------------------------------------------------------------
# Of the 42 runs of the sixth pass whose router trend was logged, no run that
# routed ever rose again to 1,000 overused wires once its overuse had fallen
# below that, and 16 of the 20 that failed rose to twice their lowest within
# 32 iterations of it. A run is therefore stopped when its overuse is at least 1,000
# wires and twice its lowest, ten or more iterations after the lowest. The
# slowest legalisation step of a routed run took 76 s and the slowest router
# iteration 4 minutes on a loaded machine. The final strict legalisation of
# variant B is silent far longer, up to 28 minutes in the closure runs and
# over 30 minutes on seed 1 of f2fbe57, so 90 minutes without a line of
# output is a stalled placer.
#
# With timing-driven rip-up, router2 of nextpnr 0.11 goes on while any arc
# fails its slack, with no limit on the iterations. A run that reaches zero
# overuse with failing arcs then repeats the same iteration without end, as
# B seed 2 of 015015b did from iteration 66 to 515 with 10 arcs failing.
# Such a run is stopped after STALL_ITERATIONS iterations at zero overuse,
# and with --retry-without the same command is run again without the named
# option, which routes it without timing-driven rip-up. A run with the
# option whose overuse diverges is run again the same way, with the
# settings of --retry-set-diverged added, because the rip-up of failing arcs
# before the overuse is gone held A seed 2 of e0f3e27 between 30 and 100
# overused wires from iteration 52 to 123, after which it diverged. The
# first run's trend and log are kept beside the second's.

DIVERGE_FLOOR      = 1000
DIVERGE_RATIO      = 2.0
DIVERGE_ITERATIONS = 10
STALL_ITERATIONS   = 20
SILENCE_SECONDS    = 5400
EXIT_STOPPED       = 3

ROUTER_LINE = re.compile(r"iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+)(?: tmgfail=(\d+))?")
STEP_LINES  = [
    ("pack",     re.compile(r"Packing IOs")),
    ("place",    re.compile(r"Running (main analytical placer|Static placer|simulated annealing)")),
    ("refine",   re.compile(r"Running (simulated annealing|detailed) placer|Running placer refinement")),
    ("route",    re.compile(r"Running router2")),
    ("timing",   re.compile(r"Critical path report")),
]


class Trend:
    def __init__(self):
        self.start = time.monotonic()
        self.iterations = []
        self.lowest = None
        self.lowest_iteration = None
        self.steps = []
        self.stop = None
        self.stalled = False
        self.diverged = False
        self.zero_overuse = 0

    def elapsed(self):
        return time.monotonic() - self.start

    def step_line(self, line):
        for name, pattern in STEP_LINES:
            if pattern.search(line) and (not self.steps or self.steps[-1][0] != name):
                self.steps.append((name, self.elapsed()))

    def router_line(self, line):
        match = ROUTER_LINE.search(line)
        if not match:
            return None
        iteration, overuse = int(match.group(1)), int(match.group(4))
        failing = int(match.group(5) or 0)
        self.iterations.append((iteration, overuse, self.elapsed()))
        self.zero_overuse = self.zero_overuse + 1 if overuse == 0 else 0
        if self.zero_overuse >= STALL_ITERATIONS:
            self.stalled = True
            return ("timing-driven rip-up stalled at router iteration %d, zero overuse for %d iterations "
                    "with %d arcs failing" % (iteration, self.zero_overuse, failing))
        if self.lowest is None or overuse < self.lowest:
            self.lowest = overuse
            self.lowest_iteration = iteration
            return None
        if (overuse >= DIVERGE_FLOOR and overuse >= DIVERGE_RATIO * self.lowest
                and iteration - self.lowest_iteration >= DIVERGE_ITERATIONS):
            self.diverged = True
            return ("diverged at router iteration %d with overuse %d, lowest %d at iteration %d"
                    % (iteration, overuse, self.lowest, self.lowest_iteration))
        return None

    def outcome(self, status):
        if self.stop:
            return "stopped, " + self.stop
        if status == 0:
            return "completed"
        return "exit %d" % self.code

    def write(self, path, outcome):
        with open(path, "w") as out:
            out.write("outcome      %s\n" % outcome)
            out.write("elapsed      %.0f s\n" % self.elapsed())
            if self.lowest is not None:
                out.write("lowest       %d at iteration %d\n" % (self.lowest, self.lowest_iteration))
            for name, at in self.steps:
                out.write("step         %-8s %7.0f s\n" % (name, at))
            for iteration, overuse, at in self.iterations:
                out.write("iteration    %4d %8d %7.0f s\n" % (iteration, overuse, at))


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def first_path(path):
    stem, extension = os.path.splitext(path)
    return stem + "_first" + extension


def log_path(command):
    for index, word in enumerate(command):
        if word == "--log" and index + 1 < len(command):
            return command[index + 1]
        if word.startswith("--log="):
            return word[len("--log="):]
    return None


def run(command, trend_path, silence, retry_without=None, retry_settings=(), diverged_settings=()):
    # files of an earlier retried run would pair with this one
    log = log_path(command)
    for path in (trend_path, log):
        if path and os.path.isfile(first_path(path)):
            os.remove(first_path(path))

    status, trend = run_once(command, silence)
    outcome = trend.outcome(status)
    if (trend.stalled or trend.diverged) and retry_without and retry_without in command:
        trend.write(first_path(trend_path), outcome)
        if log and os.path.isfile(log):
            os.replace(log, first_path(log))
        chosen = {}
        for setting in list(retry_settings) + (list(diverged_settings) if trend.diverged else []):
            chosen[setting.split("=", 1)[0]] = setting
        settings = list(chosen.values())
        change = " ".join(["without %s" % retry_without] + settings)
        sys.stdout.write("pnr_watch: %s, running again %s\n" % (outcome, change))
        first = outcome
        environment = dict(os.environ)
        for setting in settings:
            name, value = setting.split("=", 1)
            environment[name] = value
        status, trend = run_once([word for word in command if word != retry_without], silence, environment)
        outcome = "%s; again %s: %s" % (first, change, trend.outcome(status))
    trend.write(trend_path, outcome)
    sys.stdout.write("pnr_watch: %s (%s)\n" % (outcome, trend_path))
    return status


def run_once(command, silence, environment=None):
    trend = Trend()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               start_new_session=True, env=environment)
    last_line = [time.monotonic(), ""]
    lock = threading.Lock()

    def stop(reason):
        with lock:
            if trend.stop is None:
                trend.stop = reason
        try:
            os.killpg(process.pid, signal.SIGTERM)
        except ProcessLookupError:
            pass

    def watch_silence():
        while process.poll() is None:
            time.sleep(min(10, silence / 4))
            quiet = time.monotonic() - last_line[0]
            if quiet > silence:
                stop("no output for %.0f s after: %s" % (quiet, last_line[1].strip()[:160]))

    # A stop of the watch itself, as when make is interrupted, must take
    # nextpnr with it, which runs in a session of its own.
    def forward(signum, frame):
        try:
            os.killpg(process.pid, signal.SIGTERM)
        except ProcessLookupError:
            pass
        sys.exit(128 + signum)

    for signum in (signal.SIGTERM, signal.SIGINT, signal.SIGHUP):
        signal.signal(signum, forward)

    watcher = threading.Thread(target=watch_silence, daemon=True)
    watcher.start()

    for raw in process.stdout:
        line = raw.decode(errors="replace")
        sys.stdout.write(line)
        sys.stdout.flush()
        last_line[0] = time.monotonic()
        last_line[1] = line
        trend.step_line(line)
        reason = trend.router_line(line)
        if reason:
            stop(reason)
    code = process.wait()

    if trend.stop:
        status = EXIT_STOPPED
    elif code == 0:
        status = 0
    else:
        status = code if code > 0 else 1
    trend.code = code
    return status, trend


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# A converging trend with an early bump must run to its end, a diverging one
# must be stopped, and a silent command must be stopped by the silence rule.
# A stalled router must be stopped, and with --retry-without run again with
# the settings of --retry-set, which the stand-in needs to converge. A
# diverged run with the option is run again with --retry-set-diverged added,
# which its stand-in needs. A retried run must leave the first run's trend
# and log, and a later run that is not retried must remove them.

def fake_router(trend, failing=None):
    lines = ["Info: Running router2..."]
    for iteration, overuse in enumerate(trend, 1):
        tmgfail = "" if failing is None else " tmgfail=%d" % failing
        lines.append("Info:     iter=%d wires=1000000 overused=%d overuse=%d%s archfail=NA"
                     % (iteration, overuse, overuse, tmgfail))
    return "printf '%s\\n'" % "\\n".join(lines)


# The stand-in stalls or diverges when given the option, and converges
# without it only when the retry's setting is in its environment. Each run
# writes its own line to the log named last on its command line.
def fake_stall(converging, diverging, first=None, log=None, needs="off"):
    first = first or [80000, 9000, 900, 40] + [0] * 40
    write = (lambda text: "echo %s > %s; " % (text, log)) if log else (lambda text: "")
    return ["sh", "-c", 'if [ "$1" = --tmg-ripup ]; then %s%s; sleep 30; '
            'elif [ "$MTD_CENTRING" = %s ]; then %s%s; else %s; sleep 30; fi'
            % (write("first"), fake_router(first, failing=10), needs, write("second"), fake_router(converging),
               fake_router(diverging)),
            "sh", "--tmg-ripup"] + (["--log", log] if log else [])


RETRY = ("--tmg-ripup", ["MTD_CENTRING=off"], ["MTD_CENTRING=inputs"])


def self_test():
    converging = [80000, 40000, 20000, 9000, 9500, 4000, 1200, 900] + [700 - 10 * i for i in range(30)] + [0]
    diverging = [80000, 40000, 5000, 1500, 800, 600] + [700 + 150 * i for i in range(30)]
    cases = [
        ("converging", ["sh", "-c", fake_router(converging)], 60, None, 0),
        ("diverging",  ["sh", "-c", fake_router(diverging) + "; sleep 30"], 60, None, EXIT_STOPPED),
        ("silent",     ["sh", "-c", "echo Info: Running main analytical placer; sleep 30"], 2, None, EXIT_STOPPED),
        ("failing",    ["sh", "-c", "echo ERROR: Failed to route; exit 1"], 60, None, 1),
        ("stalled",    fake_stall(converging, diverging), 60, None, EXIT_STOPPED),
        ("retried",    fake_stall(converging, diverging), 60, RETRY, 0),
        ("retry unset", fake_stall(converging, diverging), 60, ("--tmg-ripup", [], []), EXIT_STOPPED),
        ("diverged",   fake_stall(converging, diverging, diverging, needs="inputs"), 60, RETRY, 0),
        ("diverged, setting unset", fake_stall(converging, diverging, diverging, needs="inputs"), 60,
         ("--tmg-ripup", ["MTD_CENTRING=off"], []), EXIT_STOPPED),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, command, silence, retry, expected in cases:
            trend_path = os.path.join(folder, name.replace(" ", "_") + ".txt")
            saved = sys.stdout
            sys.stdout = open(os.devnull, "w")
            try:
                if retry:
                    status = run(command, trend_path, silence, *retry)
                else:
                    status = run(command, trend_path, silence)
            finally:
                sys.stdout.close()
                sys.stdout = saved
            outcome = open(trend_path).readline().strip()
            verdict = "pass" if status == expected else "FAIL"
            if retry and len(retry) > 1 and not os.path.exists(first_path(trend_path)):
                verdict = "FAIL"
                outcome += ", no trend of the first run"
            failures += verdict == "FAIL"
            print("%-4s %-11s exit %d, expected %d, %s" % (verdict, name, status, expected, outcome))
    failures += self_test_logs(converging, diverging)
    failures += self_test_forward()
    print("pnr_watch self-test: %s" % ("passed" if failures == 0 else "%d failed" % failures))
    return 1 if failures else 0


def self_test_logs(converging, diverging):
    with tempfile.TemporaryDirectory() as folder:
        trend_path = os.path.join(folder, "trend.txt")
        log = os.path.join(folder, "pnr.log")
        saved = sys.stdout
        sys.stdout = open(os.devnull, "w")
        try:
            run(fake_stall(converging, diverging, diverging, log, "inputs"), trend_path, 60, *RETRY)
            kept = [open(first_path(log)).read().strip() if os.path.exists(first_path(log)) else None,
                    open(log).read().strip() if os.path.exists(log) else None,
                    "again" not in open(first_path(trend_path)).readline()]
            run(["sh", "-c", fake_router(converging), "sh", "--log", log], trend_path, 60, *RETRY)
            removed = not os.path.exists(first_path(log)) and not os.path.exists(first_path(trend_path))
        finally:
            sys.stdout.close()
            sys.stdout = saved
    good = kept == ["first", "second", True] and removed
    print("%-4s %-11s first log %s, second log %s, first trend alone %s, removed by the next run %s"
          % ("pass" if good else "FAIL", "logs", kept[0], kept[1], kept[2], removed))
    return 0 if good else 1


def self_test_forward():
    with tempfile.TemporaryDirectory() as folder:
        marker = os.path.join(folder, "child.pid")
        watch = subprocess.Popen([sys.executable, os.path.abspath(__file__), "--trend",
                                  os.path.join(folder, "trend.txt"), "--retry-without=--tmg-ripup",
                                  "--retry-set=MTD_CENTRING=off", "--retry-set-diverged=MTD_CENTRING=inputs", "--", "sh", "-c",
                                  "echo $$ > %s; exec sleep 60" % marker],
                                 stdout=subprocess.DEVNULL)
        deadline = time.monotonic() + 10
        while not os.path.exists(marker) and time.monotonic() < deadline:
            time.sleep(0.1)
        time.sleep(0.2)
        child = int(open(marker).read())
        watch.send_signal(signal.SIGTERM)
        watch.wait(timeout=10)
        time.sleep(0.2)

        # A killed child whose parent has gone stays a zombie until it is
        # reaped, so only a running state counts as alive.
        try:
            alive = open("/proc/%d/stat" % child).read().rsplit(")", 1)[1].split()[0] != "Z"
        except FileNotFoundError:
            alive = False
        if alive:
            os.kill(child, signal.SIGKILL)
    verdict = "FAIL" if alive else "pass"
    print("%-4s %-11s nextpnr stand-in %s after the watch was stopped" % (verdict, "forwarded", "alive" if alive else "ended"))
    return 1 if alive else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trend")
    parser.add_argument("--silence", type=float, default=SILENCE_SECONDS)
    parser.add_argument("--retry-without", help="option to leave out in a second run after a stalled or diverged router")
    parser.add_argument("--retry-set", action="append", default=[], metavar="NAME=VALUE",
                        help="environment setting of that second run")
    parser.add_argument("--retry-set-diverged", action="append", default=[], metavar="NAME=VALUE",
                        help="setting added to the second run after a diverged router")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command or not args.trend:
        parser.error("--trend and a command after -- are required")
    for setting in args.retry_set + args.retry_set_diverged:
        if "=" not in setting:
            parser.error("--retry-set takes NAME=VALUE, not '%s'" % setting)
    return run(command, args.trend, args.silence, args.retry_without, args.retry_set, args.retry_set_diverged)


if __name__ == "__main__":
    sys.exit(main())
