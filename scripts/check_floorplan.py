#!/usr/bin/env python3
import argparse
import importlib.util
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# the fullest netlist routed clean on the frozen outline started at 60.4%
UTILIZATION_CEILING = 0.61
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
ORIENTATIONS = {"N": "R0", "FN": "MY"}
SCAN_CHAINS = [("clk", 7), ("reg_clk", 1)]
SYNC_FIRST_STAGE = "stage1"
SCAN_ENABLE_FANOUT = 100
REGIONS = {
    "entry store": ("fakeram_256x128", r"u_entry\W.*u_store_bank", 4, "north-west"),
    "entry links": ("fakeram7_256x32", r"u_entry\W.*u_links_bank", 4, "south-east"),
    "group table": ("fakeram_256x64", r"u_group\W.*u_table_bank", 8, "south-east"),
    "flow table": ("fakeram7_256x32", r"u_flow\W.*u_table_bank", 4, "south-west"),
}


def load_floorplan_rules():
    spec = importlib.util.spec_from_file_location("floorplan", ROOT / "flow" / "floorplan.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"units": 1000, "die": [], "components": {}, "pins": {}, "nets": {},
              "special_layers": {}, "blockages": [], "rows": []}
    text = Path(path).read_text()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design["units"] = int(match.group(1))
    units = design["units"]
    match = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if match:
        points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        design["die"] = points

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / units, y / units, (x + count_x * max(step_x, 1)) / units,
                               (y + count_y * max(step_y, 1)) / units))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [entry.strip() for entry in re.split(r";\s*\n", match.group(1)) if entry.strip().startswith("-")]

    for entry in section("COMPONENTS"):
        words = entry.split()
        match = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        place = None
        if match:
            place = (int(match.group(2)) / units, int(match.group(3)) / units, match.group(4))
        design["components"][unescape(words[1])] = {"master": words[2], "place": place}

    for entry in section("PINS"):
        words = entry.split()
        pin = {"net": None, "direction": None, "layer": None, "rect": None, "place": None, "special": "+ SPECIAL" in entry}
        match = re.search(r"\+\s*NET\s+(\S+)", entry)
        pin["net"] = unescape(match.group(1)) if match else None
        match = re.search(r"\+\s*DIRECTION\s+(\S+)", entry)
        pin["direction"] = match.group(1) if match else None
        match = re.search(r"\+\s*LAYER\s+(\S+)\s*(?:MASK\s+\d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match:
            pin["layer"] = match.group(1)
            pin["rect"] = tuple(int(value) / units for value in match.groups()[1:])
        match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if match:
            pin["place"] = (int(match.group(2)) / units, int(match.group(3)) / units, match.group(4))
        design["pins"][unescape(words[1])] = pin

    for entry in section("NETS"):
        words = entry.split()
        connections = [(unescape(component), pin) for component, pin in
                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
        design["nets"][unescape(words[1])] = {"connections": connections, "layers": layers}

    for entry in section("SPECIALNETS"):
        words = entry.split()
        design["special_layers"][unescape(words[1])] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))

    for entry in section("BLOCKAGES"):
        if "PLACEMENT" not in entry:
            continue
        for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            x1, y1, x2, y2 = (int(value) / units for value in rect)
            design["blockages"].append({"soft": "SOFT" in entry, "rect": (x1, y1, x2, y2)})
    return design


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def macro_box(component, masters):
    x, y, _ = component["place"]
    width, height = masters[component["master"]]["size"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {len(problems)} problem(s)")
            for problem in problems[:12]:
                print(f"     {problem}")
            if len(problems) > 12:
                print(f"     and {len(problems) - 12} more")
        else:
            self.passed += 1
            print(f"PASS {name}{': ' + detail if detail else ''}")


def polygon_setting(settings, name):
    values = [float(value) for value in settings.get(name, "").split()]
    return list(zip(values[0::2], values[1::2]))


def same_points(first, second):
    return len(first) == len(second) and all(
        abs(x1 - x2) < 1e-3 and abs(y1 - y2) < 1e-3 for (x1, y1), (x2, y2) in zip(sorted(first), sorted(second)))


def check_outline(report, design, settings, masters, netlist_instances, frozen_side):
    problems = []
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    side = xs[-1] - xs[0]
    expected = [(0, 0), (side, 0), (side, side / 2), (side / 2, side / 2), (side / 2, side), (0, side)]
    if len(die) != 6 or ys[-1] - ys[0] != side or sorted(die) != sorted(expected):
        problems.append(f"die is not a square less its north-east quarter: {die}")
    if not same_points(die, polygon_setting(settings, "DIE_AREA")):
        problems.append(f"die {die} is not the DIE_AREA of the flow settings")
    if abs(side - frozen_side) > 1e-3:
        problems.append(f"die side {side:.2f} um, the outline is frozen at {frozen_side:.2f} um")
    report.item("outline", problems, f"frozen L of {side:.2f} um, notch {side / 2:.2f} um square, "
                f"{polygon_area(die):.1f} um2 ({side * side:.1f} um2 bounding box)")

    problems = []
    core = polygon_setting(settings, "CORE_AREA")
    if len(core) != 6:
        report.item("starting utilization", ["no L-shaped CORE_AREA in the flow settings"])
        return
    for row in design["rows"]:
        ends = [(row[0] + 1e-3, row[1] + 1e-3), (row[2] - 1e-3, row[1] + 1e-3)]
        if not all(inside_polygon(x, y, core) for x, y in ends):
            problems.append(f"row {row} leaves the core")
            break
    cells = sum(masters[master]["size"][0] * masters[master]["size"][1] for master in netlist_instances)
    utilization = cells / polygon_area(core)
    if utilization > UTILIZATION_CEILING:
        problems.append(f"starting utilization {100 * utilization:.2f}% of the L core is over the ceiling "
                        f"of {100 * UTILIZATION_CEILING:.0f}%")
    report.item("starting utilization", problems, f"{100 * utilization:.2f}% of the L core "
                f"({polygon_area(core):.0f} um2), ceiling {100 * UTILIZATION_CEILING:.0f}%")


def inside_polygon(x, y, polygon):
    inside = False
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            inside = not inside
    return inside


def check_macros(report, design, masters, halo, rules):
    side = max(x for x, _ in design["die"])
    half = side / 2
    quarters = {"north-west": (0, half, half, side), "south-west": (0, 0, half, half),
                "south-east": (half, 0, side, half)}
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}

    problems = []
    for name, component in macros.items():
        if component["place"] is None:
            problems.append(f"{name} is not placed")
        elif component["place"][2] not in ORIENTATIONS:
            problems.append(f"{name} is {component['place'][2]}, only N (R0) and FN (MY) keep the M4 pins usable")
    report.item("macro orientation", problems, f"{len(macros)} macros R0 or MY")
    placed = {name: component for name, component in macros.items() if component["place"]}

    problems = []
    for region, (master, pattern, count, quarter) in REGIONS.items():
        members = [name for name, component in placed.items()
                   if component["master"] == master and re.search(pattern, name)]
        if len(members) != count:
            problems.append(f"{region}: {len(members)} macros of {master}, {count} planned")
        for name in members:
            box = macro_box(placed[name], masters)
            q = quarters[quarter]
            if not (box[0] >= q[0] - 1e-6 and box[1] >= q[1] - 1e-6 and box[2] <= q[2] + 1e-6 and box[3] <= q[3] + 1e-6):
                problems.append(f"{name} ({region}) lies outside the {quarter} quarter")
    report.item("macro regions", problems)

    # keep-outs: no macro overlaps another, no cell enters a halo, the pin
    # edge of every macro faces room, and each pin channel has a soft blockage
    problems = []
    boxes = {name: macro_box(component, masters) for name, component in placed.items()}
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                problems.append(f"{first} overlaps {second}")
    for name, box in boxes.items():
        x, y, orientation = placed[name]["place"]
        pin_edge = box[0] if orientation == "N" else box[2]
        master = masters[placed[name]["master"]]
        needed = rules.channel_width(master, master["size"][1])
        facing = [other for other, other_box in boxes.items() if other != name
                  and other_box[1] < box[3] and box[1] < other_box[3]
                  and ((orientation == "N" and other_box[2] <= pin_edge + 1e-6 and pin_edge - other_box[2] < needed - 1e-6)
                       or (orientation == "FN" and other_box[0] >= pin_edge - 1e-6 and other_box[0] - pin_edge < needed - 1e-6))]
        if facing:
            problems.append(f"pin edge of {name} is closer than {needed:.3f} um to {facing[0]}")
        grown = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
        for other, component in design["components"].items():
            if other in macros or component["place"] is None or component["master"] not in masters:
                continue
            cx, cy, _ = component["place"]
            width, height = masters[component["master"]]["size"]
            if overlaps(grown, (cx, cy, cx + width, cy + height)):
                problems.append(f"{other} stands in the {halo} um halo of {name}")
                break
    soft = [blockage["rect"] for blockage in design["blockages"] if blockage["soft"]]
    channels = 0
    flow_table = REGIONS["flow table"]
    for name, box in boxes.items():
        # the flow-table columns hold the context table between them
        if placed[name]["place"][2] != "FN" or re.search(flow_table[1], name):
            continue
        partner = [other for other, other_box in boxes.items() if placed[other]["place"][2] == "N"
                   and other_box[1] == box[1] and 0 < other_box[0] - box[2] < 4 * rules.channel_width(
                       masters[placed[name]["master"]], box[3] - box[1])]
        if not partner:
            continue
        channels += 1
        channel = (box[2], box[1], boxes[partner[0]][0], box[3])
        if not any(overlaps(channel, rect) for rect in soft):
            problems.append(f"pin channel between {name} and {partner[0]} has no soft blockage")
    report.item("keep-outs and halos", problems, f"halo {halo} um, {channels} pin channels with soft blockages")


