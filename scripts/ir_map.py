#!/usr/bin/env python3
"""Heat maps of static IR drop from the voltage files of the sign-off IR check."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
GROUND_NETS = ("VSS", "GND", "VGND")

# 5 x 7 glyphs, one hex byte a row, five low bits from left to right
GLYPHS = {
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C", "A": "0E1111111F1111", "B": "1E11111E11111E",
    "C": "0E11101010110E", "D": "1C12111111121C", "E": "1F10101E10101F", "F": "1F10101E101010",
    "G": "0E11101711110F", "H": "1111111F111111", "I": "0E04040404040E", "J": "0702020202120C",
    "K": "11121418141211", "L": "1010101010101F", "M": "111B1515111111", "N": "11111915131111",
    "O": "0E11111111110E", "P": "1E11111E101010", "Q": "0E11111115120D", "R": "1E11111E141211",
    "S": "0F10100E01011E", "T": "1F040404040404", "U": "1111111111110E", "V": "11111111110A04",
    "W": "1111111515150A", "X": "11110A040A1111", "Y": "1111110A040404", "Z": "1F01020408101F",
    " ": "00000000000000", ".": "00000000000C0C", "%": "18190204081303", "(": "02040808080402",
    ")": "08040202020408", ",": "000000000C0408", "-": "0000001F000000", ":": "000C0C000C0C00",
    "/": "00010204081000", "_": "0000000000001F", "=": "00001F001F0000", "m": "00001A15151111",
    "u": "0000111111130D", "x": "0000110A040A11",
}

# dark blue through cyan and yellow to red
COLOUR_STOPS = np.array([0.0, 0.25, 0.5, 0.75, 1.0])
COLOURS = np.array([[20, 20, 120], [30, 110, 230], [40, 200, 200], [240, 220, 40], [220, 30, 30]], dtype=float)
BACKGROUND = (64, 64, 64)
PAPER = (255, 255, 255)
INK = (0, 0, 0)


def fail(message):
    print(f"FAIL ir_map: {message}")
    sys.exit(1)


def read_voltages(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(str(error))
    with stream:
        reader = csv.DictReader(stream)
        if tuple(reader.fieldnames or ()) != COLUMNS:
            fail(f"{path}: columns {reader.fieldnames}, expected {', '.join(COLUMNS)}")
        points = []
        for number, row in enumerate(reader, start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                fail(f"{path}: line {number}: cannot parse: {row}")
    if not points:
        fail(f"{path}: no voltages")
    return np.array(points)


def colour(values):
    channels = [np.interp(values, COLOUR_STOPS, COLOURS[:, channel]) for channel in range(3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def draw_text(image, text, x, y, scale=2):
    for character in text:
        rows = GLYPHS.get(character, GLYPHS.get(character.upper()))
        if rows is None:
            fail(f"no glyph for {character!r}")
        rows = bytes.fromhex(rows)
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    top = y + row * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = INK
        x += 6 * scale
    return x


def write_png(path, image, comment=""):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    text = chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")) if comment else b""
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def heat_map(points, supply, ground, pixels, scale_pct):
    x, y, volts = points[:, 0], points[:, 1], points[:, 2]
    drop = volts if ground else supply - volts
    share = 100.0 * drop / supply
    worst = int(np.argmax(share))

    # largest drop in each pixel, then gaps between rows filled from their neighbours
    x_low, x_high, y_low, y_high = x.min(), x.max(), y.min(), y.max()
    size = max(x_high - x_low, y_high - y_low) / (pixels - 1) or 1.0
    columns = int((x_high - x_low) / size) + 1
    rows = int((y_high - y_low) / size) + 1
    grid = np.full((rows, columns), -np.inf)
    column_index = ((x - x_low) / size).astype(int)
    row_index = (rows - 1) - ((y - y_low) / size).astype(int)
    np.maximum.at(grid, (row_index, column_index), share)
    for _ in range(4):
        empty = np.isinf(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-np.inf)
        neighbours = np.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid[empty] = neighbours[empty]

    top = scale_pct if scale_pct else max(share[worst], 1e-9)
    map_image = colour(np.clip(np.where(np.isinf(grid), 0, grid) / top, 0, 1))
    map_image[np.isinf(grid)] = BACKGROUND
    return map_image, share, drop, worst, top, (x_low, x_high, y_low, y_high)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", nargs="+", help="NET.voltage.csv files")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the analysis corner in V")
    parser.add_argument("--ground", action="append", default=list(GROUND_NETS), help="net at 0 V")
    parser.add_argument("--out", required=True, help="folder for NET.png")
    parser.add_argument("--title", default="", help="text ahead of the net name")
    parser.add_argument("--scale-pct", type=float, help="top of the colour scale; default the map's own worst")
    parser.add_argument("--pixels", type=int, default=800, help="pixels along the longer side")
    args = parser.parse_args()

    if args.supply <= 0:
        fail("the supply must be above 0 V")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in args.voltages:
        name = Path(path).name
        if not name.endswith(".voltage.csv"):
            fail(f"{path}: expected a file named NET.voltage.csv")
        net = name[:-len(".voltage.csv")]
        points = read_voltages(path)
        map_image, share, drop, worst, top, box = heat_map(points, args.supply, net in args.ground, args.pixels,
                                                           args.scale_pct)

        # map, colour bar and captions on white
        rows, columns, _ = map_image.shape
        margin = 20
        caption = 40
        bar_width = 24
        labels = 110
        image = np.full((rows + 2 * margin + caption, columns + 3 * margin + bar_width + labels, 3), PAPER,
                        dtype=np.uint8)
        image[margin + caption:margin + caption + rows, margin:margin + columns] = map_image
        bar_left = 2 * margin + columns
        ramp = np.linspace(1, 0, rows)[:, None].repeat(bar_width, axis=1)
        image[margin + caption:margin + caption + rows, bar_left:bar_left + bar_width] = colour(ramp)
        for step in range(5):
            fraction = step / 4
            row = margin + caption + int((1 - fraction) * (rows - 1))
            image[row, bar_left + bar_width:bar_left + bar_width + 6] = INK
            draw_text(image, f"{fraction * top:.2f}%", bar_left + bar_width + 10, max(row - 7, 0))
        title = f"{args.title} {net}".strip()
        millivolts = 1000 * drop[worst]
        draw_text(image, f"{title}  MAX DROP {share[worst]:.2f}% ({millivolts:.2f} mV)", margin, margin)
        x_low, x_high, y_low, y_high = box
        draw_text(image, f"{x_high - x_low:.0f} x {y_high - y_low:.0f} um", margin, margin + caption + rows + 4)

        target = out / f"{net}.png"
        write_png(target, image, f"Drawn by scripts/ir_map.py from {path}")
        print(f"{net}: max drop {share[worst]:.3f}% ({millivolts:.3f} mV) at ({points[worst, 0]:g}, "
              f"{points[worst, 1]:g}) over {len(points)} pins, scale 0 to {top:.3f}%, {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
