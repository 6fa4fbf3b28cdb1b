#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static IR-drop pictures of each level and rail
# ============================================================================
"""Usage: scripts/ir_map.py [--ir build/ir] [--out runs] [--pitch UM]

Draws runs/LEVEL_ir_RAIL.png from the LEVEL.RAIL.voltage.csv files of
scripts/ir.tcl. A pixel shows the largest drop among the supply pins in it.
"""

import argparse
import gzip
import os
import re
import struct
import sys
import zlib

import numpy as np

LEVELS = ("umq_part", "umq")
RAILS = ("VDD", "VSS")
MAX_BYTES = 60_000

# Dark blue through teal and yellow to red
RAMP = np.array([(30, 40, 110), (40, 110, 170), (50, 170, 150),
                 (170, 210, 60), (250, 200, 40), (220, 50, 30)], dtype=float)
SHADES = 48
BACKGROUND = (235, 235, 235)
INK = (0, 0, 0)
MARK = (255, 255, 255)

# Digits and units, 3 x 5
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001010010", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000000110111101", "V": "101101101101010", "%": "101001010100101",
}


def fail(message):
    print(f"IR MAP FAIL {message}", file=sys.stderr)
    sys.exit(1)


def supply_volts(flow_home):
    library = os.path.join(flow_home, "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")
    opener = gzip.open if library.endswith(".gz") else open
    try:
        with opener(library, "rt") as stream:
            match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", stream.read())
    except OSError as error:
        fail(f"cannot read {library}: {error}")
    if not match:
        fail(f"no nom_voltage in {library}")
    return float(match.group(1))