def check_pins(report, design, orders):
    side = max(x for x, _ in design["die"])
    half = side / 2
    problems = []
    sides = {"west": lambda r: abs(r[0]) < 1e-3,
             "notch": lambda r: abs(r[2] - half) < 1e-3 and r[1] >= half - 1e-3,
             "south": lambda r: abs(r[1]) < 1e-3}
    listed = set()
    for edge, names in orders.items():
        listed.update(names)
        last = None
        for name in names:
            pin = design["pins"].get(name)
            if pin is None or pin["rect"] is None or pin["place"] is None:
                problems.append(f"{name} is not placed")
                continue
            x, y, _ = pin["place"]
            rect = (x + pin["rect"][0], y + pin["rect"][1], x + pin["rect"][2], y + pin["rect"][3])
            if not sides[edge](rect):
                problems.append(f"{name} at ({x:.2f}, {y:.2f}) is off the {edge} edge")
            if pin["layer"] not in SIGNAL_LAYERS:
                problems.append(f"{name} is on {pin['layer']}")
            position = x if edge == "south" else y
            if last is not None and position <= last:
                problems.append(f"{name} breaks the {edge} pin order")
            last = position
    for name, pin in design["pins"].items():
        if not pin["special"] and pin["net"] not in ("VDD", "VSS") and name not in listed:
            problems.append(f"{name} is in no pin order")
    count = sum(len(names) for names in orders.values())
    report.item("pin sides", problems, f"{count} pins: core fabric west, packet input on the notch, the rest south")


