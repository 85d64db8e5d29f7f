#!/usr/bin/env python3
import argparse
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SESSION = """\
foreach lef {{{lefs}}} {{
  read_lef $lef
}}
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_def {def_file}
read_sdc {sdc}
set_propagated_clock [all_clocks]
{parasitics}
set out [open {table} w]
set macros [get_cells -hierarchical -filter "ref_name =~ {macro}"]
foreach clock [all_clocks] {{
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {{
    set cell [get_property [$pin instance] ref_name]
    set kind [expr {{[string match {macro} $cell] ? "macro" : "register"}}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $out "$name\t$kind\t[get_full_name $pin]\t$cell\t$early\t$late"
  }}
}}
foreach pin [get_pins -of_objects $macros -filter "is_clock"] {{
  puts $out "none\tmacro\t[get_full_name $pin]\t[get_property [$pin instance] ref_name]\t\t"
}}
close $out
"""


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def run_corner(corner, args, out):
    table = (out / f"{corner}.tsv").resolve()
    spef = dict(item.split("=", 1) for item in args.spef).get(corner)
    if spef:
        parasitics = f"read_spef {Path(spef).resolve()}"
    else:
        parasitics = f"define_process_corner -ext_model_index 0 X\nextract_parasitics -ext_model_file {Path(args.rcx).resolve()}"
    libs = [lib.split("=", 1)[1] for lib in args.lib if lib.split("=", 1)[0] == corner]
    script = SESSION.format(lefs=" ".join(str(Path(lef).resolve()) for lef in args.lef),
                            libs=" ".join(str(Path(lib).resolve()) for lib in libs),
                            def_file=Path(args.def_file).resolve(), sdc=Path(args.sdc).resolve(),
                            parasitics=parasitics, table=table, macro=args.macro)
    (out / f"{corner}.tcl").write_text(script)
    with open(out / f"{corner}.log", "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(out / f"{corner}.tcl")],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not table.exists():
        return corner, None
    rows = [line.split("\t") for line in table.read_text().splitlines()]
    return corner, rows


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay over all registers and macro clock pins.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--lib", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE; without one, parasitics are extracted")
    parser.add_argument("--rcx", help="extraction rules, where a corner has no SPEF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--macro", default="fakeram*", help="cell names of the macros")
    parser.add_argument("--max-skew", type=float, help="ps, over registers and macro clock pins of each clock")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    corners = sorted({lib.split("=", 1)[0] for lib in args.lib})
    with ThreadPoolExecutor(len(corners)) as pool:
        results = dict(pool.map(lambda corner: run_corner(corner, args, out), corners))

    failed = 0
    checks = 0
    report = []
    for corner in corners:
        rows = results[corner]
        checks += 1
        if rows is None:
            print(f"clock report: the {corner} session failed, see {out / (corner + '.log')}")
            failed += 1
            continue

        registers = {}
        macros = {}
        unclocked = []
        clocked_macros = set()
        for clock, kind, pin, cell, early, late in rows:
            if clock == "none":
                if pin not in clocked_macros:
                    unclocked.append(pin)
                continue
            early, late = number(early), number(late)
            if early is None or late is None:
                unclocked.append(pin)
                continue
            middle = (early + late) / 2
            if kind == "macro":
                clocked_macros.add(pin)
                macros.setdefault(clock, []).append((pin, cell, middle))
            else:
                registers.setdefault(clock, []).append((pin, cell, middle))

        for clock in sorted(registers):
            pins = registers[clock]
            times = [time for _, _, time in pins]
            mean = statistics.mean(times)
            low = min(pins, key=lambda item: item[2])
            high = max(pins, key=lambda item: item[2])
            report.append(f"{corner:5} {clock:8} {len(pins):5} registers, insertion {low[2]:6.1f} to {high[2]:6.1f} ps, "
                          f"mean {mean:6.1f}, skew {high[2] - low[2]:5.1f} ps")
            report.append(f"{'':14} earliest {low[0]}")
            report.append(f"{'':14} latest {high[0]}")
            own = macros.get(clock, [])
            for pin, cell, time in own:
                report.append(f"{'':14} {pin:40} {time:6.1f} ps, {time - mean:+6.1f} from the register mean")
            spread = times + [time for _, _, time in own]
            skew = max(spread) - min(spread)
            if own:
                report.append(f"{'':14} {len(own)} macros, skew over registers and macros {skew:5.1f} ps")
            if args.max_skew is not None:
                checks += 1
                if skew > args.max_skew:
                    report.append(f"{'':14} FAIL: skew {skew:.1f} ps is over {args.max_skew:.1f} ps")
                    failed += 1
        for pin in unclocked[:10]:
            report.append(f"{corner:5} FAIL: {pin} has no clock arrival")
        if unclocked:
            report.append(f"{corner:5} FAIL: {len(unclocked)} clock pins have no clock arrival")
            failed += 1

    text = "\n".join(report) + "\n"
    (out / "clock_report.txt").write_text(text)
    print(text, end="")
    print(f"{checks - failed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
