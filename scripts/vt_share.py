#!/usr/bin/env python3
"""SLVT share of the standard cells in a gate netlist or a placed DEF.

Exits 1 when the share is above the limit, or when the file holds no
standard cell at all.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

# ASAP7 cells end in the flavour: _ASAP7_75t_L, _SL, _R or _SRAM
FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)$")

# physical cells that carry no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_in_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("vt_share: the DEF has no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_in_verilog(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    found = re.findall(r"^\s*(\w+)\s+(?:\\\S+|[\w$]+)\s*\(", text, re.M)
    return [master for master in found if master != "module"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="netlist (.v) or placed DEF (.def)")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    text = args.design.read_text()
    masters = masters_in_def(text) if args.design.suffix == ".def" else masters_in_verilog(text)

    flavours = collections.Counter()
    for master in masters:
        found = FLAVOUR.search(master)
        if found and not PHYSICAL.match(master):
            flavours[found.group(1)] += 1

    total = sum(flavours.values())
    if not total:
        print(f"vt_share: no standard cell in {args.design}")
        sys.exit(1)

    share = 100.0 * flavours["SL"] / total
    mix = ", ".join(f"{name} {count}" for name, count in sorted(flavours.items()))
    verdict = "over" if share > args.limit else "within"
    print(f"vt_share: {flavours['SL']} of {total} cells are SLVT, {share:.1f}% ({verdict} the limit of {args.limit:g}%); {mix}")
    sys.exit(1 if share > args.limit else 0)


if __name__ == "__main__":
    main()
