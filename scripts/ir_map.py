#!/usr/bin/env python3
# Static IR-drop map

import argparse
import json
import math
import re
import struct
import sys
import zlib

import numpy as np

COLUMNS = ("X location", "Y location", "Voltage")
# Colour scale from the best drop (dark blue) to the worst (dark red)
SCALE = np.array([[48, 18, 59], [40, 110, 230], [26, 200, 220], [80, 230, 110], [240, 220, 40], [245, 120, 30], [150, 20, 10]], float)
EMPTY = (215, 215, 215)
PAPER = (255, 255, 255)
INK = (0, 0, 0)
MAP_PIXELS = 680
TEXT_SCALE = 2
MARGIN = 16
BAR_WIDTH = 22

# Label font
# Glyphs of 5 x 9 pixels, with two rows for descenders, drawn here so that the picture needs no
# font library.
GLYPHS = {
    " ": "",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "####. #...# #...# #...# #...# #...# ####.",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# .#.#. .#.#. .#.#. ..#.. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... ..... .##.. .##.. ..#.. .#...",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "_": "..... ..... ..... ..... ..... ..... ..... #####",
    "-": "..... ..... ..... ##### ..... ..... .....",
    "+": "..... ..#.. ..#.. ##### ..#.. ..#.. .....",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "/": "..... ....# ...#. ..#.. .#... #.... .....",
    "=": "..... ..... ##### ..... ##### ..... .....",
}
UNKNOWN = "##### #...# #...# #...# #...# #...# #####"


def fail(message):
    print(f"ir_map: {message}", flush=True)
    sys.exit(1)


def colours(values):
    position = np.clip(values, 0.0, 1.0) * (len(SCALE) - 1)
    low = np.minimum(position.astype(int), len(SCALE) - 2)
    weight = (position - low)[..., None]
    return SCALE[low] * (1 - weight) + SCALE[low + 1] * weight


# Render a line of text
def text_mask(text):
    mask = np.zeros((9, 6 * len(text)))
    for index, char in enumerate(text):
        for row, bits in enumerate(GLYPHS.get(char, UNKNOWN).split()):
            mask[row, 6 * index:6 * index + 5] = [bit == "#" for bit in bits]
    return np.kron(mask, np.ones((TEXT_SCALE, TEXT_SCALE)))


def stamp(image, mask, left, top, colour=INK):
    height = min(mask.shape[0], image.shape[0] - top)
    width = min(mask.shape[1], image.shape[1] - left)
    alpha = np.clip(mask[:height, :width], 0.0, 1.0)[..., None]
    area = image[top:top + height, left:left + width]
    image[top:top + height, left:left + width] = area * (1 - alpha) + np.array(colour, float) * alpha


