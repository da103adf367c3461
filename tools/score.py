#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# score.py   detection and motion scorer for synthetic sequences
# ---------------------------------------------------------------------------
import argparse
import math
import os
import random
import sys
import tempfile

IOU_MIN        = 0.25
MOTION_MAX_PX  = 0.5
NEAR_PX        = 20
BAR_DETECTION  = 0.9
BAR_FALSE      = 0.1
BAR_MOTION     = 0.95

TRACE_FIELDS = {
    "frame": 3,
    "pair":  6,
    "fit":   13,
    "map":   15,
    "list":  6,
    "box":   6,
}


class ScoreError(Exception):
    pass


# ---------------------------------------------------------------------------
# Parsing
# ---------------------------------------------------------------------------
def parse_int(text, where):
    try:
        return int(text, 10)
    except ValueError:
        raise ScoreError(f"{where}: not an integer: '{text}'") from None


def parse_float(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ScoreError(f"{where}: not a number: '{text}'") from None
    if not math.isfinite(value):
        raise ScoreError(f"{where}: not finite: '{text}'")
    return value


def parse_box(fields, where):
    box = tuple(parse_int(v, where) for v in fields)
    if box[2] < box[0] or box[3] < box[1]:
        raise ScoreError(f"{where}: box with x1 < x0 or y1 < y0")
    return box


class Truth:
    def __init__(self, path):
        self.path    = path
        self.name    = None
        self.motion  = {}
        self.movers  = {}
        self.partial = {}
        self.bad     = set()
        self.objects = {}
        self.read(path)

    def read(self, path):
        try:
            with open(path, encoding="ascii") as handle:
                lines = handle.readlines()
        except (OSError, UnicodeDecodeError) as error:
            raise ScoreError(f"{path}: {error}") from None

        for number, text in enumerate(lines, 1):
            where  = f"{path}:{number}"
            fields = text.split("#", 1)[0].split()
            if not fields:
                continue
            key = fields[0]

            if key == "sequence":
                if self.name is not None or len(fields) != 7:
                    raise ScoreError(f"{where}: bad or repeated sequence line")
                self.name    = fields[1]
                self.variant = fields[2]
                self.channel = parse_int(fields[3], where)
                self.frames  = parse_int(fields[4], where)
                self.width   = parse_int(fields[5], where)
                self.height  = parse_int(fields[6], where)
                if self.variant not in ("A", "B", "W") or self.frames < 1:
                    raise ScoreError(f"{where}: bad variant or frame count")
                continue
            if self.name is None:
                raise ScoreError(f"{where}: '{key}' before the sequence line")

            if key == "truth":
                if len(fields) != 8:
                    raise ScoreError(f"{where}: truth takes 7 values")
                index = self.frame_index(fields[1], where)
                if index in self.motion:
                    raise ScoreError(f"{where}: repeated truth for frame {index}")
                self.motion[index] = [parse_float(v, where) for v in fields[2:]]
            elif key in ("mover", "partial"):
                if len(fields) != 7:
                    raise ScoreError(f"{where}: {key} takes 6 values")
                index = self.frame_index(fields[1], where)
                ident = parse_int(fields[2], where)
                table = self.movers if key == "mover" else self.partial
                table.setdefault(index, []).append((ident, parse_box(fields[3:], where)))
            elif key == "object":
                if len(fields) != 7 or fields[3] not in ("uniform", "textured"):
                    raise ScoreError(f"{where}: object takes an id, size, kind, contrast and velocity")
                ident = parse_int(fields[1], where)
                size = parse_float(fields[2], where)
                speed = math.hypot(parse_float(fields[5], where), parse_float(fields[6], where))
                self.objects[ident] = (round(speed, 1), size, fields[3])
            elif key == "bad":
                if len(fields) != 2:
                    raise ScoreError(f"{where}: bad takes 1 value")
                self.bad.add(self.frame_index(fields[1], where))
            else:
                raise ScoreError(f"{where}: unknown record '{key}'")

        if self.name is None:
            raise ScoreError(f"{path}: empty truth file")
        for index in range(1, self.frames):
            if index not in self.motion:
                raise ScoreError(f"{path}: no truth for frame {index}")

    def frame_index(self, text, where):
        index = parse_int(text, where)
        if index < 0 or index >= self.frames:
            raise ScoreError(f"{where}: frame {index} outside the sequence")
        return index


class Trace:
    def __init__(self, path, channel):
        self.path   = path
        self.frames = {}
        self.fits   = {}
        self.lists  = {}
        self.boxes  = {}
        self.read(path, channel)

    def read(self, path, channel):
        try:
            with open(path, encoding="ascii") as handle:
                lines = handle.readlines()
        except (OSError, UnicodeDecodeError) as error:
            raise ScoreError(f"{path}: {error}") from None

        records = 0
        for number, text in enumerate(lines, 1):
            where  = f"{path}:{number}"
            fields = text.split()
            if not fields:
                continue
            key = fields[0]
            if key not in TRACE_FIELDS:
                raise ScoreError(f"{where}: unknown record '{key}'")
            if len(fields) != TRACE_FIELDS[key] + 1:
                raise ScoreError(f"{where}: {key} takes {TRACE_FIELDS[key]} values, not {len(fields) - 1}")
            values = [parse_int(v, where) for v in fields[1:]]
            records += 1
            if values[0] != channel:
                continue
            tag = values[1]

            if key == "frame":
                if values[2] not in (0, 1):
                    raise ScoreError(f"{where}: good flag must be 0 or 1")
                self.frames[tag] = values[2]
            elif key == "fit":
                if tag in self.fits:
                    raise ScoreError(f"{where}: repeated fit for tag {tag}")
                self.fits[tag] = values[2:]
            elif key == "list":
                if tag in self.lists:
                    raise ScoreError(f"{where}: repeated list for tag {tag}")
                self.lists[tag] = values[2:]
            elif key == "box":
                self.boxes.setdefault(tag, []).append(parse_box(fields[3:], where))

        if records == 0:
            raise ScoreError(f"{path}: empty trace")
        for tag, boxes in self.boxes.items():
            if tag not in self.lists or self.lists[tag][2] != len(boxes):
                raise ScoreError(f"{path}: tag {tag} has {len(boxes)} box records against its list count")


# ---------------------------------------------------------------------------
# Matching and motion error
# ---------------------------------------------------------------------------
def box_area(box):
    return (box[2] - box[0] + 1) * (box[3] - box[1] + 1)


def iou(a, b):
    width  = min(a[2], b[2]) - max(a[0], b[0]) + 1
    height = min(a[3], b[3]) - max(a[1], b[1]) + 1
    if width <= 0 or height <= 0:
        return 0.0
    inter = width * height
    return inter / (box_area(a) + box_area(b) - inter)


def matches(detection, target):
    centre_x = (detection[0] + detection[2]) / 2.0
    centre_y = (detection[1] + detection[3]) / 2.0
    inside = target[0] <= centre_x <= target[2] and target[1] <= centre_y <= target[3]
    return inside or iou(detection, target) >= IOU_MIN


def box_gap(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3], 0)