def check_scan(report, design):
    components = design["components"]
    drivers = {}
    loads = {}
    for net, data in design["nets"].items():
        for component, pin in data["connections"]:
            if component == "PIN":
                port = design["pins"].get(pin, {})
                if port.get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
            elif pin in ("Y", "QN", "GCLK", "Q", "H", "L"):
                drivers[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))
    pins_of = {}
    for net, data in design["nets"].items():
        for component, pin in data["connections"]:
            pins_of.setdefault(component, {})[pin] = net

    def is_repeater(component):
        master = components.get(component, {}).get("master", "")
        return master.startswith(("BUF", "INV", "HB"))

    def clock_root(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            component, pin = driver
            if component == "PIN":
                return pin
            master = components[component]["master"]
            if master.startswith("ICG"):
                net = pins_of[component].get("CLK")
            elif is_repeater(component):
                net = pins_of[component].get("A")
            else:
                return None
        return None

    def next_hops(net):
        hops = []
        for component, pin in loads.get(net, []):
            if component != "PIN" and is_repeater(component) and pin == "A":
                hops += next_hops(pins_of[component].get("Y"))
            else:
                hops.append((component, pin))
        return hops

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in components.items() if re.match(r"(DFF|DHL|DLL)", component["master"])]
    problems = [f"{name} was not swapped for a scan flop" for name in plain[:4]]
    chained = set()
    chain = 0
    lengths = []
    for clock, count in SCAN_CHAINS:
        for _ in range(count):
            net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
            members = []
            end = None
            while net is not None:
                hops = [hop for hop in next_hops(net) if hop[1] in ("SI",) or hop[0] == "PIN"]
                scan_hops = [hop for hop in hops if hop[1] == "SI"]
                ports = [hop[1] for hop in hops if hop[0] == "PIN" and hop[1].startswith("scan_out")]
                if ports:
                    end = ports[0]
                    break
                if len(scan_hops) != 1:
                    problems.append(f"chain {chain} forks or stops after {len(members)} flops")
                    break
                flop = scan_hops[0][0]
                if flop in chained or flop in members:
                    problems.append(f"chain {chain} meets {flop} twice")
                    break
                members.append(flop)
                net = pins_of[flop].get("QN")
            if end != f"scan_out[{chain}]":
                problems.append(f"chain {chain} from scan_in[{chain}] ends on {end}")
            roots = {clock_root(pins_of[flop].get("CLK")) for flop in members}
            if members and roots != {clock}:
                problems.append(f"chain {chain} is clocked from {sorted(str(root) for root in roots)}, not {clock} alone")
            if members:
                leaf = re.split(r"[./]", members[-1])[-1]
                leaf = re.sub(r"\$.*$", "", leaf)
                leaf = re.sub(r"\[\d+\]$", "", leaf)
                if leaf == SYNC_FIRST_STAGE:
                    problems.append(f"chain {chain} ends on the synchronizer first stage {members[-1]}")
            chained.update(members)
            lengths.append(len(members))
            chain += 1
    missing = flops - chained
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")

    # scan_en reaches every scan enable through a buffer tree
    enable_net = design["pins"].get("scan_en", {}).get("net")
    reached = set()
    widest = 0
    pending = [enable_net] if enable_net else []
    while pending:
        net = pending.pop()
        fanout = loads.get(net, [])
        widest = max(widest, len(fanout))
        for component, pin in fanout:
            if component != "PIN" and is_repeater(component):
                pending.append(pins_of[component].get("Y"))
            elif pin == "SE":
                reached.add(component)
    if flops - reached:
        problems.append(f"{len(flops - reached)} scan enables are not driven from scan_en through buffers")
    if widest > SCAN_ENABLE_FANOUT:
        problems.append(f"a scan_en net drives {widest} pins, more than {SCAN_ENABLE_FANOUT}: no buffer tree")
    report.item("scan chains", problems, f"{chain} chains of {lengths} flops, scan_en fanout at most {widest}")


