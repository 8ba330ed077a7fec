"""Layout maps of atmr

Draws the CSV files of scripts/layout_maps.tcl as two small PNGs: the
placed cells coloured by unit, and the global-route usage per tile with
the pin count. Run with the Python that has the klayout module:

    $PYTHON_EXE scripts/layout_maps.py MAP_DIR PREFIX [WIDTH]
"""

import csv
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = {
    "u_ref_loader": 0x1f77b4,
    "u_ref_store": 0x17becf,
    "u_warp": 0xd62728,
    "u_cost": 0x2ca02c,
    "u_search": 0x9467bd,
    "u_tpl_loader": 0xff7f0e,
    "u_cmd": 0x8c564b,
    "clock": 0x000000,
    "repair": 0xe377c2,
    "other": 0x7f7f7f,
}
USAGE_STEPS = [(0.5, 0xe0f0e0), (0.7, 0xa0d8a0), (0.85, 0xffd060), (1.0, 0xff8000), (99.0, 0xd00000)]


def read_rows(path):
    with open(path) as handle:
        return list(csv.DictReader(handle))


def layer_for(layout, view, index, colour, name):
    number = layout.layer(index, 0, name)
    props = lay.LayerProperties()
    props.source = f"{index}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.name = name
    view.insert_layer(view.end_layers(), props)
    return number


