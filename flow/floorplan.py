#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

TARGET_UTILIZATION = 0.52

# The die side was fixed at RTL freeze from the starting utilization of the
# frozen netlist (51.95% of the L core), so later netlists keep the outline.
FROZEN_SIDE = 238.14

# the asap7 row, and the step at which the rows (0.27) and the M4 tracks
# that the macro pins sit on (0.048) agree
ROW_HEIGHT = 0.27
MACRO_Y_STEP = 2.16
MACRO_X_STEP = 0.432
CORE_MARGIN = 2.16

# keep-out ring of cut rows around every macro
HALO = 1.08

# every macro input needs about 50 ps of hold at each corner, which is
# about five buffers an input, placed in the pin channel
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER_AREA = 0.08748
CHANNEL_CELL_DENSITY = 0.5

# half the pin wires leave a channel lengthwise on M3, M5 and M7, the rest
# climb over the macros, which block only M1 to M4
LENGTHWISE_SHARE = 0.5
VERTICAL_TRACKS_PER_UM = 1 / 0.036 + 1 / 0.048 + 1 / 0.064
TRACK_USE = 0.5

# the data pins beside the entry store keep their port registers and skid
# buffers between the pins and the macros, within 50 um of the pin: one
# register and two skid entries an input, one register an output
PORT_CELL_DENSITY = 0.5
FLOP_AREA = 0.2916

# the context table sits between the flow-table columns
CONTEXT_CELL_DENSITY = 0.6
CONTEXT_UNIT = "u_context"

# pins: M4 on the vertical edges, M5 on the south edge
PIN_SIZE = {"M4": (0.24, 0.024), "M5": (0.024, 0.24)}
PIN_TRACK = {"M4": 0.048, "M5": 0.048}
PIN_OFFSET = {"M4": 0.012, "M5": 0.012}
EDGE_CLEARANCE = 4.32

BANKS = {
    "entry_store": ("fakeram_256x128", "*u_entry*u_store_bank*", 4),
    "entry_links": ("fakeram7_256x32", "*u_entry*u_links_bank*", 4),
    "group_table": ("fakeram_256x64", "*u_group*u_table_bank*", 8),
    "flow_table": ("fakeram7_256x32", "*u_flow*u_table_bank*", 4),
}


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "inputs": 0, "outputs": 0}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "name": words[1]}
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] == "SIGNAL" and pin["direction"] == "INPUT":
                    masters[name]["inputs"] += 1
                elif pin["use"] == "SIGNAL" and pin["direction"] == "OUTPUT":
                    masters[name]["outputs"] += 1
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_netlist(path, top, masters):
    instances = []
    ports = []
    module = None
    text = Path(path).read_text()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\])?\s*(.+?);")
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1].split("(")[0]
            continue
        if words[0] == "endmodule":
            module = None
            continue
        if module != top:
            continue
        match = declaration.match(line)
        if match:
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.append((f"{name}[{bit}]", match.group(1)))
                else:
                    ports.append((name, match.group(1)))
            continue
        match = instance.match(line)
        if match and match.group(1) in masters:
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not instances:
        sys.exit(f"floorplan: no cells of module {top} in {path}")
    return instances, ports


def read_order(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]


def channel_width(master, height):
    pins = 2 * (master["inputs"] + master["outputs"])
    routing = pins * LENGTHWISE_SHARE / (VERTICAL_TRACKS_PER_UM * TRACK_USE)
    cells = 2 * master["inputs"] * HOLD_BUFFERS_PER_INPUT * HOLD_BUFFER_AREA / (height * CHANNEL_CELL_DENSITY)
    return snap_up(2 * HALO + max(routing, cells), MACRO_X_STEP)


