#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist

CONTROL = re.compile(r"(valid|ready|ack|status)")


def testbench(module, clocks, resets, hold_cycles, check_cycles, control):
    lines = ["`timescale 1ns/1ps", "module reset_check_tb;"]
    for name in module.port_order:
        span = module.ranges.get(name)
        declared = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append(f"  logic {declared}{name};")
    lines += [f"  {module.name} dut (.*);", ""]

    # each clock at its own period, so that the domains leave reset apart
    for index, clock in enumerate(clocks):
        half = 5 * (index * 3 + 1)
        lines += [f"  initial {clock} = 1'b0;", f"  always #{half} {clock} = ~{clock};"]
    lines += ["", f"  int unknown [{len(control)}];", f"  int first [{len(control)}];", "  int unknown_at_start;", "",
              "  initial begin"]
    for name in module.port_order:
        if module.ports[name] == "input" and name not in clocks:
            lines.append(f"    {name} = '0;")
    # unknown before reset shows that the run starts from X
    lines += [
        "    unknown_at_start = 0;",
        f"    @(negedge {clocks[0]});",
        f"    if ($isunknown({{{', '.join(control)}}})) unknown_at_start = 1;",
        f"    repeat ({hold_cycles}) @(posedge {clocks[-1]});",
        "    @(negedge " + clocks[0] + ");",
    ]
    lines += [f"    {reset} = 1'b1;" for reset in resets]
    lines += [
        f"    for (int index = 0; index < {len(control)}; index++) begin",
        "      unknown[index] = 0;",
        "      first[index] = -1;",
        "    end",
        f"    for (int cycle = 0; cycle < {check_cycles}; cycle++) begin",
        f"      @(negedge {clocks[0]});",
    ]
    for index, name in enumerate(control):
        lines += [
            f"      if ($isunknown({name})) begin",
            f"        if (first[{index}] < 0) first[{index}] = cycle;",
            f"        unknown[{index}]++;",
            "      end",
        ]
    lines.append("    end")
    for index, name in enumerate(control):
        lines.append(f'    $display("{name}: unknown in %0d of {check_cycles} cycles, first %0d, last %b", '
                     f"unknown[{index}], first[{index}], {name});")
    lines.append('    $display("unknown before reset: %0d", unknown_at_start);')
    lines += ['    $display("reset check done");', "    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Four-state run of a gate-level netlist through reset: "
                                                 "no control output may be unknown once reset ends.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="wqm")
    parser.add_argument("--lib", action="append", default=[], help="Liberty for the cell models")
    parser.add_argument("--model", action="append", default=[], help="Verilog models of cells that the Liberty leaves out, and macros")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[], help="active-low reset ports")
    parser.add_argument("--hold-cycles", type=int, default=16)
    parser.add_argument("--check-cycles", type=int, default=400)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the files of -f FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    module = netlist.read(args.netlist, args.top)
    control = [name for name in module.port_order if module.ports[name] == "output" and CONTROL.search(name)]
    if not control:
        print("reset check: the netlist has no control outputs")
        print("0 passed, 1 failed")
        return 1

    models = out / "cells.v"
    reads = "; ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}" for lib in args.lib)
    subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {models}"], check=True,
                   env={**os.environ, "TMPDIR": "/tmp"})
    defined = set(re.findall(r"^module (\S+?)\s*\(", models.read_text(), re.M))
    physical = sorted({cell for cell, _, pins in module.instances if not pins and cell not in defined})
    stubs = out / "physical.v"
    stubs.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in physical))

    bench = out / "reset_check_tb.sv"
    bench.write_text(testbench(module, args.clock, args.reset, args.hold_cycles, args.check_cycles, control))
    files = out / "files.f"
    files.write_text("\n".join([str(models), str(stubs), *[str(Path(model).resolve()) for model in args.model],
                                str(Path(args.netlist).resolve()), str(bench)]) + "\n")

    run = subprocess.run(shlex.split(args.simulator) + ["-f", str(files)], stdout=subprocess.PIPE,
                         stderr=subprocess.STDOUT, text=True)
    (out / "run.log").write_text(run.stdout)
    if "reset check done" not in run.stdout:
        print(run.stdout[-3000:])
        print(f"reset check: the simulation did not finish (exit {run.returncode}), see {out / 'run.log'}")
        print(f"0 passed, {len(control)} failed")
        return 1

    passed = 0
    for line in run.stdout.splitlines():
        found = re.match(r"(\S+): unknown in (\d+) of (\d+) cycles, first (-?\d+), last (\S+)", line)
        if not found:
            continue
        name, unknown, cycles, first, last = found.groups()
        unknown = int(unknown)
        if unknown == 0:
            print(f"reset check: {name} known in all {cycles} cycles after reset, {last} at the end")
            passed += 1
        else:
            print(f"reset check: {name} UNKNOWN in {unknown} of {cycles} cycles after reset, first in cycle {first}")
    if "unknown before reset: 1" not in run.stdout:
        print("reset check: the control outputs were known before reset, so the run did not start from X")
        passed = 0
    print(f"{passed} passed, {len(control) - passed} failed")
    return 0 if passed == len(control) and run.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