def write_png(path, image):
    pixels = np.clip(np.rint(image), 0, 255).astype(np.uint8)
    height, width = pixels.shape[:2]
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the static IR-drop map of one level as a PNG.")
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--bin", type=float, default=1.0)
    arguments = parser.parse_args()

    # Read the sign-off figures
    # The title takes the worst drop of the net and the power of the workload run as the report
    # of the same sign-off run gives them.
    try:
        with open(arguments.report) as stream:
            report = json.load(stream)
        figures = report["figures"]
        power = float(figures["power_mw"])
        macro_power = float(figures["macro_power_mw"])
        drop_items = [item for item in report["checks"]["ir"]["items"] if item["name"] == f"drop/{arguments.net}"]
        total_items = [item for item in report["checks"]["power"]["items"] if item["name"] == "total"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no power and drop figures in {arguments.report} ({error}), the map is not drawn")
    if len(drop_items) != 1 or len(total_items) != 1:
        fail(f"{arguments.report} has {len(drop_items)} drop/{arguments.net} and {len(total_items)} power total items, not one each")
    drop_match = re.match(r"([0-9.]+) % \(.*\), ([0-9.]+) mV at (\S+)", drop_items[0]["text"])
    run_match = re.match(r"[0-9.]+ mW on the run (\S+), mode (\S+), corner (\S+)$", total_items[0]["text"])
    if not drop_match or not run_match:
        fail(f"unread items in {arguments.report}: '{drop_items[0]['text']}', '{total_items[0]['text']}'")
    report_pct, report_mv = float(drop_match.group(1)), float(drop_match.group(2))
    worst_place = drop_match.group(3)
    run_name, corner = run_match.group(1), run_match.group(3)
    print(f"ir_map: {arguments.report} gives {report_mv:.2f} mV ({report_pct:.3f}%) on {arguments.net}, "
          f"{power:.1f} mW on {run_name}", flush=True)

    # Read the terminal voltages
    print(f"ir_map: reading {arguments.voltages}", flush=True)
    try:
        with open(arguments.voltages) as stream:
            header = [name.strip() for name in stream.readline().split(",")]
        columns = [header.index(name) for name in COLUMNS]
        data = np.loadtxt(arguments.voltages, delimiter=",", skiprows=1, usecols=columns, ndmin=2)
    except (OSError, ValueError) as error:
        fail(f"{arguments.voltages} does not read: {error}")
    if not len(data):
        fail(f"{arguments.voltages} holds no terminals")
    x, y, voltage = data.T
    if x.min() < 0 or y.min() < 0:
        fail(f"{arguments.voltages} has terminals left of or below the origin")

    # Turn voltages into drops
    # Ground rises from 0 V, so a VSS drop is the voltage itself.
    nominal = 0.0 if arguments.net == "VSS" else arguments.supply
    drop = np.abs(nominal - voltage) * 1000.0
    worst = float(drop.max())
    best = float(drop.min())
    print(f"ir_map: {len(drop)} terminals, drop {best:.3f} to {worst:.3f} mV", flush=True)

    # Check that the voltages come from the reported run
    if abs(worst - report_mv) > 0.01:
        fail(f"{arguments.voltages} drops {worst:.3f} mV at worst, {arguments.report} {report_mv:.2f} mV: not one run")

    # Bin the worst drop per square
    columns_count = int(math.ceil(x.max() / arguments.bin)) + 1
    rows_count = int(math.ceil(y.max() / arguments.bin)) + 1
    grid = np.full((rows_count, columns_count), -np.inf)
    np.maximum.at(grid, ((y / arguments.bin).astype(int), (x / arguments.bin).astype(int)), drop)
    grid = np.flipud(grid)

    # Colour the map
    scale = max(1, round(MAP_PIXELS / max(rows_count, columns_count)))
    spread = max(worst - best, 1e-9)
    tiles = colours((grid - best) / spread)
    tiles[np.isinf(grid)] = EMPTY
    tiles = np.repeat(np.repeat(tiles, scale, axis=0), scale, axis=1)
    map_height, map_width = tiles.shape[:2]

    # Lay out the picture
    titles = [f"{arguments.level} {arguments.net}, worst drop {report_mv:.2f} mV ({report_pct:.3f}%) at {worst_place}",
              f"power {power:.1f} mW with {macro_power:.1f} mW in macros, {run_name} at {corner}"]
    caption = f"{arguments.bin:g} um squares showing their worst terminal, grey squares hold none"
    labels = [f"{value:.2f} mV" for value in (worst, (worst + best) / 2, best)]
    title_masks = [text_mask(title) for title in titles]
    caption_mask = text_mask(caption)
    label_masks = [text_mask(label) for label in labels]
    line = title_masks[0].shape[0]
    map_top = MARGIN + 2 * line
    bar_left = MARGIN + map_width + 2 * MARGIN
    width = max(MARGIN + max(mask.shape[1] for mask in title_masks + [caption_mask]), bar_left + BAR_WIDTH + 8 + max(mask.shape[1] for mask in label_masks)) + MARGIN
    height = map_top + map_height + line + 2 * MARGIN
    image = np.empty((height, width, 3))
    image[:] = PAPER

    # Draw the map with its frame
    image[map_top - 1:map_top + map_height + 1, MARGIN - 1:MARGIN + map_width + 1] = INK
    image[map_top:map_top + map_height, MARGIN:MARGIN + map_width] = tiles

    # Draw the legend bar
    ramp = colours(np.linspace(1.0, 0.0, map_height))[:, None, :]
    image[map_top - 1:map_top + map_height + 1, bar_left - 1:bar_left + BAR_WIDTH + 1] = INK
    image[map_top:map_top + map_height, bar_left:bar_left + BAR_WIDTH] = ramp
    for mask, top in zip(label_masks, (map_top, map_top + (map_height - line) // 2, map_top + map_height - line)):
        stamp(image, mask, bar_left + BAR_WIDTH + 8, top)

    # Write the text and the file
    for index, mask in enumerate(title_masks):
        stamp(image, mask, MARGIN, MARGIN // 2 + index * line)
    stamp(image, caption_mask, MARGIN, map_top + map_height + MARGIN // 2)
    write_png(arguments.out, image)
    print(f"ir_map: wrote {arguments.out}, {width} x {height} pixels, {scale} pixels to a {arguments.bin:g} um square", flush=True)


if __name__ == "__main__":
    main()
