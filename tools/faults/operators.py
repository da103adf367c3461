# ---------------------------------------------------------------------------
# operators.py   fixed list of fault operators
# ---------------------------------------------------------------------------
import re

# ===========================================================================
# Operators
# ===========================================================================
# Each operator takes one source line and returns the faulty line, or None
# when it does not apply. The list is fixed: new operators are appended,
# never changed, so earlier draws stay reproducible.


def invert_condition(line):
    match = re.search(r"\bif\s*\((.*)\)\s*(begin)?\s*$", line)
    if not match:
        return None
    expression = match.group(1)
    start, end = match.span(1)
    return line[:start] + "!(" + expression + ")" + line[end:]


def plus_to_minus(line):
    if " + " not in line:
        return None
    return line.replace(" + ", " - ", 1)


def and_to_or(line):
    if " && " not in line:
        return None
    return line.replace(" && ", " || ", 1)


def swap_compare(line):
    for old, new in ((" <= ", " < "), (" >= ", " > "), (" < ", " <= "), (" > ", " >= ")):
        if old in line and "<=" not in line.split(old)[0][-3:]:
            # nonblocking assignments are not comparisons
            if old == " <= " and re.match(r"^\s*[A-Za-z_][\w\[\]:.+ ]*\s<=\s", line):
                continue
            return line.replace(old, new, 1)
    return None


def constant_plus_one(line):
    match = re.search(r"(\d+)'d(\d+)", line)
    if match:
        value = int(match.group(2)) + 1
        return line[:match.start(2)] + str(value) + line[match.end(2):]
    return None


def divide_frequency(line):
    match = re.search(r"FREQUENCY\s+PORT\s+\"[^\"]+\"\s+([0-9.]+)\s+MHZ", line, re.IGNORECASE)
    if not match:
        return None
    value = float(match.group(1)) / 10.0
    return line[:match.start(1)] + ("%g" % value) + line[match.end(1):]


def change_speed(line):
    match = re.search(r"--speed\s+(\d)", line)
    if not match:
        return None
    return line[:match.start(1)] + ("6" if match.group(1) != "6" else "8") + line[match.end(1):]


RTL_OPERATORS = {
    "invert_condition":  invert_condition,
    "plus_to_minus":     plus_to_minus,
    "and_to_or":         and_to_or,
    "swap_compare":      swap_compare,
    "constant_plus_one": constant_plus_one,
}

FLOW_OPERATORS = {
    "change_speed":      change_speed,
}

CONSTRAINT_OPERATORS = {
    "divide_frequency":  divide_frequency,
}
