#!/usr/bin/env python3
"""Design description of the quick-return revision: the base's, with every
RTL file taken from the patched copy and the testbench from its own patched
copy."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL, from the project's root")
    parser.add_argument("--bench", required=True, help="folder of the patched testbench, from the project's root")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    rtl = args.rtl.rstrip("/")
    design["files"] = [f"{rtl}/{Path(name).name}" if name.startswith("rtl/") else name for name in design["files"]]
    bench = args.bench.rstrip("/")
    design["bench"]["files"] = [f"{bench}/{name[3:]}" if name.startswith("tb/") else name for name in design["bench"]["files"]]
    design["bench"]["inc"] = [bench if name == "tb" else name for name in design["bench"]["inc"]]
    for name in design["files"] + design["bench"]["files"] + design["bench"]["inc"]:
        if not Path(name).exists():
            raise SystemExit(f"eco design: {name} is missing")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
