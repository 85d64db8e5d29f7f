#!/usr/bin/env python3
"""Prove an edited netlist equal to the patched synthesis with eqcheck, with
registers paired by name, and list the points that differ."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eqcheck_run import without_ports, yaml_list, yaml_map  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--golden", required=True, type=Path)
    parser.add_argument("--candidate", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], type=Path)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE held through the proof")
    parser.add_argument("--remove-port", action="append", default=[], help="output taken off both netlists")
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1200, help="seconds")
    parser.add_argument("--sweep", action="store_true",
                        help="one sweep that lists every point apart, in place of a proof")
    args = parser.parse_args()

    # eqcheck refuses paths through links, and inputs in its working folder
    work = args.out.resolve()
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    for role, path in (("golden", args.golden), ("candidate", args.candidate)):
        text = path.read_text()
        if args.remove_port:
            text = without_ports(text, args.top, args.remove_port)
        (inputs / f"{role}.v").write_text(text)

    job = [
        "input_paths: ['in/golden.v', 'in/candidate.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(str(library.resolve()) for library in args.lib)}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
        "registers: paired",
        f"clock: {yaml_list(args.clock)}",
        f"constants: {yaml_map(args.hold)}",
        "control_rule: off",
        f"ignored_cells: {yaml_list(args.ignore_cell)}",
        "max_reported_differences: 1000",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    if args.sweep:
        job.append("search: points")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # only 0 is a proof; with 1 the report names the points apart, which may
    # be only the first of them
    with open(work / "run.log", "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    points = set()
    if args.sweep:
        # a sweep ends in exit 2 with the points left as its reason, or in 0;
        # an undecided point or any other reason is no answer
        report = json.loads((work / "report.json").read_text())
        if result.returncode == 2:
            reasons = report.get("reasons", [])
            undecided = [reason for reason in reasons if reason.get("code") != "points-left"]
            detail = " ".join(reason.get("detail", "") for reason in reasons)
            if undecided or not reasons or " 0 are not decided" not in detail:
                print(f"eco prove: the sweep left points undecided, see {work / 'eqcheck.log'}")
                sys.exit(2)
            listed = 0
            for reason in reasons:
                listed += len(reason.get("objects", []))
                for item in reason.get("objects", []):
                    kind, _, point = item.partition(" ")
                    if kind != "differs":
                        print(f"eco prove: the sweep gave an unknown object {item!r}")
                        sys.exit(2)
                    points.add(point.rsplit(":", 1)[0])
            if listed != sum(reason.get("objects_count", 0) for reason in reasons):
                print("eco prove: the sweep's list of points is cut short")
                sys.exit(2)
            result.returncode = 1 if points else 2
    elif result.returncode == 1:
        report = json.loads((work / "report.json").read_text())
        found = report.get("comparison", {}).get("differences", []) + report.get("diagnosis", {}).get("failing", [])
        for item in found:
            points.add(item["golden"].rsplit(":", 1)[0])
        if not points:
            print(f"eco prove: eqcheck found a difference but named no point, see {work / 'eqcheck.log'}")
            sys.exit(2)
    (work / "differs.txt").write_text("".join(f"{point}\n" for point in sorted(points)))
    verdict = {0: "equal", 1: f"{len(points)} points apart", 2: "no answer"}.get(result.returncode, "refused or failed")
    print(f"eco prove: {verdict} (exit {result.returncode}), see {work / 'eqcheck.log'}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
