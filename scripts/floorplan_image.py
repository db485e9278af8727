#!/usr/bin/env python3
"""Floorplan picture of a placed DEF: macros, cell density, chosen cells and the pins by edge."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

import numpy as np
import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_map import GLYPHS, write_png  # noqa: E402

PAPER = (255, 255, 255)
INK = (0, 0, 0)
DIE = (246, 246, 246)
EMPTY_CELLS = (222, 222, 222)
FULL_CELLS = (40, 40, 40)
LIGHT_EMPTY_CELLS = (238, 238, 238)
LIGHT_FULL_CELLS = (170, 170, 170)
MACRO_FILLS = [(200, 222, 190), (246, 206, 150), (214, 190, 232), (190, 214, 236), (236, 190, 200)]
GROUP_COLOURS = [(230, 120, 0), (31, 119, 180), (44, 160, 44), (214, 39, 40), (148, 103, 189), (140, 86, 75),
                 (227, 119, 194), (188, 189, 34), (23, 190, 207), (0, 0, 160), (128, 0, 0), (0, 110, 0)]
PIN_COLOURS = [(210, 30, 30), (130, 60, 180), (0, 0, 0), (230, 110, 190), (0, 150, 150), (230, 140, 0)]
MARK_COLOURS = [(0, 0, 0), (220, 0, 0), (0, 140, 0)]
SIDES = ("west", "east", "south", "north")
MARGIN = 34


def fail(message):
    print(f"FAIL floorplan_image: {message}")
    sys.exit(1)


def rule(text, option):
    label, separator, pattern = text.partition("=")
    if not separator or not label or not pattern:
        fail(f"{option} {text!r} is not LABEL=REGEX")
    try:
        return label, re.compile(pattern)
    except re.error as error:
        fail(f"{option} {text!r}: {error}")


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def read_layout(def_file, lefs, technology_file):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.dbu = 0.001
    config.lef_files = [os.path.abspath(path) for path in lefs]

    # placement and pins only, so no wire or strap is read
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_fills = False
    config.produce_blockages = False
    config.produce_obstructions = False
    config.instance_property_name = 1
    config.pin_property_name = 2
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    if top is None:
        fail(f"{def_file} holds no design")
    return layout, top


def die_box(layout, top):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == "DIEAREA" and not top.shapes(index).is_empty():
            return db.Region(top.shapes(index)).bbox().to_dtype(layout.dbu)
    fail("no DIEAREA in the DEF")


def instances(top, sizes, skip):
    found = []
    for inst in top.each_inst():
        master = inst.cell.name
        name = inst.property(1)

        # vias of the routing come in as instances without a component name
        if name is None or any(fnmatch.fnmatchcase(master, pattern) for pattern in skip):
            continue
        if master not in sizes:
            fail(f"no LEF gives the size of {master} ({name})")
        width, height = sizes[master]
        box = inst.dcplx_trans * db.DBox(0, 0, width, height)
        found.append((str(name), master, box))
    if not found:
        fail("no placed instance of a LEF macro")
    return found


def pins(layout, top, die, supplies):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not info.name.endswith(".PIN"):
            continue
        layer = info.name[:-len(".PIN")]
        for shape in top.shapes(index).each():
            name = shape.property(2)
            if name is None or str(name) in supplies:
                continue
            box = shape.dbbox()
            centre = box.center()
            distance = {"west": centre.x - die.left, "east": die.right - centre.x,
                        "south": centre.y - die.bottom, "north": die.top - centre.y}
            side = min(distance, key=distance.get)
            along = centre.y if side in ("west", "east") else centre.x
            found.append((str(name), layer, side, along))
    return found


class Canvas:
    def __init__(self, die, pixels_per_um, legend_rows):
        self.die = die
        self.scale = pixels_per_um
        self.margin = MARGIN
        self.title_band = 44
        self.legend_band = 20 * legend_rows + 8
        width = round(die.width() * pixels_per_um) + 2 * self.margin
        height = round(die.height() * pixels_per_um) + 2 * self.margin + self.title_band + self.legend_band
        self.image = np.full((height, width, 3), PAPER, dtype=np.uint8)

    def x(self, um):
        return self.margin + round((um - self.die.left) * self.scale)

    def y(self, um):
        return self.title_band + self.margin + round((self.die.top - um) * self.scale)

    def fill(self, left, top, right, bottom, colour):
        height, width, _ = self.image.shape
        left, right = max(0, min(left, right)), min(width, max(left, right))
        top, bottom = max(0, min(top, bottom)), min(height, max(top, bottom))
        if right > left and bottom > top:
            self.image[top:bottom, left:right] = colour

    def box(self, box, colour, minimum=1):
        left, right = self.x(box.left), self.x(box.right)
        top, bottom = self.y(box.top), self.y(box.bottom)
        right = max(right, left + minimum)
        bottom = max(bottom, top + minimum)
        self.fill(left, top, right, bottom, colour)

    def frame(self, box, colour, thickness=1):
        left, right = self.x(box.left), self.x(box.right)
        top, bottom = self.y(box.top), self.y(box.bottom)
        self.fill(left, top, right, top + thickness, colour)
        self.fill(left, bottom - thickness, right, bottom, colour)
        self.fill(left, top, left + thickness, bottom, colour)
        self.fill(right - thickness, top, right, bottom, colour)

    def text(self, text, x, y, colour=INK, scale=2):
        for character in text.upper():
            rows = GLYPHS.get(character)
            if rows is None:
                fail(f"no glyph for {character!r}")
            for row, bits in enumerate(bytes.fromhex(rows)):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale, x + (column + 1) * scale,
                                  y + (row + 1) * scale, colour)
            x += 6 * scale
        return x

    @staticmethod
    def text_width(text, scale=2):
        return 6 * scale * len(text) - scale

    def centred_text(self, text, box):
        for scale in (2, 1):
            width = self.text_width(text, scale)
            if width <= (box.width() * self.scale) - 4:
                x = (self.x(box.left) + self.x(box.right) - width) // 2
                y = (self.y(box.top) + self.y(box.bottom) - 7 * scale) // 2
                self.text(text, x, y, INK, scale)
                return


def density_map(canvas, cells, bin_um, low, high):
    die = canvas.die
    columns = int(np.ceil(die.width() / bin_um))
    rows = int(np.ceil(die.height() / bin_um))
    area = np.zeros((rows, columns))
    for _, _, box in cells:
        centre = box.center()
        column = min(columns - 1, int((centre.x - die.left) / bin_um))
        row = min(rows - 1, int((die.top - centre.y) / bin_um))
        area[row, column] += box.area()
    density = np.clip(area / (bin_um * bin_um), 0, 1)
    low, high = np.array(low, dtype=float), np.array(high, dtype=float)
    for row, column in zip(*np.nonzero(density)):
        colour = (low + density[row, column] * (high - low)).astype(np.uint8)
        left = die.left + column * bin_um
        top = die.top - row * bin_um
        canvas.box(db.DBox(left, max(die.bottom, top - bin_um), min(die.right, left + bin_um), top), colour)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--technology", required=True, help="KLayout technology (.lyt), for its layer map")
    parser.add_argument("--skip", action="append", default=[], help="masters left out, such as fill and taps")
    parser.add_argument("--supply", action="append", default=["VDD", "VSS"], help="supply pins, not drawn")
    parser.add_argument("--group", action="append", default=[],
                        help="LABEL=REGEX on instance names, drawn in a colour of its own; with {} in the first "
                             "word of LABEL, each value of the first capture group gets a colour and its name")
    parser.add_argument("--mark", action="append", default=[], help="LABEL=REGEX on 'name master', drawn as markers")
    parser.add_argument("--label", action="append", default=[],
                        help="TEXT=REGEX on macro instance names; \\1 in TEXT takes the first capture group")
    parser.add_argument("--macro", action="append", default=[], help="TEXT=REGEX on masters, their name in the legend")
    parser.add_argument("--pins", action="append", default=[], help="LABEL=REGEX on pin names, one colour each")
    parser.add_argument("--title", default="")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--bin", type=float, default=2.0, help="side of a density bin in um")
    parser.add_argument("--light", action="store_true", help="pale cell density, under groups that cover much")
    parser.add_argument("--scale-bar", type=float, default=50.0, help="length of the scale bar in um")
    args = parser.parse_args()

    for path in [args.def_file, args.technology, *args.lef]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    groups = [rule(text, "--group") for text in args.group]
    marks = [rule(text, "--mark") for text in args.mark]
    labels = [rule(text, "--label") for text in args.label]
    pin_groups = [rule(text, "--pins") for text in args.pins]

    sizes = macro_sizes(args.lef)
    layout, top = read_layout(args.def_file, args.lef, args.technology)
    die = die_box(layout, top)
    placed = instances(top, sizes, args.skip)

    # macros are taller than four cell rows
    row_height = min(box.height() for _, _, box in placed)
    macros = [item for item in placed if item[2].height() > 4 * row_height]
    cells = [item for item in placed if item[2].height() <= 4 * row_height]
    die_pins = pins(layout, top, die, set(args.supply))

    # cells by group and value
    grouped = {}
    for name, master, box in cells:
        for index, (label, pattern) in enumerate(groups):
            match = pattern.search(name)
            if match:
                value = match.group(1) if pattern.groups and "{}" in label else ""
                grouped.setdefault((index, value), []).append(box)
                break
    marked = {}
    for name, master, box in cells:
        for index, (label, pattern) in enumerate(marks):
            if pattern.search(f"{name} {master}"):
                marked.setdefault(index, []).append(box)
                break
    for index, (label, _) in enumerate(marks):
        if index not in marked:
            fail(f"--mark {label}: no instance matches")
    for index, (label, _) in enumerate(groups):
        if not any(key[0] == index for key in grouped):
            fail(f"--group {label}: no instance matches")

    group_keys = sorted(grouped, key=lambda key: (key[0], int(key[1]) if key[1].isdigit() else key[1]))
    group_colour = {key: GROUP_COLOURS[number % len(GROUP_COLOURS)] for number, key in enumerate(group_keys)}
    masters = sorted({master for _, master, _ in macros})
    macro_colour = {master: MACRO_FILLS[number % len(MACRO_FILLS)] for number, master in enumerate(masters)}
    pin_colour = {index: PIN_COLOURS[index % len(PIN_COLOURS)] for index in range(len(pin_groups))}

    legend = []
    legend.append(("density", None, f"cell area, {args.bin:g} um bins, 0-100%"))
    macro_names = [rule(text, "--macro") for text in args.macro]
    for master in masters:
        count = sum(1 for _, name, _ in macros if name == master)
        name = next((text for text, pattern in macro_names if pattern.fullmatch(master)), master)
        legend.append(("swatch", macro_colour[master], f"{name} x {count}"))
    for index, (label, pattern) in enumerate(groups):
        keys = [key for key in group_keys if key[0] == index]
        count = sum(len(grouped[key]) for key in keys)
        if "{}" in label:
            value, _, description = label.partition(" ")
            values = [(value.replace("{}", key[1]), group_colour[key]) for key in keys]
            legend.append(("values", values, f"{description}, {count}".strip(", ")))
        else:
            legend.append(("swatch", group_colour[keys[0]], f"{label}, {count}"))
    for index, (label, _) in enumerate(marks):
        legend.append(("mark", MARK_COLOURS[index % len(MARK_COLOURS)], f"{label}, {len(marked[index])}"))
    pin_rows = {}
    for name, layer, side, along in die_pins:
        index = next((number for number, (_, pattern) in enumerate(pin_groups) if pattern.search(name)), None)
        if index is None:
            fail(f"pin {name} is in no --pins group")
        pin_rows.setdefault(index, []).append((side, layer))
    for index, (label, _) in enumerate(pin_groups):
        entries = pin_rows.get(index, [])
        if not entries:
            fail(f"--pins {label}: no pin matches")
        edges = " ".join(side for side in SIDES if any(entry[0] == side for entry in entries))
        layers = " ".join(sorted({entry[1] for entry in entries}))
        legend.append(("swatch", pin_colour[index], f"{label}: {len(entries)} pins {edges} {layers}"))

    widest = max(Canvas.text_width(text) + (sum(Canvas.text_width(value) + 8 for value, _ in colour) if kind == "values"
                                            else 32) for kind, colour, text in legend) + 16
    columns = 2 if 2 * widest <= die.width() * args.scale + MARGIN else 1
    canvas = Canvas(die, args.scale, (len(legend) + columns - 1) // columns)
    canvas.box(die, DIE)
    density_low, density_high = (LIGHT_EMPTY_CELLS, LIGHT_FULL_CELLS) if args.light else (EMPTY_CELLS, FULL_CELLS)
    density_map(canvas, cells, args.bin, density_low, density_high)

    # macros, with their labels
    for name, master, box in macros:
        canvas.box(box, macro_colour[master])
        canvas.frame(box, INK)
        for text, pattern in labels:
            match = pattern.search(name)
            if match:
                canvas.centred_text(match.expand(text), box)
                break

    for key in group_keys:
        for box in grouped[key]:
            canvas.box(box, group_colour[key], minimum=2)

    for index, boxes in marked.items():
        colour = MARK_COLOURS[index % len(MARK_COLOURS)]
        for box in boxes:
            centre_x, centre_y = canvas.x(box.center().x), canvas.y(box.center().y)
            canvas.fill(centre_x - 4, centre_y - 4, centre_x + 5, centre_y + 5, colour)
            canvas.fill(centre_x - 2, centre_y - 2, centre_x + 3, centre_y + 3, PAPER)
    canvas.frame(die, INK)

    # pins as ticks outside their edge
    tick = 12
    for name, layer, side, along in die_pins:
        index = next(number for number, (_, pattern) in enumerate(pin_groups) if pattern.search(name))
        colour = pin_colour[index]
        if side == "west":
            canvas.fill(canvas.x(die.left) - tick, canvas.y(along), canvas.x(die.left) - 2, canvas.y(along) + 1, colour)
        elif side == "east":
            canvas.fill(canvas.x(die.right) + 2, canvas.y(along), canvas.x(die.right) + tick, canvas.y(along) + 1, colour)
        elif side == "south":
            canvas.fill(canvas.x(along), canvas.y(die.bottom) + 2, canvas.x(along) + 1, canvas.y(die.bottom) + tick,
                        colour)
        else:
            canvas.fill(canvas.x(along), canvas.y(die.top) - tick, canvas.x(along) + 1, canvas.y(die.top) - 2, colour)

    # title, scale bar and legend
    size = f"{die.width():.2f} x {die.height():.2f} um"
    canvas.text(f"{args.title}  {size}".strip(), canvas.margin, 8)
    bar = round(args.scale_bar * canvas.scale)
    bar_right = canvas.image.shape[1] - canvas.margin
    canvas.fill(bar_right - bar, 34, bar_right, 38, INK)
    canvas.text(f"{args.scale_bar:g} um", bar_right - bar - canvas.text_width(f"{args.scale_bar:g} um") - 8, 28)
    column_width = (canvas.image.shape[1] - 2 * canvas.margin) // columns
    first_row = canvas.y(die.bottom) + canvas.margin
    for number, (kind, colour, text) in enumerate(legend):
        x = canvas.margin + (number % columns) * column_width
        y = first_row + (number // columns) * 20
        if kind == "density":
            for step in range(24):
                shade = np.array(density_low) + step / 23 * (np.array(density_high) - np.array(density_low))
                canvas.fill(x + step, y, x + step + 1, y + 14, shade.astype(np.uint8))
        elif kind == "values":
            for value, shade in colour:
                x = canvas.text(value, x, y + 1, shade) + 8
            canvas.text(text, x, y + 1)
            continue
        elif kind == "mark":
            canvas.fill(x + 7, y + 2, x + 17, y + 12, colour)
            canvas.fill(x + 9, y + 4, x + 15, y + 10, PAPER)
        else:
            canvas.fill(x, y, x + 24, y + 14, colour)
        canvas.text(text, x + 32, y + 1)

    comment = f"Drawn by scripts/floorplan_image.py from {args.def_file}"
    write_png(args.png, canvas.image, comment)
    height, width, _ = canvas.image.shape
    print(f"{args.png}: {width} x {height} pixels, die {size}, {len(macros)} macros, {len(cells)} cells, "
          f"{len(die_pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
