#!/usr/bin/env python3
"""Check that each corner's timing model of a hand-off view has its own delays.

With several corners loaded in one session, a fast model can be written with
the slow corner's clock-to-output, which hides hold misses at the top. Each
output's fastest clock-to-output must therefore fall from ss to tt to ff.

    views_check.py VIEWS_DIR [DESIGN]
"""
import os
import re
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def clock_to_output(path):
    with open(path) as handle:
        text = handle.read()
    delays = {}
    pins = list(re.finditer(r'\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text))
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        block = text[match.end():end]
        if not re.search(r"direction\s*:\s*output\s*;", block):
            continue
        values = []
        for arc in re.split(r"\btiming\s*\(\s*\)\s*\{", block)[1:]:
            if not re.search(r"timing_type\s*:\s*rising_edge\s*;", arc):
                continue
            for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(([^;]*)\)\s*;", arc):
                values += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table.group(1))]
        if values:
            delays[match.group(1)] = min(values)
    return delays


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    views_dir = sys.argv[1]
    design = sys.argv[2] if len(sys.argv) == 3 else "remosaic"
    models = {}
    for corner in CORNERS:
        path = os.path.join(views_dir, f"{design}_{corner}.lib")
        if not os.path.isfile(path):
            print(f"views_check: missing {path}")
            print("VIEWS FAIL")
            sys.exit(1)
        models[corner] = clock_to_output(path)
        if not models[corner]:
            print(f"views_check: no clocked output arcs in {path}")
            print("VIEWS FAIL")
            sys.exit(1)

    pins = sorted(models[CORNERS[0]])
    problems = []
    for pin in pins:
        row = [models[corner].get(pin) for corner in CORNERS]
        if None in row:
            problems.append(f"{pin}: not in every corner's model")
        elif not row[0] > row[1] > row[2]:
            problems.append(f"{pin}: {row[0]:.3f} / {row[1]:.3f} / {row[2]:.3f} ns")
    for corner in CORNERS[1:]:
        extra = set(models[corner]) - set(pins)
        if extra:
            problems.append(f"{corner} has outputs the ss model lacks: {' '.join(sorted(extra)[:5])}")

    slowest = max(pins, key=lambda pin: models[CORNERS[0]][pin])
    print("fastest clock-to-output of each output, ss / tt / ff, ns")
    print(f"  {len(pins)} outputs; slowest at ss {slowest}: "
          + " / ".join(f"{models[corner].get(slowest, float('nan')):.3f}" for corner in CORNERS))
    for problem in problems[:10]:
        print(f"  out of order: {problem}")
    if problems:
        print(f"  {len(problems)} outputs out of order")
        print("VIEWS FAIL")
        sys.exit(1)
    print("VIEWS PASS")


if __name__ == "__main__":
    main()
