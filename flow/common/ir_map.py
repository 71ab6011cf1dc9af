#!/usr/bin/env python3
import argparse
import csv
import math
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
MAP_WIDTH = 760
MARGIN = 24
BAR_WIDTH = 18
TEXT_SCALE = 2
LINE_HEIGHT = 11 * TEXT_SCALE

# 5 x 9 dot font. Each row of a character, from the top, is one base-32 digit of 5 dots, and rows left
# out at the end are blank.
FONT = {
    '0': 'EHJLPHE', '1': '4C4444E', '2': 'EH1248V', '3': 'V2421HE', '4': '26AIV22', '5': 'VGU11HE',
    '6': '68GUHHE', '7': 'V124888', '8': 'EHHEHHE', '9': 'EHHF12C', 'A': 'EHHVHHH', 'B': 'UHHUHHU',
    'C': 'EHGGGHE', 'D': 'SIHHHIS', 'E': 'VGGUGGV', 'F': 'VGGUGGG', 'G': 'EHGNHHF', 'H': 'HHHVHHH',
    'I': 'E44444E', 'J': '72222IC', 'K': 'HIKOKIH', 'L': 'GGGGGGV', 'M': 'HRLLHHH', 'N': 'HHPLJHH',
    'O': 'EHHHHHE', 'P': 'UHHUGGG', 'Q': 'EHHHLID', 'R': 'UHHUKIH', 'S': 'FGGE11U', 'T': 'V444444',
    'U': 'HHHHHHE', 'V': 'HHHHAA4', 'W': 'HHHLLLA', 'X': 'HHA4AHH', 'Y': 'HHA4444', 'Z': 'V1248GV',
    'a': '00E1FHF', 'b': 'GGMPHHU', 'c': '00EGGHE', 'd': '11DJHHF', 'e': '00EHVGE', 'f': '698S888',
    'g': '00FHHF1HE', 'h': 'GGMPHHH', 'i': '40C444E', 'j': '2062222IC', 'k': 'GGIKOKI', 'l': 'C44444E',
    'm': '00QLLHH', 'n': '00MPHHH', 'o': '00EHHHE', 'p': '00MPHHUGG', 'q': '00DJHHF11', 'r': '00MPGGG',
    's': '00EGE1U', 't': '88S8896', 'u': '00HHHJD', 'v': '00HHHA4', 'w': '00HHLLA', 'x': '00HA4AH',
    'y': '00HHHHF1E', 'z': '00V248V', '.': '00000CC', ',': '00000C48', ':': '0CC0CC', '%': 'OP248J3',
    '(': '2488842', ')': '8422248', '=': '00V0V', '-': '000V', '_': '0000000V', '/': '01248G', '+': '044V44',
    '[': 'E88888E', ']': 'E22222E', '?': 'EH12404',
}
FONT_ROWS = "0123456789ABCDEFGHIJKLMNOPQRSTUV"

# Blue for no drop through green and yellow to red for the worst drop
COLOR_STOPS = np.array([
    [0.00, 0.10, 0.20, 0.60],
    [0.25, 0.10, 0.55, 0.95],
    [0.50, 0.15, 0.75, 0.35],
    [0.75, 0.95, 0.85, 0.10],
    [1.00, 0.85, 0.10, 0.05],
])


class MapError(Exception):
    pass


# VOLTAGE FILE
def read_voltages(path, layer):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise MapError(f"{path} is empty")
    if rows[0] != COLUMNS:
        raise MapError(f"{path}: header {','.join(rows[0])} is not {','.join(COLUMNS)}")

    pins = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            raise MapError(f"{path} line {number}: {len(row)} fields, not {len(COLUMNS)}")
        try:
            x, y, volts = (float(value) for value in row[3:6])
        except ValueError:
            raise MapError(f"{path} line {number}: a location or voltage is not a number: {','.join(row)}")
        if not all(math.isfinite(value) for value in (x, y, volts)):
            raise MapError(f"{path} line {number}: a location or voltage is not finite: {','.join(row)}")
        if layer is None or row[2] == layer:
            pins.append((row[0].replace("\\", ""), row[1], row[2], x, y, volts))
    if not pins:
        raise MapError(f"{path} has no pins" + (f" on {layer}" if layer else ""))
    return pins