def check_layers(report, design, settings, pdn):
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, signals stop at M7")
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        problems.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    for net, data in design["nets"].items():
        above = data["layers"] - set(SIGNAL_LAYERS)
        if above:
            problems.append(f"signal net {net} is routed on {sorted(above)}")
            break
    grid = re.search(r"define_pdn_grid\s+-name\s+core\b.*?-pins\s+\{([^}]*)\}", pdn)
    if not grid or sorted(grid.group(1).split()) != SUPPLY_LAYERS:
        problems.append("the core grid does not make its M8 and M9 straps the supply pins")
    for net in ("VDD", "VSS"):
        layers = design["special_layers"].get(net, set())
        if not set(SUPPLY_LAYERS) <= layers:
            problems.append(f"{net} has no mesh on {', '.join(sorted(set(SUPPLY_LAYERS) - layers))}")
        pins = [pin["layer"] for pin in design["pins"].values() if pin["net"] == net]
        if pins and not set(pins) <= set(SUPPLY_LAYERS):
            problems.append(f"{net} has pins on {sorted(set(pins) - set(SUPPLY_LAYERS))}")
    report.item("routing layers", problems, "signals on M1 to M7, supply mesh and pins on M8 and M9")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, before scan swap")
    parser.add_argument("--settings", action="append", required=True, help="make files with the flow settings")
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--pins", required=True, help="folder of the pin order files")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    rules = load_floorplan_rules()
    masters = rules.read_lefs(args.lef)
    instances, _ = rules.read_netlist(args.netlist, "wqm", masters)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    orders = {"west": rules.read_order(Path(args.pins) / "core_fabric.order"),
              "notch": rules.read_order(Path(args.pins) / "packet_input.order"),
              "south": rules.read_order(Path(args.pins) / "south.order")}
    halo = float(settings.get("MACRO_ROWS_HALO_X", "0"))

    report = Report()
    check_outline(report, design, settings, masters, [master for master, _ in instances], rules.FROZEN_SIDE)
    check_macros(report, design, masters, halo, rules)
    check_pins(report, design, orders)
    check_scan(report, design)
    check_layers(report, design, settings, Path(args.pdn).read_text())
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