def motion_error(truth, fit, width, height):
    m_fit = [v / 65536.0 for v in fit[0:4]]
    t_fit = [v / 256.0 for v in fit[4:6]]
    dm = [m_fit[k] - truth[k] for k in range(4)]
    dt = [t_fit[k] - truth[4 + k] for k in range(2)]
    worst = 0.0
    for x in (0, width - 1):
        for y in (0, height - 1):
            cx = x - width // 2
            cy = y - height // 2
            ex = dm[0] * cx + dm[1] * cy + dt[0]
            ey = dm[2] * cx + dm[3] * cy + dt[1]
            worst = max(worst, math.hypot(ex, ey))
    return worst


def excluded_frames(truth, warmup):
    excluded = set(range(min(warmup, truth.frames)))
    for bad in truth.bad:
        excluded.update(range(bad, min(bad + warmup + 1, truth.frames)))
    return excluded


# ---------------------------------------------------------------------------
# Scoring
# ---------------------------------------------------------------------------
class Result:
    def __init__(self, name, variant):
        self.name      = name
        self.variant   = variant
        self.frames    = 0
        self.scored    = 0
        self.tp        = 0
        self.fn        = 0
        self.fp        = 0
        self.motion_ok = 0
        self.invalid   = 0
        self.worst     = 0.0
        self.hits      = {}
        self.classes   = {}
        self.notes     = []

    def add(self, other):
        self.frames    += other.frames
        self.scored    += other.scored
        self.tp        += other.tp
        self.fn        += other.fn
        self.fp        += other.fp
        self.motion_ok += other.motion_ok
        self.invalid   += other.invalid
        self.worst      = max(self.worst, other.worst)
        for key, counts in other.classes.items():
            group = self.classes.setdefault(key, [0, 0, 0])
            for k in range(3):
                group[k] += counts[k]

    def detection(self):
        total = self.tp + self.fn
        return self.tp / total if total else None

    def false_alarm(self):
        total = self.tp + self.fp
        return self.fp / total if total else None

    def motion(self):
        return self.motion_ok / self.scored if self.scored else None


