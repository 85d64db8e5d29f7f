#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


def trace_chain(connectivity, start, end):
    """Scan flops from the net start to the port end, each with the inversions before it."""
    flops = []
    inversions = 0
    net = connectivity.net(start)
    end = connectivity.net(end)
    seen = set()
    while True:
        # every scan input and the chain's end that the net reaches through
        # buffers and inverters
        reached = []
        queue = [(net, 0)]
        visited = {net}
        while queue:
            bit, parity = queue.pop()
            if bit == end:
                reached.append(("end", None, parity))
            for name, pin, _ in connectivity.loads.get(bit, []):
                cell = connectivity.cells[name][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    reached.append(("flop", name, parity))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = connectivity.net(connectivity.cells[name][1]["Y"][0])
                    if output not in visited:
                        visited.add(output)
                        queue.append((output, parity ^ (1 if INVERTER.match(cell) else 0)))
        if len(reached) != 1:
            where = flops[-1][0] if flops else start
            kinds = ", ".join(item[1] or "the chain's end" for item in reached) or "nothing"
            raise ValueError(f"after {where} the chain reaches {kinds}")
        kind, name, parity = reached[0]
        inversions += parity
        if kind == "end":
            return flops, inversions
        if name in seen:
            raise ValueError(f"the chain loops at {name}")
        seen.add(name)
        flops.append((name, connectivity.cells[name][0]))
        inversions += 1
        net = connectivity.net(connectivity.cells[name][1]["QN"][0])


def testbench(module, clocks, enable, scan_in, scan_out, chains, cycles, seed):
    width = len(chains)
    draw = random.Random(seed)
    pattern = ", ".join(f"{width}'h{draw.getrandbits(width):x}" for _ in range(cycles))
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name in module.port_order:
        span = module.ranges.get(name)
        declared = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append(f"  logic {declared}{name};")
    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    flips = "".join(str(inversions % 2) for _, inversions in reversed(chains))
    lines += [
        f"  localparam int CHAINS = {width};",
        f"  localparam int CYCLES = {cycles};",
        f"  int length [CHAINS] = '{{{lengths}}};",
        f"  logic [CHAINS-1:0] flip = {width}'b{flips};",
        "  logic [CHAINS-1:0] pattern [CYCLES] = '{" + pattern + "};",
        "  int errors [CHAINS];",
        "  int compared [CHAINS];",
        f"  {module.name} dut (.*);",
        "",
        "  initial begin",
    ]
    for name in module.port_order:
        if module.ports[name] == "input" and name not in clocks and name not in (enable, scan_in):
            lines.append(f"    {name} = '0;")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines += [
        f"    {enable} = 1'b1;",
        f"    {scan_in} = '0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      errors[chain] = 0;",
        "      compared[chain] = 0;",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      {scan_in} = pattern[cycle];",
        "      #2;",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        if (cycle >= length[chain]) begin",
        "          compared[chain]++;",
        f"          if ({scan_out}[chain] !== (pattern[cycle - length[chain]][chain] ^ flip[chain]))",
        "            errors[chain]++;",
        "        end",
        "      #3;",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        '      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain], errors[chain]);',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a gate-level netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="wqm")
    parser.add_argument("--lib", action="append", default=[], help="Liberty for the cell models")
    parser.add_argument("--model", action="append", default=[], help="Verilog models of cells that the Liberty leaves out, and macros")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    module = netlist.read(args.netlist, args.top)
    connectivity = netlist.Connectivity(module, OUTPUTS)

    chains = []
    failed = 0
    starts = module.bits(args.scan_in)[::-1]
    ends = module.bits(args.scan_out)[::-1]
    for chain, (start, end) in enumerate(zip(starts, ends)):
        try:
            flops, inversions = trace_chain(connectivity, start, end)
        except ValueError as error:
            print(f"scan shift: chain {chain} does not trace: {error}")
            failed += 1
            flops, inversions = [], 0
        chains.append((flops, inversions))

    in_chains = {name for flops, _ in chains for name, _ in flops}
    scan_flops = {name for cell, name, _ in module.instances if SCAN_FLOP.match(cell)}
    outside = sorted(scan_flops - in_chains)
    if outside:
        print(f"scan shift: {len(outside)} scan flops are on no chain, such as {', '.join(outside[:3])}")
        failed += 1
    if failed:
        print(f"0 passed, {len(chains)} failed")
        return 1

    # cell models from Liberty, less the clock gate, which the project models
    models = out / "cells.v"
    reads = "; ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}" for lib in args.lib)
    subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {models}"], check=True,
                   env={**os.environ, "TMPDIR": "/tmp"})
    defined = set(re.findall(r"^module (\S+?)\s*\(", models.read_text(), re.M))
    physical = sorted({cell for cell, _, pins in module.instances if not pins and cell not in defined})
    stubs = out / "physical.v"
    stubs.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in physical))
    longest = max(len(flops) for flops, _ in chains)
    cycles = 2 * longest + 16
    bench = out / "scan_shift_tb.sv"
    bench.write_text(testbench(module, args.clock, args.enable, args.scan_in, args.scan_out, chains, cycles, args.seed))

    build = out / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "--x-initial", "unique", "--top-module", "scan_shift_tb", "-O1",
               "-j", str(args.threads), "--build-jobs", str(args.threads), "-Mdir", str(build), "-o", "scan_shift",
               str(models), str(stubs), *args.model, args.netlist, str(bench)]
    compiled = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "compile.log").write_text(compiled.stdout)
    if compiled.returncode != 0:
        print(compiled.stdout[-3000:])
        print(f"scan shift: the simulation does not build, see {out / 'compile.log'}")
        return 1
    run = subprocess.run([str(build / "scan_shift"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "run.log").write_text(run.stdout)

    results = {}
    for line in run.stdout.splitlines():
        found = re.match(r"chain (\d+): (\d+) flops, (\d+) bits compared, (\d+) wrong", line)
        if found:
            results[int(found.group(1))] = [int(value) for value in found.groups()[1:]]
    passed = 0
    for chain, (flops, inversions) in enumerate(chains):
        if chain not in results:
            print(f"scan shift: chain {chain} has no result, see {out / 'run.log'}")
            continue
        length, compared, wrong = results[chain]
        state = "shifts" if wrong == 0 and compared >= length and length == len(flops) else "FAILS"
        polarity = "inverting" if inversions % 2 else "non-inverting"
        print(f"scan shift: chain {chain} {state}: {length} flops, {polarity}, "
              f"{compared} bits compared, {wrong} wrong")
        if state == "shifts":
            passed += 1
    print(f"{passed} passed, {len(chains) - passed} failed")
    return 0 if passed == len(chains) and run.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
