#!/usr/bin/env python3
"""Trim a block abstract to the die's L outline.

The abstract writer blocks every layer over the die's bounding box, which
would cover the notch that the packet-input buffer takes. Each obstruction
that spans the bounding box is replaced by the rectangles of the outline.
The platform's technology LEF defines no OVERLAP layer, so the outline is
not given as an overlap polygon.
"""

import argparse
import re
from pathlib import Path


def outline(def_file):
    text = Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    return points


def rectangles(points):
    """The outline cut into rectangles along the distinct y of its corners."""
    ys = sorted({y for _, y in points})
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    verticals = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    boxes = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in verticals if bottom <= middle <= top)
        for left, right in zip(crossings[::2], crossings[1::2]):
            boxes.append((left, low, right, high))
    return boxes


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    points = outline(args.def_file)
    if len(points) == 4:
        return
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    full = re.compile(rf"^(\s*)RECT\s+0\s+0\s+{re.escape(number(width))}\s+{re.escape(number(height))}\s*;\s*$")
    lines = []
    trimmed = 0
    for line in args.lef.read_text().splitlines():
        found = full.match(line)
        if found:
            for box in rectangles(points):
                lines.append(f"{found.group(1)}RECT  {' '.join(number(value) for value in box)} ;")
            trimmed += 1
            continue
        lines.append(line)
    args.lef.write_text("\n".join(lines) + "\n")
    print(f"lef outline: {trimmed} obstructions trimmed to the L outline")


if __name__ == "__main__":
    main()