def score_sequence(truth, trace, warmup):
    result   = Result(truth.name, truth.variant)
    excluded = excluded_frames(truth, warmup)
    result.frames = truth.frames

    for tag in range(truth.frames):
        if tag not in trace.frames:
            raise ScoreError(f"{trace.path}: no frame record for tag {tag} of {truth.name}")
        if trace.frames[tag] != (tag not in truth.bad):
            raise ScoreError(f"{trace.path}: good flag of tag {tag} differs from the truth of {truth.name}")
    extra = sorted(t for t in set(trace.frames) | set(trace.lists) | set(trace.fits) if t >= truth.frames)
    if extra:
        raise ScoreError(f"{trace.path}: tag {extra[0]} beyond the {truth.frames} frames of {truth.name}")

    for tag in range(truth.frames):
        if tag in excluded:
            continue
        if tag not in trace.fits or tag not in trace.lists:
            raise ScoreError(f"{trace.path}: scored frame {tag} of {truth.name} has no fit or list record")
        result.scored += 1

        fit = trace.fits[tag]
        if fit[0]:
            error = motion_error(truth.motion[tag], fit[5:11], truth.width, truth.height)
            result.worst = max(result.worst, error)
            if error <= MOTION_MAX_PX:
                result.motion_ok += 1
            else:
                result.notes.append(f"frame {tag}: motion error {error:.3f} px")
        else:
            result.invalid += 1
            result.notes.append(f"frame {tag}: fit invalid, N {fit[1]}, inliers {fit[2]}")

        flags, distance = trace.lists[tag][0], trace.lists[tag][1]
        detections = trace.boxes.get(tag, [])
        movers     = truth.movers.get(tag, [])
        partial    = truth.partial.get(tag, [])

        for ident, box in movers:
            hit = any(matches(d, box) for d in detections)
            counts = result.hits.setdefault(ident, [0, 0])
            group = result.classes.setdefault(truth.objects.get(ident, ("?", 0, "?")), [0, 0, 0])
            if hit:
                result.tp += 1
                counts[0] += 1
                group[0] += 1
            else:
                result.fn += 1
                counts[1] += 1
                group[1] += 1
                result.notes.append(f"frame {tag}: mover {ident} {box} missed, flags {flags}, k_e {distance}, "
                                    f"{len(detections)} boxes")
        for d in detections:
            if any(matches(d, box) for _, box in movers):
                continue
            if any(matches(d, box) for _, box in partial):
                continue
            result.fp += 1
            result.notes.append(f"frame {tag}: false alarm {d}")
            near = [(box_gap(d, box), ident) for ident, box in movers + partial]
            gap, ident = min(near) if near else (None, None)
            key = truth.objects.get(ident, ("?", 0, "?")) if gap is not None and gap <= NEAR_PX else ("ground", 0, "-")
            result.classes.setdefault(key, [0, 0, 0])[2] += 1

    if result.scored == 0:
        raise ScoreError(f"{truth.name}: no frame left to score")
    return result


def rate(value):
    return "  n/a" if value is None else f"{value:5.3f}"


def print_row(result, label):
    print(f"{label:<28} {result.frames:6d} {result.scored:6d} {result.tp:5d} {result.fn:5d} {result.fp:5d}"
          f"  {rate(result.detection())}  {rate(result.false_alarm())}  {rate(result.motion())}"
          f" {result.invalid:7d} {result.worst:8.3f}")