def read_voltages(path):
    try:
        with open(path) as stream:
            header = stream.readline().strip().split(",")
            rows = [line.rstrip("\n").split(",") for line in stream if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    try:
        columns = [header.index(name) for name in ("Instance", "X location", "Y location", "Voltage")]
    except ValueError:
        fail(f"{path} lacks the columns of scripts/ir.tcl")
    rows = [row for row in rows if row[columns[0]]]
    if not rows:
        fail(f"{path} holds no instance voltages")
    names = [row[columns[0]] for row in rows]
    values = np.array([[float(row[index]) for index in columns[1:]] for row in rows])
    return names, values[:, 0], values[:, 1], values[:, 2]


def colours(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    lower = np.minimum(position.astype(int), len(RAMP) - 2)
    weight = (position - lower)[..., None]
    return (RAMP[lower] * (1 - weight) + RAMP[lower + 1] * weight).round().astype(np.uint8)


def draw_text(image, text, left, top, scale, index):
    for glyph in text:
        bits = GLYPHS[glyph]
        for row in range(5):
            for column in range(3):
                if bits[3 * row + column] == "1":
                    image[top + scale * row:top + scale * (row + 1),
                          left + scale * column:left + scale * (column + 1)] = index
        left += 4 * scale


def write_png(path, image, palette):
    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    data = (b"\x89PNG\r\n\x1a\n"
            + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
            + chunk(b"PLTE", bytes(np.asarray(palette, dtype=np.uint8).ravel()))
            + chunk(b"IDAT", zlib.compress(raw, 9))
            + chunk(b"IEND", b""))
    with open(path, "wb") as stream:
        stream.write(data)
    return len(data)


def draw_map(x, y, drop, worst, pitch, zoom, volts):
    width = int(np.ceil(x.max() / pitch)) + 1
    height = int(np.ceil(y.max() / pitch)) + 1
    column = (x / pitch).astype(int)
    row = height - 1 - (y / pitch).astype(int)

    # Largest drop in each bin
    largest = np.full((height, width), -1.0)
    np.maximum.at(largest, (row, column), drop)

    # A bin that holds no supply pin but has pins on five or more sides
    # takes their mean, so the rows between cell pins do not show as holes.
    # Macros and partitions stay blank.
    padded = np.pad(largest, 1, constant_values=-1.0)
    around = np.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                       for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
    filled = (around >= 0).sum(axis=0)
    mean = np.where(around >= 0, around, 0.0).sum(axis=0) / np.maximum(filled, 1)
    largest = np.where((largest < 0) & (filled >= 5), mean, largest)

    background, ink, mark = SHADES, SHADES + 1, SHADES + 2
    palette = list(colours(np.arange(SHADES) / (SHADES - 1))) + [BACKGROUND, INK, MARK]
    shade = np.minimum((largest / drop[worst] * SHADES).astype(int), SHADES - 1)
    picture = np.where(largest < 0, background, shade).astype(np.uint8)
    picture = picture.repeat(zoom, axis=0).repeat(zoom, axis=1)
    height, width = picture.shape

    # Map, then the scale bar with its end values on the right
    margin = 6
    scale = 2
    label = f"{drop[worst] * 1e3:.2f} mV"
    bar_width = 10
    right = bar_width + 4 * margin + 4 * scale * len(label)
    image = np.full((height + 2 * margin, width + margin + right), background, dtype=np.uint8)
    image[margin:margin + height, margin:margin + width] = picture

    bar_left = margin + width + 2 * margin
    for step in range(height):
        image[margin + step, bar_left:bar_left + bar_width] = int((height - 1 - step) / max(height - 1, 1) * (SHADES - 1))
    text_left = bar_left + bar_width + margin
    draw_text(image, label, text_left, margin, scale, ink)
    draw_text(image, f"{100 * drop[worst] / volts:.2f}%", text_left, margin + 7 * scale, scale, ink)
    draw_text(image, "0", text_left, margin + height - 5 * scale, scale, ink)

    # Cross on the worst pin, black edged in white
    centre_row = margin + zoom * row[worst] + zoom // 2
    centre_column = margin + zoom * column[worst] + zoom // 2
    for colour, reach, half in ((mark, 11, 2), (ink, 10, 1)):
        for offset in range(-reach, reach + 1):
            for side in range(-half, half + 1):
                for line_row, line_column in ((centre_row + offset, centre_column + side),
                                              (centre_row + side, centre_column + offset)):
                    if margin <= line_row < margin + height and margin <= line_column < margin + width:
                        image[line_row, line_column] = colour
    return image, palette


def main():
    parser = argparse.ArgumentParser(description="IR-drop pictures from the voltage files of scripts/ir.tcl")
    parser.add_argument("--ir", default="build/ir", help="folder of scripts/ir.tcl's output")
    parser.add_argument("--out", default="runs", help="folder for the pictures")
    parser.add_argument("--pitch", type=float, default=0.0, help="um per bin, else chosen per level")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME must name the ORFS flow directory")
    volts = supply_volts(flow_home)

    for level in LEVELS:
        pitch = arguments.pitch or (1.0 if level == "umq_part" else 1.5)
        zoom = 3 if level == "umq_part" else 2
        for rail in RAILS:
            source = os.path.join(arguments.ir, f"{level}.{rail}.voltage.csv")
            names, x, y, voltage = read_voltages(source)
            drop = np.abs(voltage - (volts if rail == "VDD" else 0.0))
            worst = int(drop.argmax())
            if drop[worst] <= 0:
                fail(f"{source} shows no drop")
            image, palette = draw_map(x, y, drop, worst, pitch, zoom, volts)
            target = os.path.join(arguments.out, f"{level}_ir_{rail.lower()}.png")
            size = write_png(target, image, palette)
            print(f"{level} {rail}: worst {drop[worst] * 1e3:.3f} mV ({100 * drop[worst] / volts:.3f}%) "
                  f"at {names[worst]} ({x[worst]:.2f}, {y[worst]:.2f}) um, {len(names)} pins, "
                  f"{target} {size} bytes")
            if size > MAX_BYTES:
                fail(f"{target} is {size} bytes, over {MAX_BYTES}")


if __name__ == "__main__":
    main()
