#!/usr/bin/env python3
"""Draws the routed block with its units in colour, for the README."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS
# Colours by instance prefix; the first match wins. Cells of no unit (clock
# tree, port buffers, top-level glue) are grey.
UNITS = [
    ("ingest", ["u_ingest."], 0xF08C28),
    ("estimator", ["u_dmrs_gen.", "u_estimator."], 0x28C8E6),
    ("equalizer", ["u_equalizer."], 0x3C64F0),
    ("candidates", ["u_candidates."], 0xD23CC8),
    ("crossbar", ["u_crossbar."], 0x32C846),
    ("configuration", ["u_ring.", "u_config.", "u_config_sync."], 0xF0DC32),
    ("spares", ["spare_"], 0xFFFFFF),
]
OTHER_COLOUR = 0x505050
MARKED_COLOUR = 0xFF0000
MACRO_COLOUR = 0xB4B4B4
PIN_COLOURS = {"west": 0xFF5050, "east": 0xFF5050}
TEXT_COLOUR = 0xFFFFFF
SKIPPED_MASTERS = ("FILLER", "TAPCELL", "DECAP")
MACRO_NAMES = [
    (r"u_re_buf_(\d)", "RE {}"),
    (r"u_llr_bank_(\d)", "LLR {}"),
    (r"u_est_mem", "estimates"),
]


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
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    pins = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif text.startswith("COMPONENTS"):
                    section = "components"
                elif text.startswith("PINS"):
                    section = "pins"
                continue
            if text.startswith("END "):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            if section == "components":
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if found:
                    name, master, x, y, orient = found.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif section == "pins":
                name = re.match(r"\s*- (\S+)", statement).group(1)
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                if placed:
                    pins.append((name, int(placed.group(1)), int(placed.group(2))))
            statement = ""
    if die is None or not components or not pins:
        raise ValueError(f"{path}: no die area, components or pins")
    return units, die, components, pins


def unit_of(name):
    for label, prefixes, colour in UNITS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return label
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--mark-vt", help="draw the cells of this Vt (such as SL) in red, over their unit")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, components, pins = read_def(args.def_file)
    scale = 1000 // units if units <= 1000 else 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pdcch")
    layer_names = ["other"] + [label for label, _, _ in UNITS] + ["marked", "macro", "pin", "text"]
    layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(layer_names)}
    regions = {name: db.Region() for name in layer_names}

    # CELLS AND MACROS
    generator = db.TextGenerator.default_generator()
    sums = {label: [0.0, 0.0, 0] for label, _, _ in UNITS}
    marked = 0
    for name, master, x, y, orient in components:
        if master.startswith(SKIPPED_MASTERS):
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x * scale, y * scale, x * scale + round(width * 1000), y * scale + round(height * 1000))
        label = unit_of(name)
        if master.startswith("fakeram"):
            regions["macro"].insert(box)
            text = master
            for pattern, form in MACRO_NAMES:
                found = re.match(pattern, name)
                if found:
                    text = form.format(*found.groups())
            glyphs = generator.text(text, 0.001, 3.5)
            centre = box.center()
            glyphs.move(centre.x - glyphs.bbox().center().x, centre.y - glyphs.bbox().center().y)
            regions["text"].insert(glyphs)
            continue
        regions[label or "other"].insert(box)
        if args.mark_vt and master.endswith(f"_ASAP7_75t_{args.mark_vt}"):
            regions["marked"].insert(box)
            marked += 1
        if label:
            sums[label][0] += box.center().x
            sums[label][1] += box.center().y
            sums[label][2] += 1

    # UNIT NAMES
    for label, (sum_x, sum_y, count) in sums.items():
        if count == 0:
            raise ValueError(f"no cells of unit {label}")
        if label == "spares":
            continue
        glyphs = generator.text(label, 0.001, 7.0)
        glyphs.move(round(sum_x / count) - glyphs.bbox().center().x, round(sum_y / count) - glyphs.bbox().center().y)
        regions["text"].insert(glyphs)

    # PINS
    # Each pin is a short bar across its edge, so the sides read at a glance.
    left, bottom, right, topmost = (value * scale for value in die)
    for name, x, y in pins:
        x *= scale
        y *= scale
        if x - left < right - x:
            regions["pin"].insert(db.Box(left - 3000, y - 150, left + 1500, y + 150))
        else:
            regions["pin"].insert(db.Box(right - 1500, y - 150, right + 3000, y + 150))
    outline = db.Region(db.Box(left, bottom, right, topmost)) - db.Region(db.Box(left + 300, bottom + 300,
                                                                               right - 300, topmost - 300))
    regions["other"].insert(outline)

    for name, region in regions.items():
        top.shapes(layers[name]).insert(region.merged())

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    if args.mark_vt and marked == 0:
        raise ValueError(f"no cell of Vt {args.mark_vt} to mark")
    colours = {"other": OTHER_COLOUR, "marked": MARKED_COLOUR, "macro": MACRO_COLOUR, "pin": PIN_COLOURS["west"], "text": TEXT_COLOUR}
    colours.update({label: colour for label, _, colour in UNITS})
    for name in layer_names:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer_names.index(name) + 1}/0"
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(left / 1000 - 4, bottom / 1000 - 4, right / 1000 + 4, topmost / 1000 + 4))
    height = round(args.width * (topmost - bottom + 8000) / (right - left + 8000))
    view.save_image(args.out, args.width, height)
    print(f"unit picture: {args.out}, {args.width} x {height} pixels, {len(components)} components, {len(pins)} pins"
          + (f", {marked} {args.mark_vt} cells marked" if args.mark_vt else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
