#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# macro groups of the floorplan, by instance name
GROUPS = [
    ("entry store", r"^u_entry\.u_store_bank\d+\.u_macro$", "#8db3e2"),
    ("entry links", r"^u_entry\.u_links_bank\d+\.u_macro$", "#c3d69b"),
    ("group table", r"^u_group\.u_table_bank\d+\.u_macro$", "#e6b9b8"),
    ("flow table", r"^u_flow\.u_table_bank\d+\.u_macro$", "#fac090"),
]

PIN_SIDES = [
    ("core fabric", "west", "#1f497d"),
    ("packet input", "notch", "#e36c09"),
    ("register port and scan", "south", "#7030a0"),
]

SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BIN = 4.0
CELL_SHADES = ["#eeeeee", "#d9d9d9", "#bfbfbf"]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path):
    die = []
    units = 1000.0
    components = []
    pins = []
    section = None
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = [(numbers[index] / units, numbers[index + 1] / units) for index in range(0, len(numbers), 2)]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components.append((words[1], words[2], float(match.group(1)) / units,
                                       float(match.group(2)) / units, match.group(3)))
            elif section == "PINS" and words[0] == "-":
                pin = {"name": words[1]}
                pins.append(pin)
            elif section == "PINS" and pin is not None and ("FIXED" in words or "PLACED" in words):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                pin["at"] = (numbers[0] / units, numbers[1] / units)
    if len(die) < 4:
        sys.exit(f"floorplan picture: {path} has no die outline")
    return die, components, pins


def read_order(path):
    return {line.strip() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(description="Picture of the floorplan: outline, macros, regions and pins.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pins", required=True, help="folder of the pin order files")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, components, pins = read_def(args.def_file)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wqm")
    styles = {}

    def layer(number, name, color, fill=True, width=1):
        index = layout.layer(number, 0, name)
        styles[index] = (color, fill, width)
        return index

    # labels are drawn as polygons, since the viewer keeps its own text at one size
    font = db.TextGenerator.default_generator()
    pending_labels = []

    def write(text, point, size, rotate=False):
        shape = font.text(text, layout.dbu, size)
        bounds = shape.bbox()
        shape.move(-bounds.center().x, -bounds.center().y)
        if rotate:
            shape.transform(db.Trans(db.Trans.R90))
        shape.move(round(point.x / layout.dbu), round(point.y / layout.dbu))
        pending_labels.append(shape)

    def box(x1, y1, x2, y2):
        return db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    # standard-cell density in bins, in three shades; the macros are the
    # only masters taller than a row
    cell_area = defaultdict(float)
    for name, master, x, y, orientation in components:
        if SKIPPED.match(master) or master not in sizes or sizes[master][1] > 1.0:
            continue
        width, height = sizes[master]
        cell_area[(int(x // BIN), int(y // BIN))] += width * height
    shade_layers = [layer(10 + index, f"cells {index}", color) for index, color in enumerate(CELL_SHADES)]
    for (column, row), area in cell_area.items():
        density = area / (BIN * BIN)
        level = 0 if density < 0.3 else 1 if density < 0.6 else 2
        top.shapes(shade_layers[level]).insert(box(column * BIN, row * BIN, (column + 1) * BIN, (row + 1) * BIN))

    # macros by group, with each group's extent as its region
    regions = layer(80, "regions", "#404040", fill=False, width=2)
    extents = {}
    macros = 0
    for label, pattern, color in GROUPS:
        index = layer(20 + len(extents), label, color, width=1)
        extent = db.DBox()
        for name, master, x, y, orientation in components:
            if re.match(pattern, name):
                width, height = sizes[master]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                shape = box(x, y, x + width, y + height)
                top.shapes(index).insert(shape)
                extent += shape
                macros += 1
        if extent.empty():
            sys.exit(f"floorplan picture: no macro matches {label}")
        extents[label] = extent

    # regions named in the floorplan table
    store = extents["entry store"]
    south_east = extents["group table"] + extents["entry links"]
    flow = extents["flow table"]
    side = max(x for x, _ in die)
    half = side / 2
    for extent in (store, south_east, flow):
        top.shapes(regions).insert(extent.enlarged(1.0, 1.0))
    label_size = side / 34
    placed_labels = [
        ("entry store", store.center()),
        ("group table and links", south_east.center()),
        ("flow table", db.DPoint(flow.center().x, flow.bottom - label_size)),
        ("issue and pipelines", db.DPoint((store.left + half) / 2 + side * 0.04, (store.bottom + flow.top) / 2)),
        ("packet-input buffer", db.DPoint(half + half / 2, half + half / 2)),
    ]
    for text, point in placed_labels:
        write(text, point, label_size)
    write("context", flow.center(), label_size * 0.8, rotate=True)

    # outline
    outline = layer(1, "outline", "#000000", fill=False, width=2)
    top.shapes(outline).insert(db.DPolygon([db.DPoint(x, y) for x, y in die]))

    # pins, drawn larger than they are, in the colour of their side
    orders = {side_name: read_order(Path(args.pins) / file) for side_name, file in
              (("west", "core_fabric.order"), ("notch", "packet_input.order"), ("south", "south.order"))}
    mark = side / 160
    for number, (label, side_name, color) in enumerate(PIN_SIDES):
        index = layer(40 + number, label, color)
        for pin in pins:
            if pin["name"] in orders[side_name] and "at" in pin:
                x, y = pin["at"]
                if side_name == "south":
                    shape = box(x - mark / 4, y, x + mark / 4, y + 2 * mark)
                elif side_name == "west":
                    shape = box(x, y - mark / 4, x + 2 * mark, y + mark / 4)
                else:
                    shape = box(x - 2 * mark, y - mark / 4, x, y + mark / 4)
                top.shapes(index).insert(shape)

    pin_label = label_size * 0.8
    write("core fabric", db.DPoint(-side * 0.025, (half + side) / 2), pin_label, rotate=True)
    write("packet input", db.DPoint(half + side * 0.025, (half + side) / 2), pin_label, rotate=True)
    write("register port and scan", db.DPoint(half / 2, -side * 0.025), pin_label)

    texts = layer(90, "labels", "#000000")
    for shape in pending_labels:
        top.shapes(texts).insert(shape)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (color, fill, width) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.source_cellview = 0
        # a darker frame keeps abutted macros apart
        rgb = int(color[1:], 16)
        darker = sum(int(((rgb >> shift) & 0xff) * 0.6) << shift for shift in (16, 8, 0))
        properties.frame_color = darker if fill and width == 1 and color not in CELL_SHADES else rgb
        properties.fill_color = int(color[1:], 16)
        properties.width = width
        properties.dither_pattern = 0 if fill else 1
        properties.name = layout.get_info(index).name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(-side * 0.05, -side * 0.05, side * 1.02, side * 1.02))
    view.save_image(args.png, args.width, args.width)
    print(f"floorplan picture: {macros} macros, {len(cell_area)} bins of cells, written to {args.png}")


if __name__ == "__main__":
    main()
