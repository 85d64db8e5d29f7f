#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

# first match wins, so the group pop loop takes links-to-group paths before
# the flow loop sees their links start; ends are matched with their pin, so
# that a macro's read address counts and its write data does not
READ_PINS = ["/addr_in*", "/ce_in"]
LOOPS = [
    ("class rotation loop",
     ["u_group.u_table_bank*", "u_group.u_write_buffer.*", "u_group.p3_*", "u_class.*"],
     ["u_class.*"] + ["u_group.u_table_bank*" + pin for pin in READ_PINS]),
    ("group pop loop",
     ["u_entry.u_links_bank*", "u_entry.u_links_buffer.*", "p3_entry*", "u_entry.p3_entry*",
      "p3_store_entry*", "u_entry.p3_store_entry*"],
     [bank + pin for bank in ("u_entry.u_links_bank*", "u_entry.u_store_bank*") for pin in READ_PINS]
     + ["u_group.*", "u_class.*"]),
    ("flow loop",
     ["u_flow.*", "u_entry.u_links_bank*", "u_entry.u_links_buffer.*"],
     ["u_context.*", "u_issue.done_queue*", "u_egress.ts_gnt*", "u_flow.u_write_buffer.*"]),
]

LINE = re.compile(r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((.+)\)\s*$")


class ReportError(Exception):
    pass


def loop_of(start, end):
    # a scan link carries no function, whatever registers it joins
    if split_pin(end)[1] == "SI":
        return "other"
    for name, starts, ends in LOOPS:
        if any(fnmatch.fnmatchcase(start, pattern) for pattern in starts) and \
                any(fnmatch.fnmatchcase(end, pattern) for pattern in ends):
            return name
    return "other"


def split_pin(name):
    if "/" in name:
        instance, pin = name.rsplit("/", 1)
        return instance, pin
    return name, None


def read_paths(path, kind):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    blocks = re.split(r"\n(?=Startpoint: )", path.read_text())
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        label = f"{path}: path {len(paths) + 1}"
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        path_type = re.search(r"^Path Type: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (start and end and path_type):
            raise ReportError(f"{label} lacks its start, end or type")
        if path_type.group(1) != kind:
            raise ReportError(f"{label} is of type {path_type.group(1)}, not {kind}")
        if "data arrival time" not in block or not slack:
            raise ReportError(f"{label} ({start.group(1)}) has no arrival or slack line")

        arrival = block.split("data arrival time")[0]
        lines = []
        for text in arrival.splitlines():
            match = LINE.match(text)
            if match:
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                lines.append({"fanout": int(fanout) if fanout else None, "cap": float(cap) if cap else None,
                              "delay": float(delay), "time": float(time), "pin": pin, "cell": cell})

        # the data path starts at the output of the start register or at the port
        first = None
        for index, line in enumerate(lines):
            instance, _ = split_pin(line["pin"])
            if instance == start.group(1) and line["fanout"] is not None:
                first = index
                break
        if first is None or split_pin(lines[-1]["pin"])[0] != end.group(1):
            raise ReportError(f"{label} ({start.group(1)}) has no data path from its start to its end")
        data = lines[first:]
        paths.append({"start": start.group(1), "end": end.group(1), "end_pin": data[-1]["pin"],
                      "slack": float(slack.group(1)),
                      "data": data, "total": data[-1]["time"] - (data[0]["time"] - data[0]["delay"])})
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


def read_derate(path, side):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    match = re.search(rf"^set_timing_derate -{side} ([\d.]+)\s*$", path.read_text(), re.M)
    if not match:
        raise ReportError(f"{path} sets no {side} derate on nets")
    return float(match.group(1))


def unescape(name):
    return name.replace("\\", "")


def read_nets(path, drivers):
    # only the nets of the given drivers, (instance, pin) or (port, None),
    # are kept from the parasitics
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    names = {}
    nets = {}
    with open(path) as spef:
        section = None
        net = None
        for text in spef:
            words = text.split()
            if not words:
                continue
            head = words[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if head == "*D_NET":
                section = "conn"
                net = {"total": float(words[2]), "pins": [], "caps": defaultdict(float), "res": [], "key": None}
                continue
            if section == "map" and head.startswith("*") and len(words) == 2 and head[1:].isdigit():
                names[head] = unescape(words[1])
                continue
            if net is None:
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                section = head[1:].lower()
                continue
            if head == "*END":
                if net["key"] is not None:
                    nets[net["key"]] = net
                net = None
                section = None
                continue
            if section == "conn" and head in ("*I", "*P"):
                node = words[1]
                if head == "*P":
                    instance, pin = names.get(node, node), None
                    role = "driver" if words[2] == "I" else "load"
                else:
                    instance, pin = node.rsplit(":", 1)
                    instance, pin = names.get(instance, instance), unescape(pin)
                    role = "driver" if words[2] == "O" else "load"
                net["pins"].append((node, instance, pin, role))
                if role == "driver" and (instance, pin) in drivers:
                    net["key"] = (instance, pin)
            elif section == "cap" and net["key"] is not None:
                # coupling counts as grounded, as the timer takes it
                net["caps"][words[1]] += float(words[-1])
            elif section == "res" and net["key"] is not None:
                net["res"].append((words[1], words[2], float(words[3])))
    return nets


def elmore(net, root, pin_cap, loads):
    graph = defaultdict(list)
    for a, b, ohms in net["res"]:
        graph[a].append((b, ohms))
        graph[b].append((a, ohms))
    caps = dict(net["caps"])
    for node in loads:
        caps[node] = caps.get(node, 0.0) + pin_cap

    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, ohms in graph[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    down = {node: caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        down[parent[node][0]] += down[node]
    delay = {root: 0.0}
    for node in order[1:]:
        above, ohms = parent[node]
        delay[node] = delay[above] + ohms * down[node]
    # ohm times pF is ps
    return {node: delay[node] / 1000.0 for node in loads if node in delay}


def wire_delays(path, nets, derate):
    data = path["data"]
    total = 0.0
    last = None
    wire_cap = 0.0
    load_cap = 0.0
    for index, line in enumerate(data[:-1]):
        if line["fanout"] is None:
            continue
        instance, pin = split_pin(line["pin"])
        key = (instance, None) if line["cell"] == "in" else (instance, pin)
        net = nets.get(key)
        if net is None:
            raise ReportError(f"no parasitics for the net driven by {line['pin']}")
        following = data[index + 1]
        load_instance, load_pin = split_pin(following["pin"])
        root = next((node for node, name, pin_name, role in net["pins"] if (name, pin_name) == key), None)
        # an inner cell shows only its output, so any of its inputs on the net
        # may be the one on the path
        loads = [node for node, name, pin_name, role in net["pins"]
                 if role == "load" and name == load_instance
                 and (following["fanout"] is not None or pin_name == load_pin)]
        if root is None or not loads:
            raise ReportError(f"the net of {line['pin']} does not reach {following['pin']} in the parasitics")
        sinks = [node for node, name, pin_name, role in net["pins"] if role == "load"]
        pin_cap = max(line["cap"] / 1000.0 - net["total"], 0.0) / max(len(sinks), 1)
        reached = elmore(net, root, pin_cap, sinks)
        if not any(node in reached for node in loads):
            raise ReportError(f"no resistor path from {line['pin']} to {following['pin']} in the parasitics")
        delay = max(reached.get(node, 0.0) for node in loads) * derate
        total += delay
        last = delay
        wire_cap += min(net["total"] * 1000.0, line["cap"])
        load_cap += line["cap"]
    return total, last, wire_cap / load_cap if load_cap > 0 else 0.0


def rows(paths, nets, derate):
    table = []
    worst_gap = 0.0
    for path in paths:
        wire, last, cap_share = wire_delays(path, nets, derate)
        worst_gap = max(worst_gap, abs(last - path["data"][-1]["delay"]))
        cells = [line for line in path["data"][1:] if line["fanout"] is not None]
        table.append((path["start"], path["end_pin"], 1000.0 * path["slack"], len(cells),
                      100.0 * wire / path["total"] if path["total"] > 0 else 0.0, 100.0 * cap_share,
                      loop_of(path["start"], path["end_pin"])))
    return table, worst_gap


def macro_slacks(timing, pattern):
    # the command's table of endpoints gives each one its worst path and
    # that path's start
    table = timing / "sta.tsv"
    if not table.is_file():
        raise ReportError(f"{table} is missing")
    worst = {}
    for text in table.read_text().splitlines():
        words = text.split("\t")
        if words[0] != "slack" or len(words) < 7 or words[2] not in ("setup", "hold"):
            continue
        if not any(fnmatch.fnmatchcase(split_pin(pin)[0], pattern) for pin in words[5:7]):
            continue
        slack = float(words[4])
        if words[2] not in worst or slack < worst[words[2]][0]:
            worst[words[2]] = (slack, words[6], words[5])
    if set(worst) != {"setup", "hold"}:
        raise ReportError(f"{table} has no setup or no hold path at a macro matching {pattern}")
    return worst


def rst(title, table):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "",
             "   * - Start", "     - End", "     - Slack (ps)", "     - Depth", "     - Wire delay",
             "     - Wire load", "     - Loop"]
    for start, end, slack, depth, share, cap_share, loop in table:
        lines += [f"   * - ``{start}``", f"     - ``{end}``", f"     - {slack:+.1f}", f"     - {depth}",
                  f"     - {share:.1f}%", f"     - {cap_share:.0f}%", f"     - {loop}"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run, with logic depth, "
                                                 "the wire share of the data path and the loop of each.")
    parser.add_argument("--signoff", required=True, help="the sign-off command's output folder of the level")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--corners", default="SS,TT,FF", help="corners for the slacks at the macros")
    parser.add_argument("--macro", default="*.u_macro", help="instance names of the SRAM macros")
    parser.add_argument("--out", help="file for the tables; standard output without one")
    args = parser.parse_args()

    folder = Path(args.signoff)
    sections = []
    try:
        for side, kind, corner, report in (("setup", "max", args.setup_corner, "setup.rpt"),
                                           ("hold", "min", args.hold_corner, "hold.rpt")):
            timing = folder / "timing" / args.mode / corner
            paths = sorted(read_paths(timing / report, kind), key=lambda path: path["slack"])[:args.count]
            derate = read_derate(timing / "effective.sdc", "late" if kind == "max" else "early")
            drivers = set()
            for path in paths:
                for line in path["data"][:-1]:
                    if line["fanout"] is not None:
                        instance, pin = split_pin(line["pin"])
                        drivers.add((instance, pin) if line["cell"] != "in" else (instance, None))
            nets = read_nets(folder / "parasitics" / f"{corner}.spef", drivers)
            table, gap = rows(paths, nets, derate)
            sections.append((side, corner, timing / report, table, gap))
        at_macros = [(corner, macro_slacks(folder / "timing" / args.mode / corner, args.macro))
                     for corner in args.corners.split(",")]
    except ReportError as error:
        sys.exit(f"path table: {error}")

    text = []
    for side, corner, report, table, gap in sections:
        text.append(rst(f"Worst {side} paths, {args.mode}, {corner}", table))
        text.append("")
        text.append(f"Read from ``{report.relative_to(folder)}``. The last net of each path, which the report "
                    f"gives alone, is estimated within {1000.0 * gap:.1f} ps.")
        text.append("")
    text += [f".. list-table:: Worst slack at the SRAM macros, {args.mode} (estimates)", "   :header-rows: 1", "",
             "   * - Corner", "     - Setup (ps)", "     - Path", "     - Hold (ps)", "     - Path"]
    for corner, worst in at_macros:
        text.append(f"   * - {corner}")
        for check in ("setup", "hold"):
            slack, start, end = worst[check]
            text += [f"     - {1000.0 * slack:+.1f}", f"     - ``{start}`` to ``{end}``"]
    text += ["", "Read from ``timing/{0}/CORNER/sta.tsv``, the worst path to each endpoint.".format(args.mode), ""]
    output = "\n".join(text)
    if args.out:
        Path(args.out).write_text(output)
    print(output)


if __name__ == "__main__":
    main()
