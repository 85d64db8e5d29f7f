#!/usr/bin/env python3
"""Copy of an RTL folder in which the wires that a cut file names are kept."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cut", required=True, type=Path)
    parser.add_argument("--revision", required=True, choices=["base", "patched"])
    parser.add_argument("--rtl", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    wires = []
    for line in args.cut.read_text().splitlines():
        words = line.split()
        if words and words[0] == "keep" and words[1] in ("both", args.revision):
            wires.append((words[2], words[3]))

    if args.out.exists():
        shutil.rmtree(args.out)
    shutil.copytree(args.rtl, args.out, ignore=shutil.ignore_patterns(".*"))

    for module, wire in wires:
        path = args.out / f"{module}.sv"
        text = path.read_text()
        # the declaration of the wire, a port or a local, first on its line
        pattern = re.compile(rf"^(\s*)((?:input|output)?\s*(?:logic|group_row_t|op_t)\b[^;,()]*\b{re.escape(wire)}\s*[;,])", re.M)
        text, count = pattern.subn(r"\1(* keep *) \2", text, count=1)
        if count != 1:
            sys.exit(f"eco keep: no declaration of {wire} in {path}")
        path.write_text(text)
    print(f"eco keep: {len(wires)} wires kept in {args.out}")


if __name__ == "__main__":
    main()
