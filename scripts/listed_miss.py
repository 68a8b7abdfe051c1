#!/usr/bin/env python3
"""Decide whether a failed step of the landing checks or of make signoff is a
listed miss.

    listed_miss.py PENDING KEY LOG

A row of PENDING whose key is KEY (ci_NAME or signoff_NAME) names the items
that it covers, each with the worst figure that it allows, before a colon:

    KEY  covers utilization >= 42.22 and die height <= 1144.24: reason

The comparison also names the side of the check's bounds on which the miss
lies: ">=" a miss below them, "<=" a miss above them. The failed step is a
listed miss only when its LOG has a closing line "...: FAIL (item, item)",
every item of that line has one line "FAIL  item  detail", no other item
failed, and for each item the detail's first number (its figure) is within the
row's figure and on the row's side of every further number of the detail (the
check's bounds, "window 43.50 to 47.00" or "bound 1110.00"). A utilization of
48.10 against the window 43.50 to 47.00 is therefore unlisted under
">= 42.22". Anything else, a missing row, a row that names no item, a log
without a closing line, an item that the row does not cover or a detail that
gives no bound, is an unlisted failure. Exit 0 for a listed miss, with the row
printed, and 1 otherwise, with the reasons printed.
"""
import re
import sys

ITEM = re.compile(r"^(.+?)\s+(>=|<=)\s+(-?[0-9][0-9,]*(?:\.[0-9]+)?)$")
NUMBER = re.compile(r"-?(?:[0-9]{1,3}(?:,[0-9]{3})+|[0-9]+)(?:\.[0-9]+)?")
CLOSING = re.compile(r"^[^:]+: FAIL \((.+)\)$")


def read_row(pending, key):
    """The covered items of KEY's row, {name: (comparison, figure)}, and the row."""
    with open(pending) as handle:
        rows = [line.rstrip("\n") for line in handle if line.split(None, 1)[:1] == [key]]
    if not rows:
        return None, None, [f"signoff/pending has no row {key}"]
    if len(rows) > 1:
        return None, None, [f"signoff/pending has {len(rows)} rows {key}"]
    row = rows[0]
    match = re.match(r"^\S+\s+covers (.+?):\s", row)
    if not match:
        return None, row, [f"row {key} names no covered item ('covers ITEM >= FIGURE ...:')"]
    covered = {}
    problems = []
    for part in re.split(r",\s+|\s+and\s+", match.group(1)):
        item = ITEM.match(part.strip())
        if not item:
            problems.append(f"row {key}: unread covered item '{part.strip()}'")
            continue
        covered[item.group(1)] = (item.group(2), float(item.group(3).replace(",", "")))
    return covered, row, problems


def failed_items(log):
    """The items named by the log's closing line, and each item's FAIL line."""
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    closing = [CLOSING.match(line) for line in lines]
    closing = [match for match in closing if match]
    fail_lines = [line[len("FAIL  "):] for line in lines if line.startswith("FAIL  ")]
    return closing, fail_lines


def judge(pending, key, log):
    covered, row, problems = read_row(pending, key)
    if covered is None or problems:
        return row, problems
    try:
        closing, fail_lines = failed_items(log)
    except OSError as error:
        return row, [f"step log unreadable: {error}"]
    if len(closing) != 1:
        return row, [f"the step's log has {len(closing)} closing 'FAIL (...)' lines, not one"]
    names = [name.strip() for name in closing[0].group(1).split(",")]
    for name in names:
        if name not in covered:
            problems.append(f"failed item '{name}' is not covered by row {key}")
            continue
        details = [line[len(name):] for line in fail_lines if line.startswith(name + " ")]
        if len(details) != 1:
            problems.append(f"failed item '{name}' has {len(details)} FAIL lines, not one")
            continue
        numbers = [float(number.replace(",", "")) for number in NUMBER.findall(details[0])]
        if not numbers:
            problems.append(f"failed item '{name}' gives no figure: {details[0].strip()}")
            continue
        value, bounds = numbers[0], numbers[1:]
        comparison, limit = covered[name]
        if not bounds:
            problems.append(f"failed item '{name}' gives no bound of the check: {details[0].strip()}")
            continue
        if (comparison == ">=" and value < limit) or (comparison == "<=" and value > limit):
            problems.append(f"failed item '{name}' at {value:g}, worse than the row's {comparison} {limit:g}")
        side = "below" if comparison == ">=" else "above"
        for bound in bounds:
            if (side == "below" and value >= bound) or (side == "above" and value <= bound):
                problems.append(f"failed item '{name}' at {value:g} is not {side} the check's bound "
                                f"{bound:g}, the side that the row's {comparison} {limit:g} names")
    for line in fail_lines:
        if not any(line.startswith(name + " ") for name in names):
            problems.append(f"FAIL line not in the closing line: FAIL  {line.strip()}")
    return row, problems


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[2].strip())
        return 2
    row, problems = judge(*sys.argv[1:])
    if problems:
        for problem in problems:
            print(f"not a listed miss: {problem}")
        return 1
    print(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
