#!/usr/bin/env python3
"""Pin orders of the core fabric (west edge) and of the packet-input port
(inner vertical edge of the notch), south to north, read from a DEF."""

import argparse
import re
import sys
from pathlib import Path


def read_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    pins = {}
    for entry in section.split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and place:
            pins[name.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--notch-x", type=float, required=True, help="x of the notch's inner vertical edge, um")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    pins = read_pins(args.def_file)
    fabric = sorted((place[1], name) for name, place in pins.items()
                    if re.match(r"(aw|gw|ts)_", name))
    packet = sorted((place[1], name) for name, place in pins.items() if name.startswith("pi_"))
    problems = [name for _, name in fabric if abs(pins[name][0]) > 1.0]
    problems += [name for _, name in packet if abs(pins[name][0] - args.notch_x) > 1.0]
    if problems:
        sys.exit(f"pin order: {len(problems)} pins off their edge, such as {problems[0]}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "core_fabric.order").write_text(
        "# west edge, south to north, from the layout\n" + "".join(f"{name}\n" for _, name in fabric))
    (args.out / "packet_input.order").write_text(
        "# inner vertical edge of the notch, south to north, from the layout\n" + "".join(f"{name}\n" for _, name in packet))
    print(f"pin order: {len(fabric)} core-fabric pins, {len(packet)} packet-input pins")


if __name__ == "__main__":
    main()