def render(layout, top, view, png, width, die):
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "4")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.max_hier()
    view.zoom_box(db.DBox(-2, -30, die.right + 60, die.top + 2))
    height = int(width * (die.height() + 32) / (die.width() + 62))
    view.save_image(png, width, height)
    print(f"layout_maps: wrote {png} ({width} x {height})")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: layout_maps.py MAP_DIR PREFIX [WIDTH]")
    map_dir, prefix = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    cells = read_rows(os.path.join(map_dir, "cells.csv"))
    if not cells:
        sys.exit("layout_maps: no cells in the map")
    die = db.DBox(0, 0, max(float(c["x1"]) for c in cells), max(float(c["y1"]) for c in cells))

    # Give flat cells the unit of most of their neighbours
    # Synthesis flattens the logic, so only registers keep a unit's name.
    # Each round hands a unit on through nets of 16 pins or fewer.
    by_net = defaultdict(list)
    for number, cell in enumerate(cells):
        for net in cell["nets"].split():
            by_net[net].append(number)
    for _ in range(6):
        changes = {}
        for number, cell in enumerate(cells):
            if cell["unit"] != "other" or cell["kind"] == "macro":
                continue
            votes = defaultdict(int)
            for net in cell["nets"].split():
                for other in by_net[net]:
                    unit = cells[other]["unit"]
                    if unit.startswith("u_"):
                        votes[unit] += 1
            if votes:
                changes[number] = max(votes, key=votes.get)
        if not changes:
            break
        for number, unit in changes.items():
            cells[number]["unit"] = unit

    # Draw cells by unit, macros as outlines
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    view = lay.LayoutView()
    layers = {}
    counts = defaultdict(int)
    outline = layer_for(layout, view, 200, 0x404040, "outline")
    top.shapes(outline).insert(db.DPath([db.DPoint(0, 0), db.DPoint(die.right, 0), db.DPoint(die.right, die.top),
                                         db.DPoint(0, die.top), db.DPoint(0, 0)], 0.5))
    for number, (unit, colour) in enumerate(UNIT_COLOURS.items()):
        layers[unit] = layer_for(layout, view, number + 1, colour, unit)
    macro_layer = layer_for(layout, view, 100, 0xb0b0b0, "macro")
    for cell in cells:
        box = db.DBox(float(cell["x0"]), float(cell["y0"]), float(cell["x1"]), float(cell["y1"]))
        if cell["kind"] == "macro":
            top.shapes(macro_layer).insert(box)
            continue
        unit = cell["unit"] if cell["unit"] in layers else "other"
        counts[unit] += 1
        top.shapes(layers[unit]).insert(box)

    # Add the legend below the die
    text_layer = layer_for(layout, view, 201, 0x000000, "text")
    for number, unit in enumerate(UNIT_COLOURS):
        x = 5 + (number % 5) * (die.right / 5)
        y = -10 - (number // 5) * 10
        top.shapes(layers[unit]).insert(db.DBox(x, y, x + 6, y + 6))
        top.shapes(text_layer).insert(db.DText(f"{unit} {counts[unit]}", db.DTrans(db.DVector(x + 8, y + 1))))
    render(layout, top, view, f"{prefix}_units.png", width, die)

    # Draw the worst layer's guide share per tile
    guides = read_rows(os.path.join(map_dir, "guides.csv"))
    tracks = {row["layer"]: float(row["pitch"]) for row in read_rows(os.path.join(map_dir, "tracks.csv"))}
    pins = read_rows(os.path.join(map_dir, "pins.csv"))
    tile = float(os.environ.get("MAP_TILE", "5.0"))
    worst = defaultdict(float)
    for row in guides:
        pitch = tracks.get(row["layer"])
        if not pitch:
            continue
        share = float(row["length"]) / (tile * tile / pitch)
        if row["layer"] == "M7":
            share *= 1.5
        key = (int(row["column"]), int(row["row"]))
        worst[key] = max(worst[key], share)
    if not worst and guides:
        sys.exit("layout_maps: guides found but no layer matched a track grid")

    # Take the router's overflow per tile instead, where a report is given
    # The share then reads 1 plus the overflow over the capacity.
    report = os.environ.get("MAP_CONGESTION")
    if report:
        pattern = re.compile(r"capacity:(\d+) usage:(\d+) overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\)")
        worst = defaultdict(float)
        markers = 0
        with open(report) as handle:
            for capacity, usage, overflow, x, y in pattern.findall(handle.read()):
                key = (int(float(x) / tile), int(float(y) / tile))
                worst[key] += int(overflow) / max(1, int(capacity))
                markers += 1
        if markers == 0:
            sys.exit(f"layout_maps: no overflow marker in {report}")
        worst = defaultdict(float, {key: 1.0 + value for key, value in worst.items()})
        print(f"layout_maps: {markers} overflow markers from {report}")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("usage")
    view = lay.LayoutView()
    step_layers = []
    for number, (limit, colour) in enumerate(USAGE_STEPS):
        step_layers.append(layer_for(layout, view, number + 1, colour, f"to {limit}"))
    for (column, row), share in worst.items():
        step = next(n for n, (limit, _) in enumerate(USAGE_STEPS) if min(share, 98.0) <= limit)
        top.shapes(step_layers[step]).insert(db.DBox(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))
    macro_layer = layer_for(layout, view, 100, 0x606060, "macro")
    for cell in cells:
        if cell["kind"] == "macro":
            box = db.DBox(float(cell["x0"]), float(cell["y0"]), float(cell["x1"]), float(cell["y1"]))
            top.shapes(macro_layer).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                     db.DPoint(box.left, box.top), box.p1], 0.4))

    # Mark the densest pin tiles
    pin_counts = sorted((int(row["pins"]), int(row["column"]), int(row["row"])) for row in pins)
    pin_layer = layer_for(layout, view, 150, 0x0000ff, "pins")
    text_layer = layer_for(layout, view, 201, 0x000000, "text")
    for count, column, row in pin_counts[-10:]:
        top.shapes(pin_layer).insert(db.DPath([db.DPoint(column * tile, row * tile), db.DPoint((column + 1) * tile, (row + 1) * tile)], 0.4))
    labels = ["share of tracks claimed, worst layer:"] + [f"{'<=' if limit < 99 else '>'} {limit if limit < 99 else 1.0:.0%}" for limit, _ in USAGE_STEPS]
    for number, (limit, colour) in enumerate(USAGE_STEPS):
        x = 5 + number * (die.right / 6)
        top.shapes(step_layers[number]).insert(db.DBox(x, -12, x + 6, -6))
        top.shapes(text_layer).insert(db.DText(labels[number + 1], db.DTrans(db.DVector(x + 8, -11))))
    if pin_counts:
        top.shapes(text_layer).insert(db.DText(f"blue: ten densest {tile:g} um tiles by pins, up to {pin_counts[-1][0]}",
                                               db.DTrans(db.DVector(5, -24))))
    print(f"layout_maps: {len(worst)} tiles with guides, worst share {max(worst.values(), default=0):.2f}")
    render(layout, top, view, f"{prefix}_usage.png", width, die)


if __name__ == "__main__":
    main()