def spread(names, start, end, layer):
    # pins evenly over [start, end], each on a track of its layer
    track = PIN_TRACK[layer]
    pitch = snap_down((end - start) / max(len(names), 1), track)
    if pitch < 2 * track:
        sys.exit(f"floorplan: {len(names)} pins do not fit between {start:.2f} and {end:.2f} um")
    first = snap_up(start + pitch / 2 - PIN_OFFSET[layer], track) + PIN_OFFSET[layer]
    return [(name, first + index * pitch) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="wqm")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pins", required=True, help="folder of the pin order files")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, macros.tcl and pins.tcl")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    instances, ports = read_netlist(args.netlist, args.top, masters)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # synthesized area, standard cells and macros
    cell_area = 0.0
    macro_area = 0.0
    macro_count = {}
    for master_name, instance_name in instances:
        master = masters[master_name]
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += width * height
            macro_count[master_name] = macro_count.get(master_name, 0) + 1
        else:
            cell_area += width * height

    # the outline: a square die of side D less its north-east quarter,
    # and a core inset by the margin, whose L has (D - 2m)^2 - (D/2)^2
    core_target = (cell_area + macro_area) / TARGET_UTILIZATION
    margin = CORE_MARGIN
    side = (4 * margin + math.sqrt(4 * margin * margin + 3 * core_target)) / 1.5
    side = round(side / (2 * ROW_HEIGHT)) * 2 * ROW_HEIGHT
    if FROZEN_SIDE:
        side = FROZEN_SIDE
    half = side / 2
    core_area = (side - 2 * margin) ** 2 - half ** 2
    utilization = (cell_area + macro_area) / core_area
    corner = half - margin
    core_low, core_high = margin, side - margin

    die = [(0, 0), (side, 0), (side, half), (half, half), (half, side), (0, side)]
    core = [(core_low, core_low), (core_high, core_low), (core_high, corner),
            (corner, corner), (corner, core_high), (core_low, core_high)]

    # macro banks as the netlist has them
    for master_name in {master for master, _, _ in BANKS.values()}:
        expected = sum(count for master, _, count in BANKS.values() if master == master_name)
        if macro_count.get(master_name, 0) != expected:
            sys.exit(f"floorplan: {macro_count.get(master_name, 0)} instances of {master_name}, {expected} planned")

    store = masters["fakeram_256x128"]
    group = masters["fakeram_256x64"]
    small = masters["fakeram7_256x32"]
    store_width, store_height = store["size"]
    group_width, group_height = group["size"]
    small_width, small_height = small["size"]

    store_channel = channel_width(store, store_height)
    group_channel = channel_width(group, group_height)
    small_channel = channel_width(small, small_height)

    slots = {region: [] for region in BANKS}
    soft = []

    # west strip for the port registers of the data pins
    fabric = read_order(Path(args.pins) / "core_fabric.order")
    fabric_data = [name for name in fabric if "_data[" in name]
    fabric_control = [name for name in fabric if "_data[" not in name]
    directions = dict(ports)
    data_inputs = sum(1 for name in fabric_data if directions.get(name) == "input")
    port_flops = 3 * data_inputs + len(fabric_data) - data_inputs
    fabric_strip = snap_up(port_flops * FLOP_AREA / (PORT_CELL_DENSITY * store_height), MACRO_X_STEP)

    # north-west quarter: entry store as two mirrored pairs, pins facing
    # the shared channel, set back from the west edge by the fabric strip
    x = snap_up(core_low + fabric_strip, MACRO_X_STEP)
    top = snap_down(core_high - HALO - MACRO_Y_STEP, MACRO_Y_STEP)
    y = top - store_height
    for _ in range(2):
        slots["entry_store"].append((x, y, "MY"))
        soft.append((x + store_width + HALO, y, x + store_width + store_channel - HALO, y + store_height))
        x += store_width + store_channel
        slots["entry_store"].append((x, y, "R0"))
        x += store_width
    store_east = x
    if store_east > corner - HALO:
        sys.exit(f"floorplan: entry store ends at {store_east:.2f} um, past the notch at {corner:.2f} um")

    # south-east quarter: group table and links in two rows of mirrored
    # column pairs, flush with the east edge, channels open onto the
    # street between the rows that leads west into the hub
    row_pairs = [(group_width, group_channel, "group_table"),
                 (small_width, small_channel, "entry_links"),
                 (group_width, group_channel, "group_table")]
    row_width = sum(2 * width + channel for width, channel, _ in row_pairs)
    row_west = snap_down(core_high - row_width, MACRO_X_STEP)
    if row_west < corner + HALO:
        sys.exit(f"floorplan: south-east rows need {row_width:.2f} um, the quarter has {core_high - corner:.2f} um")
    north_row = snap_down(corner - HALO - MACRO_Y_STEP - group_height, MACRO_Y_STEP)
    south_row = snap_up(core_low, MACRO_Y_STEP)
    for y in (north_row, south_row):
        x = row_west
        for width, channel, region in row_pairs:
            slots[region].append((x, y, "MY"))
            soft.append((x + width + HALO, y, x + width + channel - HALO, y + group_height))
            x += width + channel
            slots[region].append((x, y, "R0"))
            x += width

    # south-west side of the inner corner: the flow table in two columns
    # of two, pins facing the context table between them
    context_area = sum(masters[m]["size"][0] * masters[m]["size"][1]
                       for m, name in instances if name.startswith(CONTEXT_UNIT) and masters[m]["class"] != "BLOCK")
    context_width = max(small_channel, context_area / (CONTEXT_CELL_DENSITY * 2 * small_height))
    context_width = snap_up(context_width, MACRO_X_STEP)
    column_top = snap_down(corner - HALO - MACRO_Y_STEP, MACRO_Y_STEP)
    east_column = snap_down(corner - HALO - small_width, MACRO_X_STEP)
    west_column = snap_down(east_column - context_width - small_width, MACRO_X_STEP)
    # stacked macros keep a gap, or the pins at their ends lose access
    stack_gap = snap_up(2 * HALO, MACRO_Y_STEP)
    for y in (column_top - small_height, column_top - 2 * small_height - stack_gap):
        slots["flow_table"].append((west_column, y, "MY"))
        slots["flow_table"].append((east_column, y, "R0"))
    if west_column < core_low + fabric_strip:
        sys.exit("floorplan: flow-table columns reach the fabric strip")

    # pins: fabric data beside the entry store, requests and grants below
    # it down to the inner corner
    pins = []
    pins += [(name, "M4", 0.0, y) for name, y in
             spread(fabric_data, corner, core_high - EDGE_CLEARANCE, "M4")]
    control_low = corner - (core_high - EDGE_CLEARANCE - corner) * len(fabric_control) / max(len(fabric_data), 1)
    pins += [(name, "M4", 0.0, y) for name, y in
             spread(fabric_control, snap_down(control_low, PIN_TRACK["M4"]), corner, "M4")]
    packet = read_order(Path(args.pins) / "packet_input.order")
    pins += [(name, "M4", half, y) for name, y in
             spread(packet, half + EDGE_CLEARANCE, side - EDGE_CLEARANCE, "M4")]
    south = read_order(Path(args.pins) / "south.order")
    pins += [(name, "M5", x, 0.0) for name, x in
             spread(south, EDGE_CLEARANCE, half, "M5")]

    placed = [name for name, _, _, _ in pins]
    missing = sorted(set(directions) - set(placed))
    unknown = sorted(set(placed) - set(directions))
    twice = sorted({name for name in placed if placed.count(name) > 1})
    if missing or unknown or twice:
        sys.exit(f"floorplan: pin orders miss {missing[:8]}, name unknown ports {unknown[:8]}, repeat {twice[:8]}")

    def polygon(points):
        return " ".join(f"{x:.3f} {y:.3f}" for x, y in points)

    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = {polygon(die)}\n"
        f"export CORE_AREA = {polygon(core)}\n"
        f"export MACRO_ROWS_HALO_X = {HALO}\n"
        f"export MACRO_ROWS_HALO_Y = {HALO}\n"
        f"export MACRO_PLACE_HALO = {HALO} {HALO}\n")

    lines = ["set block [ord::get_db_block]", "set units [$block getDbUnitsPerMicron]", ""]
    lines += [
        "proc place_banks {pattern master slots} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {",
        "      regexp {(\\d+)\\D*$} [$inst getName] -> bank",
        "      lappend found [list $bank $inst]",
        "    }",
        "  }",
        "  if {[llength $found] != [llength $slots]} {",
        "    error \"[llength $found] macros match $pattern, [llength $slots] places planned\"",
        "  }",
        "  foreach entry [lsort -integer -index 0 $found] slot $slots {",
        "    lassign $slot x y orientation",
        "    set inst [lindex $entry 1]",
        "    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact",
        "    $inst setPlacementStatus FIRM",
        "  }",
        "}",
        "",
    ]
    labels = {"entry_store": "entry store", "entry_links": "entry links",
              "group_table": "group table", "flow_table": "flow table"}
    for region, (master_name, pattern, _) in BANKS.items():
        lines.append(f"# {labels[region]}")
        places = " ".join(f"{{{x:.3f} {y:.3f} {orientation}}}" for x, y, orientation in slots[region])
        lines.append(f"place_banks {{{pattern}}} {master_name} {{{places}}}")
        lines.append("")
    lines.append("# pin channels, kept for hold buffers and port wiring")
    for x1, y1, x2, y2 in soft:
        lines.append(f"[odb::dbBlockage_create $block [expr round({x1:.3f} * $units)] [expr round({y1:.3f} * $units)]"
                     f" [expr round({x2:.3f} * $units)] [expr round({y2:.3f} * $units)]] setSoft")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    lines = []
    for name, layer, x, y in pins:
        width, height = PIN_SIZE[layer]
        if layer == "M4":
            x = x + width / 2 if x == 0.0 else x - width / 2
        else:
            y = y + height / 2
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-pin_size {{{width} {height}}}")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    print(f"standard cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")
    print(f"die {side:.2f} um square less its north-east quarter, core L {core_area:.1f} um2, "
          f"utilization {100 * utilization:.2f}%")
    print(f"channels: entry store {store_channel:.3f} um, group table {group_channel:.3f} um, "
          f"links and flow {small_channel:.3f} um; fabric strip {fabric_strip:.3f} um; context gap {context_width:.3f} um")


if __name__ == "__main__":
    main()
