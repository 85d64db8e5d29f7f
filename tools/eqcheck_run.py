#!/usr/bin/env python3
"""Prove a netlist of the top equal to its RTL with eqcheck.

Scan ports that the RTL leaves unconnected are taken off both sides, and the
scan enable is held at 0, so the proof covers the functional mode only.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOOLS = Path(__file__).resolve().parent


def options():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--hints", required=True, type=Path, help="folder of the synthesis run's stages and hints")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--lib", action="append", default=[], type=Path, help="Liberty of cells and macros")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[], help="INPUT=LEVEL held at the start")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE held through the proof")
    parser.add_argument("--remove-port", action="append", default=[], help="output taken off both designs")
    parser.add_argument("--ignore-cell", action="append", default=[], help="physical cell without logic")
    parser.add_argument("--names-from", type=Path,
                        help="the synthesized netlist that the hints describe, when the netlist's numbered names come "
                             "from another synthesis run: register outputs take its names, other numbered names a prefix")
    parser.add_argument("--pairs", type=Path,
                        help="with --names-from: a file of netlist nets and the synthesized nets of the same function, "
                             "one pair a line, whose names are taken over too")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800, help="seconds")
    parser.add_argument("rtl", nargs="+", type=Path)
    return parser.parse_args()


def without_ports(text, top, ports):
    """The netlist with the given outputs of the top turned into plain wires."""
    header = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"the netlist's {top} lacks one of {', '.join(ports)}")
    start, end = header.span(1)
    text = text[:start] + ", ".join(kept) + text[end:]
    for port in ports:
        text, count = re.subn(rf"(^\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
        if not count:
            sys.exit(f"no output declaration of {port} in the netlist")
    return text


INSTANCE = re.compile(r"\n\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S)
REGISTER = re.compile(r"^(DFF|SDF)")
OUTPUT = re.compile(r"\.(QN|Q)\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)")


def register_outputs(text):
    """Output net of every register, by instance name."""
    found = {}
    for match in INSTANCE.finditer(text):
        if REGISTER.match(match.group(1)):
            output = OUTPUT.search(match.group(3))
            if output:
                found[match.group(2).strip().lstrip("\\")] = output.group(2).strip()
    return found


def renamed(netlist, synthesized, pairs=None):
    """The netlist with the register outputs (and the given nets) named as in
    the synthesized netlist and every other numbered name given a prefix, so
    that no name pairs two different signals."""
    theirs = register_outputs(synthesized)
    mapping = {}
    for name, net in register_outputs(netlist).items():
        if name in theirs:
            mapping[net] = theirs[name]
    if pairs:
        used = set(mapping.values())
        for line in pairs.read_text().splitlines():
            mine, other = line.split("\t")
            plain = all(re.fullmatch(r"_\d+_", name) for name in (mine, other))
            if plain and mine not in mapping and other not in used:
                mapping[mine] = other
                used.add(other)

    def rename(match):
        token = match.group(0)
        if token in mapping:
            return mapping[token]
        if re.fullmatch(r"_\d+_", token):
            return "layout" + token
        return token

    return re.sub(r"(?<![\w$\\.])[A-Za-z_][\w$]*(?![\w$])", rename, netlist)


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def yaml_map(assignments):
    return "{" + ", ".join(f"{name}: {value}" for name, value in (one.split("=", 1) for one in assignments)) + "}"


def main():
    args = options()

    # eqcheck refuses paths through links, and inputs in its working folder
    work = args.out.resolve()
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    reference = [
        "gatesyn", "ref", "--top", args.top, "-o", str(inputs / "reference.v"),
        "--findings", str(inputs / "reference.findings"), "--threads", str(args.threads),
    ]
    for assignment in args.parameter:
        reference += ["-G", assignment]
    for library in args.lib:
        reference += ["--lib", str(library.resolve())]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    reference += [str(path.resolve()) for path in args.rtl]
    with open(work / "reference.log", "w") as log:
        if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"the reference could not be written, see {work / 'reference.log'}")

    # an x of the RTL (a read past the end of an array, say) may take any value
    # in the netlist, so the proof is run with such bits free, and they are listed
    unknown = [line.strip() for line in (inputs / "reference.findings").read_text().splitlines()
               if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]
    for line in unknown:
        print(f"eqcheck: the RTL leaves open: {line}")

    netlist = args.netlist.read_text()
    if args.names_from:
        netlist = renamed(netlist, args.names_from.read_text(), args.pairs)
    if args.remove_port:
        netlist = without_ports(netlist, args.top, args.remove_port)
    (inputs / "netlist.v").write_text(netlist)
    shutil.copytree(args.hints.resolve(), inputs / "hints")

    job = (TOOLS / "eqcheck_job.yaml").read_text().format(
        top=args.top,
        libraries=yaml_list(str(library.resolve()) for library in args.lib),
        clocks=yaml_list(args.clock),
        reset=yaml_map(args.reset),
        reset_cycles=args.reset_cycles,
        constants=yaml_map(args.hold),
        golden_x="dont_care" if unknown else "free",
        ignored=yaml_list(args.ignore_cell),
        threads=args.threads,
        wall=args.wall,
    )
    (work / "job.yaml").write_text(job)

    # only 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refusal
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(result.returncode, "refused or failed")
    print(f"eqcheck: {verdict} (exit {result.returncode}), see {work / 'eqcheck.log'}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
