#!/usr/bin/env python3
"""Power grid check: a layout keeps the base revision's power grid.

The final revision keeps the base revision's power grid (the specification's
Floorplan section). This script reads the SPECIALNETS section of a DEF, which
holds the grid: rails, straps, vias and the macros' supply connections.

  grid_check.py DEF --write FILE --source COMMIT
      writes the grid's record from the base revision's routed DEF: a digest
      of the whole section, the shape count of each layer, and every met4 and
      met5 strap (a generated file; commit it with the run that changed it)
  grid_check.py DEF --check FILE
      compares a layout's grid with the record, and prints GRID PASS or
      GRID FAIL with the straps that differ

With --label, for example --label "release 4.0's routed layout", the record
is of that layout's grid rather than the base revision's, and both the
header and the check's messages name it.

A DEF without a SPECIALNETS section, or a record that can't be read, fails.
"""

import argparse
import hashlib
import re
import sys

STRAP_LAYERS = ("met4", "met5")


def grid_section(path):
    """The SPECIALNETS section's lines, with runs of blanks made one."""
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
            if inside:
                lines.append(" ".join(line.split()))
            if inside and line.startswith("END SPECIALNETS"):
                return lines
    return None


def summary(lines):
    digest = hashlib.md5("\n".join(lines).encode()).hexdigest()
    counts = {}
    straps = []
    net = None
    for line in lines:
        match = re.match(r"^- (\S+)", line)
        if match:
            net = match.group(1)
        for layer in re.findall(r"\b(met[1-5]|li1)\b", line):
            counts[layer] = counts.get(layer, 0) + 1
        match = re.search(r"\b(met[45]) (\d+) \+ SHAPE STRIPE (\( .*)$", line)
        if match and match.group(1) in STRAP_LAYERS:
            straps.append(f"{net} {match.group(1)} {match.group(2)} {match.group(3)}")
    return digest, counts, sorted(straps)


def read_record(path):
    digest = None
    counts = {}
    straps = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            key, _, rest = line.partition(" ")
            if key == "digest":
                digest = rest
            elif key == "shapes":
                layer, count = rest.split()
                counts[layer] = int(count)
            elif key == "strap":
                straps.append(rest)
            else:
                raise ValueError(f"unread line in {path}: {line}")
    if digest is None or not counts or not straps:
        raise ValueError(f"{path} holds no digest, shape counts or straps")
    return digest, counts, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--write")
    parser.add_argument("--source")
    parser.add_argument("--check")
    parser.add_argument("--label")
    args = parser.parse_args()
    if args.label:
        owner = f"The power grid of {args.label}"
        reference = "recorded"
        unlisted = "not recorded"
        match = f"the one recorded from {args.label}"
    else:
        owner = "The base revision's power grid"
        reference = "base"
        unlisted = "not in the base"
        match = "the base revision's"
    if bool(args.write) == bool(args.check):
        print("GRID FAIL: give one of --write and --check")
        return 1

    lines = grid_section(args.def_file)
    if not lines:
        print(f"GRID FAIL: no SPECIALNETS section in {args.def_file}")
        return 1
    digest, counts, straps = summary(lines)

    if args.write:
        if not args.source:
            print("GRID FAIL: --write needs --source COMMIT")
            return 1
        with open(args.write, "w") as out:
            out.write(f"# {owner}, written by scripts/grid_check.py from\n")
            out.write(f"# the routed DEF of commit {args.source}. Generated: do not edit.\n")
            out.write(f"digest {digest}\n")
            for layer in sorted(counts):
                out.write(f"shapes {layer} {counts[layer]}\n")
            for strap in straps:
                out.write(f"strap {strap}\n")
        print(f"grid record written to {args.write}: {len(lines)} lines, {len(straps)} straps")
        return 0

    try:
        want_digest, want_counts, want_straps = read_record(args.check)
    except (OSError, ValueError) as error:
        print(f"GRID FAIL: {error}")
        return 1
    problems = []
    if counts != want_counts:
        problems.append(f"shapes by layer {counts}, {reference} {want_counts}")
    missing = sorted(set(want_straps) - set(straps))
    extra = sorted(set(straps) - set(want_straps))
    for strap in missing[:5]:
        problems.append(f"{reference} strap missing: {strap}")
    for strap in extra[:5]:
        problems.append(f"strap {unlisted}: {strap}")
    if len(missing) + len(extra) > 10:
        problems.append(f"{len(missing)} straps missing and {len(extra)} added in all")
    if digest != want_digest:
        problems.append(f"grid digest {digest}, {reference} {want_digest}")
    print(f"{args.def_file}: {len(lines)} lines of special nets, {len(straps)} straps on {', '.join(STRAP_LAYERS)}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print("GRID FAIL")
        return 1
    print(f"GRID PASS: the power grid is {match}, shape for shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
