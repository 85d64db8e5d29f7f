#!/usr/bin/env python3
"""Turn the TRACE lines that the testbench prints with +trace_print into the port trace it reads with +trace=FILE.

The first word holds the number of cycles, and each further word the outputs of one cycle, as $readmemh reads them.
"""
import re
import sys

WORD_DIGITS = 48


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_workload_trace.py BENCH_LOG OUTPUT")
    words = []
    with open(sys.argv[1]) as log:
        for line in log:
            match = re.fullmatch(r"TRACE ([0-9a-f]{%d})\s*" % WORD_DIGITS, line)
            if match:
                words.append(match[1])
    if not words:
        sys.exit(f"{sys.argv[1]}: no TRACE lines")
    if not any(line.strip() == "BENCH PASS" for line in open(sys.argv[1])):
        sys.exit(f"{sys.argv[1]}: the run did not pass, so its trace is not taken")
    with open(sys.argv[2], "w") as out:
        out.write(f"{len(words):0{WORD_DIGITS}x}\n")
        for word in words:
            out.write(word + "\n")
    print(f"{sys.argv[2]}: {len(words)} cycles")


if __name__ == "__main__":
    main()
