#!/usr/bin/env python3
"""Writes the gates that the ECO stage swept into the except list of the
[frozen] table of a sign-off configuration, or checks that the list there is
the one that the stage's report gives."""

import argparse
import re
import sys
from pathlib import Path

BEGIN = "  # swept gates, written by scripts/eco_frozen.py from the ECO stage's eco_removed.txt\n"
END = "  # end of swept gates\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--removed", required=True, type=Path, help="eco_removed.txt of the ECO stage")
    parser.add_argument("--renamed", type=Path, help="eco_renamed.txt of the ECO stage, registers whose old names are gone")
    parser.add_argument("--edits", type=Path, help="eco_edits.tcl of the ECO stage, for the new names of those registers")
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--check", action="store_true", help="only compare, and fail on a difference")
    args = parser.parse_args()

    names = sorted(line.strip() for line in args.removed.read_text().splitlines() if line.strip())
    # the database keeps a register's brackets escaped, and the list takes
    # the names as DEF readers give them
    if args.renamed:
        renamed = {line.strip().replace("\\", "") for line in args.renamed.read_text().splitlines() if line.strip()}
        names = sorted(set(names) | renamed)

    # a new name that the base did not hold is an added flop to the clock
    # tree check
    if args.edits:
        new_names = set(re.findall(r"^rename_cell \{[^}]*\} \{([^}]*)\}", args.edits.read_text(), re.M))
        names = sorted(set(names) | new_names)
    if not names:
        sys.exit(f"eco frozen: {args.removed} lists no gate")
    text = args.config.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"eco frozen: {args.config} has no single block of swept gates")
    start = text.index(BEGIN) + len(BEGIN)
    end = text.index(END)
    present = re.findall(r'"([^"]+)"', text[start:end])
    if args.check:
        if present != names:
            missing = sorted(set(names) - set(present))
            extra = sorted(set(present) - set(names))
            sys.exit(f"eco frozen: {args.config} lists {len(present)} swept gates and the stage swept {len(names)}: "
                     f"{len(missing)} missing (such as {missing[:3]}), {len(extra)} not swept (such as {extra[:3]}); "
                     "run make eco-frozen")
        print(f"eco frozen: the {len(names)} swept gates match")
        return 0
    lines = []
    for index in range(0, len(names), 6):
        lines.append("  " + " ".join(f'"{name}",' for name in names[index:index + 6]) + "\n")
    args.config.write_text(text[:start] + "".join(lines) + text[end:])
    print(f"eco frozen: {len(names)} swept gates written into {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
