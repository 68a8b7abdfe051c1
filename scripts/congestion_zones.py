#!/usr/bin/env python3
"""Global-route overflow of a two-row layout by zone.

    congestion_zones.py REPORT DEF

REPORT is the router's congestion report (one entry a gcell edge with its
capacity, usage and bounding box) and DEF a layout of the same floorplan, whose
memory macros give the zones: the band between the rows, each column channel
and edge strip beside a row, the outer strips above and below the rows, and
the macros themselves. Each zone's overflow is the sum of usage over capacity
of its entries. An entry that no zone holds, or a report or DEF that can't be
read, fails.
"""
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"


def macros(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    size = None
    boxes = []
    for x, y, orient in re.findall(r"\s" + MACRO + r"\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", text):
        boxes.append((int(x) / units, int(y) / units, orient))
    if len(boxes) != 10:
        sys.exit(f"congestion_zones: {len(boxes)} macros in {path}")
    return die, boxes


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    report, def_path = sys.argv[1:]
    die, boxes = macros(def_path)
    width, height = 683.1, 416.54
    rows = sorted({y for _, y, _ in boxes})
    if len(rows) != 2:
        sys.exit("congestion_zones: the macros are not in two rows")
    south_top = rows[0] + height
    north_bottom = rows[1]
    columns = sorted({x for x, _, _ in boxes})

    def zone(x, y):
        if south_top <= y < north_bottom:
            return "band"
        if y < rows[0]:
            return "south strip"
        if y >= north_bottom + height:
            return "north strip"
        row = "south" if y < south_top else "north"
        for column in columns:
            if column <= x < column + width:
                return f"{row} macros"
        if x < columns[0]:
            return f"{row} west strip"
        if x >= columns[-1] + width:
            return f"{row} east strip"
        for index in range(len(columns) - 1):
            if columns[index] + width <= x < columns[index + 1]:
                return f"{row} channel {index}{index + 1}"
        return None

    text = open(report).read()
    entries = re.findall(r"capacity:(\d+) usage:(\d+) congestion:\d+\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if "violation type" in text and not entries:
        sys.exit("congestion_zones: no entry of the report could be read")
    totals = {}
    for capacity, usage, x1, y1, x2, y2 in entries:
        name = zone((float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2)
        if name is None:
            sys.exit(f"congestion_zones: an entry at {x1}, {y1} is in no zone")
        totals[name] = totals.get(name, 0) + int(usage) - int(capacity)
    print(f"{len(entries)} gcell edges over, {sum(totals.values())} tracks in all")
    for name in sorted(totals, key=lambda key: -totals[key]):
        print(f"  {name:20s} {totals[name]:6d}")


if __name__ == "__main__":
    main()