# PICTURE
def colors(fraction):
    channels = [np.interp(fraction, COLOR_STOPS[:, 0], COLOR_STOPS[:, channel]) for channel in (1, 2, 3)]
    return (np.stack(channels, axis=-1) * 255).astype(np.uint8)


def spread(grid, radius):
    """Each empty pixel takes the worst value of its neighbours, radius times over."""
    for _ in range(radius):
        empty = np.isnan(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=np.nan)
        neighbours = np.stack([padded[1 + dy:padded.shape[0] - 1 + dy, 1 + dx:padded.shape[1] - 1 + dx]
                               for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        filled = np.where(np.isnan(neighbours), -np.inf, neighbours).max(axis=0)
        grid = np.where(empty & np.isfinite(filled), filled, grid)
    return grid


def draw_text(image, text, left, top):
    """Black text in the font above, each dot TEXT_SCALE pixels square. A character the font lacks shows as '?'."""
    for index, character in enumerate(text):
        if character == " ":
            continue
        code = FONT.get(character, FONT["?"]).ljust(9, "0")
        bits = np.array([[int(FONT_ROWS.index(row) >> (4 - column) & 1) for column in range(5)] for row in code], bool)
        dots = np.kron(bits, np.ones((TEXT_SCALE, TEXT_SCALE), bool))
        x = left + index * 6 * TEXT_SCALE
        height, width = dots.shape
        height = min(height, image.shape[0] - top)
        width = min(width, image.shape[1] - x)
        if height > 0 and width > 0:
            image[top:top + height, x:x + width][dots[:height, :width]] = 0


def text_width(text):
    return len(text) * 6 * TEXT_SCALE


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw_map(pins, drops, lines, path):
    x = np.array([pin[3] for pin in pins])
    y = np.array([pin[4] for pin in pins])
    left, right = x.min(), x.max()
    bottom, top = y.min(), y.max()
    span = max(right - left, top - bottom, 1e-3)
    scale = (MAP_WIDTH - 1) / max(right - left, span / 4)
    map_height = max(40, int(round((top - bottom) * scale)) + 1)
    map_width = max(40, int(round((right - left) * scale)) + 1)

    # Worst drop in each pixel, spread over the gaps between pins
    columns = np.clip(np.round((x - left) * scale).astype(int), 0, map_width - 1)
    rows = np.clip(map_height - 1 - np.round((y - bottom) * scale).astype(int), 0, map_height - 1)
    worst = np.full((map_height, map_width), -np.inf)
    np.maximum.at(worst, (rows, columns), drops)
    grid = np.where(np.isfinite(worst), worst, np.nan)
    spacing = math.sqrt(map_width * map_height / len(pins))
    grid = spread(grid, int(min(12, max(1, math.ceil(spacing / 2)))))

    low, high = float(drops.min()), float(drops.max())
    fraction = (grid - low) / (high - low) if high > low else np.zeros_like(grid)
    picture = colors(np.nan_to_num(fraction))
    picture[np.isnan(grid)] = 235

    # Frame: title lines, map, colour bar with its end values
    high_label = f"{high * 1e3:.2f} mV"
    low_label = f"{low * 1e3:.2f} mV"
    caption = f"x {left:.1f} to {right:.1f} um, y {bottom:.1f} to {top:.1f} um, worst pin marked +"
    text_rows = len(lines) * LINE_HEIGHT
    width = max(MARGIN + map_width + MARGIN + BAR_WIDTH + 8 + text_width(max(high_label, low_label, key=len)),
                *(text_width(line) for line in lines + [caption])) + MARGIN
    height = MARGIN + text_rows + 8 + map_height + 8 + LINE_HEIGHT + MARGIN // 2
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    for number, line in enumerate(lines):
        draw_text(image, line, MARGIN, MARGIN // 2 + number * LINE_HEIGHT)
    map_top = MARGIN + text_rows + 8
    image[map_top:map_top + map_height, MARGIN:MARGIN + map_width] = picture

    # Worst pin marked with a black cross
    index = int(np.argmax(drops))
    row, column = map_top + rows[index], MARGIN + columns[index]
    for offset in range(-6, 7):
        for dy, dx in ((offset, 0), (0, offset)):
            if 0 <= row + dy < height and 0 <= column + dx < width:
                image[row + dy, column + dx] = 0

    bar_left = MARGIN + map_width + MARGIN
    ramp = np.linspace(1, 0, map_height)[:, None].repeat(BAR_WIDTH, axis=1)
    image[map_top:map_top + map_height, bar_left:bar_left + BAR_WIDTH] = colors(ramp)
    label_left = bar_left + BAR_WIDTH + 8
    draw_text(image, high_label, label_left, map_top)
    draw_text(image, "drop", label_left, map_top + map_height // 2 - 7 * TEXT_SCALE // 2)
    draw_text(image, low_label, label_left, map_top + map_height - 7 * TEXT_SCALE)
    draw_text(image, caption, MARGIN, map_top + map_height + 8)
    write_png(path, image)


# MAIN
def main():
    parser = argparse.ArgumentParser(description="IR-drop map of one supply net from a static analysis.")
    parser.add_argument("--csv", required=True, type=Path,
                        help="NET.voltage.csv of the analysis, or its ir folder")
    parser.add_argument("--net", help="net name (default: from the file name)")
    parser.add_argument("--supply", required=True, type=float, help="nominal supply in volts")
    parser.add_argument("--png", required=True, type=Path, help="picture to write")
    parser.add_argument("--layer", help="only the pins on this layer")
    options = parser.parse_args()

    path = options.csv
    if path.is_dir():
        if not options.net:
            parser.error("--net is needed with a folder")
        path = path / f"{options.net}.voltage.csv"
    net = options.net or path.name.removesuffix(".voltage.csv")
    if options.supply <= 0:
        parser.error("--supply must be positive")

    try:
        pins = read_voltages(path, options.layer)
    except MapError as error:
        print(f"ir_map: FAIL {error}", file=sys.stderr)
        return 1

    # A ground net rises from 0 V, a supply net falls from the supply.
    volts = np.array([pin[5] for pin in pins])
    ground = bool(np.all(volts < options.supply / 2))
    drops = volts if ground else options.supply - volts
    if drops.min() < -1e-6:
        print(f"ir_map: FAIL {net} has pins {-drops.min() * 1e3:.3f} mV beyond the rail", file=sys.stderr)
        return 1
    worst = pins[int(np.argmax(drops))]
    percent = 100 * drops.max() / options.supply

    where = f" on {options.layer}" if options.layer else ""
    kind = "ground" if ground else "supply"
    lines = [
        f"{net}, {kind} net{where}, {len(pins)} pins",
        f"worst drop {drops.max() * 1e3:.2f} mV = {percent:.2f}% of {options.supply:g} V, "
        f"mean drop {drops.mean() * 1e3:.2f} mV = {100 * drops.mean() / options.supply:.2f}%",
        f"voltage min {volts.min() * 1e3:.2f} mV, max {volts.max() * 1e3:.2f} mV, mean {volts.mean() * 1e3:.2f} mV",
    ]
    draw_map(pins, drops, lines, options.png)
    for line in lines:
        print(line)
    print(f"worst pin {worst[0]}/{worst[1]} on {worst[2]} at ({worst[3]:g}, {worst[4]:g}) um")
    print(f"picture {options.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