def bars_met(total):
    detection = total.detection()
    false     = total.false_alarm()
    motion    = total.motion()
    checks = [
        ("detection rate",   detection, detection is not None and detection >= BAR_DETECTION, f">= {BAR_DETECTION}"),
        ("false-alarm rate", false,     false is not None and false <= BAR_FALSE,             f"<= {BAR_FALSE}"),
        ("motion share",     motion,    motion is not None and motion >= BAR_MOTION,          f">= {BAR_MOTION}"),
    ]
    return checks


def report(results, warmup, detail):
    print(f"warm-up and restart exclusion: {warmup} frames")
    print(f"{'sequence':<28} {'frames':>6} {'scored':>6} {'TP':>5} {'FN':>5} {'FP':>5}"
          f"  {'det':>5}  {'false':>5}  {'motion':>5} {'invalid':>7} {'worst_px':>8}")
    totals = {}
    for result in results:
        print_row(result, result.name)
        totals.setdefault(result.variant, Result("total", result.variant)).add(result)

    all_met = True
    for variant in sorted(totals):
        print_row(totals[variant], f"total {variant}")
    for variant in sorted(totals):
        for name, value, met, bar in bars_met(totals[variant]):
            all_met &= met
            print(f"bar {variant} {name:<17} {rate(value)} {bar:<8} {'met' if met else 'MISSED'}")

    if detail:
        for variant in sorted(totals):
            print(f"\nvariant {variant} by mover speed, size and kind, "
                  f"with false alarms within {NEAR_PX} px given to the nearest mover")
            print(f"{'speed':>6} {'size':>5} {'kind':<9} {'TP':>5} {'FN':>5} {'FP':>5} {'det':>6}")
            for key in sorted(totals[variant].classes, key=lambda k: (str(k[0]) if isinstance(k[0], str)
                                                                      else f"{k[0]:08.1f}", k[1], k[2])):
                tp, fn, fp = totals[variant].classes[key]
                print(f"{key[0]:>6} {key[1]:5g} {key[2]:<9} {tp:5d} {fn:5d} {fp:5d}  {rate(tp / (tp + fn) if tp + fn else None)}")
        for result in results:
            print(f"\n{result.name}: movers (id hit/missed): "
                  + ", ".join(f"{i} {h}/{m}" for i, (h, m) in sorted(result.hits.items())))
            for note in result.notes:
                print(f"  {note}")
    return all_met


def infer_warmup(traces):
    distance = 0
    for trace in traces:
        for values in trace.lists.values():
            distance = max(distance, values[1])
    return 2 * distance + 1


