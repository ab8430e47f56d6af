#!/usr/bin/env python3
"""Draws the ECO's corner of the routed block: the counters, the used spares and the rerouted nets."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

LAYER_COLOURS = {"M2": 0x3C64F0, "M3": 0x32C846, "M4": 0xF08C28}
VIA_COLOUR = 0xFFFFFF
CELL_COLOUR = 0x404040
COUNTER_COLOUR = 0xF0DC32
SPARE_COLOUR = 0xD23CC8
USED_COLOUR = 0xFF5050
SKIPPED_MASTERS = ("FILLER", "TAPCELL", "DECAP")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and macro not in sizes:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, nets):
    units = 1000
    cells = []
    wires = []
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    cells.append((words[1].replace("\\", ""), words[2], int(match.group(1)) / units,
                                  int(match.group(2)) / units))
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1] if words[1] in nets else None
                    continue
                if current is None or words[0] not in ("+", "NEW"):
                    continue
                if words[0] == "+":
                    words = words[1:]
                layer = words[1]
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line)
                via = next((word for word in words if word.startswith("VIA")), None)
                last = None
                coordinates = []
                for x, y in points:
                    x = last[0] if x == "*" else int(x) / units
                    y = last[1] if y == "*" else int(y) / units
                    coordinates.append((x, y))
                    last = (x, y)
                if "RECT" in words:
                    coordinates = coordinates[:1]
                wires.append((current, layer, coordinates, via))
    return cells, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mapping", required=True, help="the mapping's Tcl file, for the nets and spares")
    parser.add_argument("--window", default="138 60 172 78", help="x0 y0 x1 y1 in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    with open(arguments.mapping) as handle:
        mapping = handle.read()
    spares = set(re.findall(r"\{spare \{(\S+)\}", mapping))
    nets = set(re.findall(r"\{(eco_\w+|_\d+_|net\d+|spare_\d+_low)\}", mapping))
    if not spares or not nets:
        raise SystemExit("eco picture: the mapping names no spare or net")
    sizes = read_sizes(arguments.lef)
    cells, wires = read_def(arguments.def_file, nets)
    if not wires:
        raise SystemExit("eco picture: none of the mapping's nets is routed in the DEF")
    x0, y0, x1, y1 = (float(value) for value in arguments.window.split())

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    names = ["cell", "spare", "counter", "used"] + list(LAYER_COLOURS) + ["via"]
    layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(names)}

    for name, master, x, y in cells:
        if master.startswith(SKIPPED_MASTERS) or master not in sizes:
            continue
        width, height = sizes[master]
        if x + width < x0 or x > x1 or y + height < y0 or y > y1:
            continue
        if name in spares:
            kind = "used"
        elif name.startswith("spare_"):
            kind = "spare"
        elif "frames_dropped_q" in name or "al_skipped_q" in name:
            kind = "counter"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(db.DBox(x + 0.01, y + 0.01, x + width - 0.01, y + height - 0.01))
    for _, layer, coordinates, via in wires:
        if via:
            x, y = coordinates[-1]
            top.shapes(layers["via"]).insert(db.DBox(x - 0.04, y - 0.04, x + 0.04, y + 0.04))
        if layer in LAYER_COLOURS and len(coordinates) > 1:
            for (ax, ay), (bx, by) in zip(coordinates, coordinates[1:]):
                top.shapes(layers[layer]).insert(db.DBox(min(ax, bx) - 0.025, min(ay, by) - 0.025,
                                                         max(ax, bx) + 0.025, max(ay, by) + 0.025))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    colours = dict(cell=CELL_COLOUR, spare=SPARE_COLOUR, used=USED_COLOUR, counter=COUNTER_COLOUR, via=VIA_COLOUR)
    colours.update(LAYER_COLOURS)
    for index, name in enumerate(names):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(arguments.width * (y1 - y0) / (x1 - x0))
    view.save_image(arguments.out, arguments.width, height)
    print(f"eco picture: {len(wires)} wire statements of {len(nets)} nets, {len(spares)} used spares, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