# ---------------------------------------------------------------------------
# Truth check against the frames
# ---------------------------------------------------------------------------
def read_pgm(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise ScoreError(f"{path}: {error}") from None
    # Exactly one whitespace byte ends the header, and pixel bytes may
    # themselves look like whitespace, so the header is tokenized by hand.
    fields = []
    position = 0
    while len(fields) < 4:
        while position < len(data) and data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            while position < len(data) and data[position:position + 1] != b"\n":
                position += 1
            continue
        start = position
        while position < len(data) and not data[position:position + 1].isspace():
            position += 1
        if start == position:
            raise ScoreError(f"{path}: truncated PGM header")
        fields.append(data[start:position])
    if fields[0] != b"P5" or fields[3] != b"255" or not fields[1].isdigit() or not fields[2].isdigit():
        raise ScoreError(f"{path}: not an 8-bit binary PGM")
    width, height = int(fields[1]), int(fields[2])
    pixels = data[position + 1:]
    if len(pixels) != width * height:
        raise ScoreError(f"{path}: {len(pixels)} bytes for {width} x {height}")
    return width, height, pixels


def frame_paths(directory, channel):
    paths = []
    with open(os.path.join(directory, "frames.lst"), encoding="ascii") as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if len(fields) != 4 or fields[0] != "frame":
                raise ScoreError(f"frames.lst:{number}: not a frame line")
            if int(fields[1]) == channel:
                paths.append(fields[2])
    return paths


def bilinear(pixels, width, height, u, v):
    u0, v0 = math.floor(u), math.floor(v)
    if u0 < 0 or v0 < 0 or u0 + 1 >= width or v0 + 1 >= height:
        return None
    fu, fv = u - u0, v - v0
    a = pixels[v0 * width + u0]
    b = pixels[v0 * width + u0 + 1]
    c = pixels[(v0 + 1) * width + u0]
    d = pixels[(v0 + 1) * width + u0 + 1]
    return (a * (1 - fu) + b * fu) * (1 - fv) + (c * (1 - fu) + d * fu) * fv


# The truth must fit far better than the same map moved by two pixels. Points
# are taken where the frame has a gradient, because flat ground fits any map.
CHECK_OFFSETS   = ((0, 0), (2, 0), (-2, 0), (0, 2), (0, -2))
CHECK_GRADIENT  = 40
CHECK_RATIO_MAX = 0.5


def check_truth(directory, samples=1500):
    truth = Truth(os.path.join(directory, "truth.txt"))
    paths = frame_paths(directory, truth.channel)
    if len(paths) != truth.frames:
        raise ScoreError(f"{directory}: {len(paths)} frames listed against {truth.frames}")
    generator = random.Random(1)
    width, height = truth.width, truth.height
    worst = 0.0
    checked = 0
    previous = None

    for index, path in enumerate(paths):
        size_x, size_y, current = read_pgm(path)
        if (size_x, size_y) != (width, height):
            raise ScoreError(f"{path}: {size_x} x {size_y} against {width} x {height}")
        if previous is not None and index not in truth.bad and index - 1 not in truth.bad:
            m11, m12, m21, m22, t1, t2 = truth.motion[index]
            busy = [b for _, b in truth.movers.get(index, []) + truth.partial.get(index, [])
                    + truth.movers.get(index - 1, []) + truth.partial.get(index - 1, [])]
            residuals = [[] for _ in CHECK_OFFSETS]
            attempts = 0
            while len(residuals[0]) < samples:
                attempts += 1
                if attempts > 200 * samples:
                    raise ScoreError(f"{directory}: frame {index} leaves too few points to check")
                x = generator.randrange(1, width - 1)
                y = generator.randrange(1, height - 1)
                if any(b[0] - 4 <= x <= b[2] + 4 and b[1] - 4 <= y <= b[3] + 4 for b in busy):
                    continue
                gradient = (abs(current[y * width + x + 1] - current[y * width + x - 1])
                            + abs(current[(y + 1) * width + x] - current[(y - 1) * width + x]))
                if gradient < CHECK_GRADIENT:
                    continue
                cx, cy = x - width // 2, y - height // 2
                u = cx + m11 * cx + m12 * cy + t1 + width // 2
                v = cy + m21 * cx + m22 * cy + t2 + height // 2
                if any(b[0] - 4 <= u <= b[2] + 4 and b[1] - 4 <= v <= b[3] + 4 for b in busy):
                    continue
                warped = [bilinear(previous, width, height, u + du, v + dv) for du, dv in CHECK_OFFSETS]
                if None in warped:
                    continue
                for k, value in enumerate(warped):
                    residuals[k].append(abs(current[y * width + x] - value))

            medians = [sorted(r)[len(r) // 2] for r in residuals]
            ratio = medians[0] / max(min(medians[1:]), 1e-9)
            worst = max(worst, ratio)
            checked += 1
            if ratio > CHECK_RATIO_MAX:
                raise ScoreError(f"{directory}: frame {index} fits its truth no better than a 2 px offset "
                                 f"(median residual {medians[0]:.2f} against {min(medians[1:]):.2f})")
        previous = current

    if checked == 0:
        raise ScoreError(f"{directory}: no frame pair to check")
    return checked, worst


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
def write_text(directory, name, lines):
    path = os.path.join(directory, name)
    with open(path, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def self_test():
    failures = []

    def expect(label, condition):
        if not condition:
            failures.append(label)

    def expect_error(label, truth_lines, trace_lines, warmup=3):
        with tempfile.TemporaryDirectory() as directory:
            try:
                truth = Truth(write_text(directory, "truth.txt", truth_lines))
                trace = Trace(write_text(directory, "trace.txt", trace_lines), truth.channel)
                score_sequence(truth, trace, warmup)
            except ScoreError:
                return
        failures.append(label + " was accepted")

    def run(truth_lines, trace_lines, warmup=3):
        with tempfile.TemporaryDirectory() as directory:
            truth = Truth(write_text(directory, "truth.txt", truth_lines))
            trace = Trace(write_text(directory, "trace.txt", trace_lines), truth.channel)
            return score_sequence(truth, trace, warmup)

    frames = 12
    truth_lines = ["sequence unit B 1 12 1280 720"]
    for i in range(1, frames):
        truth_lines.append(f"truth {i} 0.001 0 0 0.001 -3.5 2.25")
    for i in range(frames):
        truth_lines.append(f"mover {i} 0 {100 + i} 200 {111 + i} 211")
    truth_lines.append("bad 6")

    def trace_for(fit_text=None, extra_box=None, mover_box=None, drop=None, valid=1):
        lines = []
        for i in range(frames):
            box = mover_box(i) if mover_box else (100 + i, 200, 111 + i, 211)
            boxes = [box] + ([extra_box] if extra_box else [])
            lines.append(f"frame 1 {i} {0 if i == 6 else 1}")
            lines.append("frame 0 0 1")
            fit = fit_text or "66 0 0 66 -896 576"
            if i != 6:
                lines.append(f"fit 1 {i} {valid} 80 70 5 100 {fit}")
            if drop != i:
                lines.append(f"list 1 {i} {1 + 2 * valid} 1 {len(boxes)} {len(boxes)}")
                lines += [f"box 1 {i} {b[0]} {b[1]} {b[2]} {b[3]}" for b in boxes]
        return lines

    # excluded: 0..2 warm-up, 6..9 bad and restart, so 3, 4, 5, 10, 11 are scored
    perfect = run(truth_lines, trace_for())
    expect("perfect scored frames", perfect.scored == 5)
    expect("perfect detection", perfect.tp == 5 and perfect.fn == 0 and perfect.fp == 0)
    expect("perfect motion", perfect.motion_ok == 5 and perfect.worst < 0.5)

    shifted = run(truth_lines, trace_for(fit_text="66 0 0 66 -742 576"))
    expect("0.6 px translation error is a motion miss", shifted.motion_ok == 0)

    # 0.001 scale error is 0.73 px at a corner of 1280 x 720 but 0 at the centre
    scaled = run(truth_lines, trace_for(fit_text="0 0 0 0 -896 576"))
    expect("corner error is a motion miss", scaled.motion_ok == 0)

    invalid = run(truth_lines, trace_for(valid=0))
    expect("invalid fit is a motion miss", invalid.motion_ok == 0 and invalid.invalid == 5)

    far = run(truth_lines, trace_for(extra_box=(900, 500, 920, 520)))
    expect("unmatched box is a false alarm", far.fp == 5 and far.tp == 5)

    # box sharing its centre with the mover but IoU below 0.25
    large = run(truth_lines, trace_for(mover_box=lambda i: (56 + i, 156, 155 + i, 255)))
    expect("centre inside matches", large.tp == 5 and large.fp == 0)

    # 12 x 12 box beside the mover: IoU 0, centre outside
    beside = run(truth_lines, trace_for(mover_box=lambda i: (112 + i, 200, 123 + i, 211)))

    # 12 x 12 boxes offset by 6 px: IoU 0.33, centre outside
    offset = run(truth_lines, trace_for(mover_box=lambda i: (106 + i, 200, 117 + i, 211)))
    expect("IoU above 0.25 matches", offset.tp == 5 and offset.fp == 0)

    # offset by 8 px: IoU 0.2, centre outside
    apart = run(truth_lines, trace_for(mover_box=lambda i: (108 + i, 200, 119 + i, 211)))
    expect("IoU below 0.25 with centre outside misses", apart.fn == 5 and apart.fp == 5)
    expect("box beside the mover is a miss and a false alarm", beside.fn == 5 and beside.fp == 5)

    expect("iou of half-overlapping boxes", abs(iou((0, 0, 9, 9), (5, 0, 14, 9)) - 1 / 3) < 1e-9)

    expect_error("garbage value", truth_lines, trace_for() + ["list 1 3 1 1 zero 0"])
    expect_error("garbage line", truth_lines, trace_for() + ["fit 1 x"])
    expect_error("short fit record", truth_lines, trace_for() + ["fit 1 99 1 2 3"])
    expect_error("unknown record", truth_lines, trace_for() + ["blob 1 3 0"])
    expect_error("missing list of a scored frame", truth_lines, trace_for(drop=4))
    expect_error("empty trace", truth_lines, [""])
    expect_error("empty truth", [""], trace_for())
    expect_error("missing truth frame", truth_lines[:3] + truth_lines[4:], trace_for())
    expect_error("box count against list", truth_lines, trace_for() + ["box 1 3 1 1 2 2"])
    expect_error("trace of the wrong channel", [truth_lines[0].replace("B 1", "B 0")] + truth_lines[1:], trace_for())
    expect_error("no scored frame", truth_lines, trace_for(), warmup=20)
    expect_error("good flag against the truth", truth_lines, [l.replace("frame 1 6 0", "frame 1 6 1") for l in trace_for()])

    # truth check on small frames with a known pan
    with tempfile.TemporaryDirectory() as directory:
        width, height = 96, 64

        def ground(x, y):
            return 120 + 50 * math.sin(x * 0.31 + 0.2 * y) * math.cos(y * 0.23 - 0.1 * x)

        list_lines = []
        for i in range(3):
            # content moves by -(2.5, 1.0) a frame, so G = +(2.5, 1.0)
            pixels = bytes(int(round(ground(x + 2.5 * i, y + 1.0 * i))) for y in range(height) for x in range(width))
            path = os.path.join(directory, f"frame_{i:04d}.pgm")
            with open(path, "wb") as handle:
                handle.write(f"P5\n{width} {height}\n255\n".encode() + pixels)
            list_lines.append(f"frame 0 {path} 1")
        write_text(directory, "frames.lst", list_lines)
        good = ["sequence pan B 0 3 96 64", "truth 1 0 0 0 0 2.5 1.0", "truth 2 0 0 0 0 2.5 1.0"]
        write_text(directory, "truth.txt", good)
        try:
            check_truth(directory, samples=300)
        except ScoreError as error:
            failures.append(f"truth check rejected a correct truth: {error}")
        write_text(directory, "truth.txt", [line.replace("2.5 1.0", "-2.5 -1.0") for line in good])
        try:
            check_truth(directory, samples=300)
            failures.append("truth check accepted a negated translation")
        except ScoreError:
            pass

    for failure in failures:
        print(f"self-test FAILED: {failure}")
    if not failures:
        print("self-test passed")
    return not failures


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Score model traces against sequence truth.")
    parser.add_argument("--truth", action="append", default=[], help="truth.txt of a sequence, repeatable")
    parser.add_argument("--trace", action="append", default=[], help="model trace of the same sequence, repeatable")
    parser.add_argument("--warmup", type=int, help="frames excluded at the start and after a bad frame (2k + 1)")
    parser.add_argument("--check", action="store_true", help="exit 2 when a bar is missed")
    parser.add_argument("--detail", action="store_true", help="list every miss, false alarm and motion miss")
    parser.add_argument("--check-truth", metavar="DIR", action="append", default=[],
                        help="warp each frame of DIR by its truth onto the next and check the residual")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        if args.self_test:
            return 0 if self_test() else 1

        if args.check_truth:
            for directory in args.check_truth:
                checked, worst = check_truth(directory)
                print(f"{directory}: {checked} frame pairs, worst residual ratio against a 2 px offset {worst:.2f}")
            if not args.truth and not args.trace:
                return 0

        if not args.truth or len(args.truth) != len(args.trace):
            raise ScoreError("give one --trace for every --truth, in the same order")
        if args.warmup is not None and args.warmup < 1:
            raise ScoreError("--warmup must be at least 1")

        truths = [Truth(path) for path in args.truth]
        traces = [Trace(path, truth.channel) for path, truth in zip(args.trace, truths)]
        warmup = args.warmup if args.warmup is not None else infer_warmup(traces)
        results = [score_sequence(truth, trace, warmup) for truth, trace in zip(truths, traces)]
        all_met = report(results, warmup, args.detail)
    except ScoreError as error:
        print(f"score.py: error: {error}", file=sys.stderr)
        return 1

    if args.check and not all_met:
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
