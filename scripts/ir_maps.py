#!/usr/bin/env python3
# Static IR drop maps

import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

LEVELS = ("fbc", "fbc_enc")
PIXELS_PER_UM = 4
MARGIN = 16
FILL_PASSES = 6

FONT = {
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
    "D": "###.. #..#. #...# #...# #...# #..#. ###..",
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
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    " ": "..... ..... ..... ..... ..... ..... .....",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... .##.. ..#.. .#...",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "-": "..... ..... ..... ##### ..... ..... .....",
    "_": "..... ..... ..... ..... ..... ..... #####",
    "=": "..... ..... ##### ..... ##### ..... .....",
    "/": "..... ....# ...#. ..#.. .#... #.... .....",
    "+": "..... ..#.. ..#.. ##### ..#.. ..#.. .....",
}

# Colour scale from no drop to the worst, dark blue through green and yellow to red
SCALE = np.array([
    [0.00, 20, 30, 120],
    [0.25, 30, 110, 210],
    [0.50, 40, 180, 120],
    [0.75, 240, 210, 40],
    [1.00, 210, 30, 30],
])


class MapError(Exception):
    pass


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6))
                     + chunk(b"IEND", b""))


def draw_text(image, x, y, text, colour=(0, 0, 0), size=2):
    for character in text:
        if character not in FONT:
            raise MapError(f"no glyph for {character!r}")
        for row, pattern in enumerate(FONT[character].split()):
            for column, dot in enumerate(pattern):
                if dot == "#":
                    top = y + row * size
                    left = x + column * size
                    image[top:top + size, left:left + size] = colour
        x += 6 * size
    return x


def colours(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    channels = [np.interp(fraction, SCALE[:, 0], SCALE[:, index]) for index in (1, 2, 3)]
    return np.stack(channels, axis=-1)


def read_settings(level):
    path = Path("flow") / level / "setup.tcl"
    if not path.exists():
        raise MapError(f"no {path}")
    text = path.read_text()

    def setting(name):
        match = re.search(rf"^set {name} (\S+)\s*$", text, re.M)
        return match.group(1) if match else None

    nets = [(setting(name), name == "ground_net") for name in ("power_net", "partition_power_net", "ground_net")
            if setting(name)]
    if not any(ground for _, ground in nets) or all(ground for _, ground in nets):
        raise MapError(f"{path} does not name both a power and a ground net")
    try:
        die = (float(setting("die_width")), float(setting("die_height")))
    except (TypeError, ValueError):
        raise MapError(f"{path} gives no die_width and die_height") from None
    return nets, die


# Take the supply from the run's drop figures, which give the drop in mV and in percent
def run_supply(folder):
    path = folder / "report.json"
    if not path.exists():
        return None
    try:
        report = json.loads(path.read_text())
    except ValueError:
        raise MapError(f"{path} does not read") from None
    figures = dict(report.get("figures") or {})
    figures.update((report.get("checks") or {}).get("ir", {}).get("figures") or {})

    # Take the value of a check's figure, which the report gives with its recording
    figures = {name: value.get("value") if isinstance(value, dict) else value for name, value in figures.items()}
    millivolts = figures.get("ir_drop_mv")
    percent = figures.get("ir_drop_pct")
    if not millivolts or not percent:
        return None
    return millivolts / percent / 10.0


def read_voltages(path):
    if not path.exists():
        raise MapError(f"no {path}")
    with path.open(newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        raise MapError(f"{path} holds no figures")
    header = [name.strip().lower() for name in rows[0]]
    columns = {}
    for key, pattern in (("x", r"^x\b|x location|x_um"), ("y", r"^y\b|y location|y_um"), ("volts", r"volt")):
        found = [index for index, name in enumerate(header) if re.search(pattern, name)]
        if len(found) != 1:
            raise MapError(f"{path}: no single {key} column in its header {rows[0]}")
        columns[key] = found[0]
    values = []
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        try:
            values.append([float(row[columns[key]]) for key in ("x", "y", "volts")])
        except (ValueError, IndexError):
            raise MapError(f"{path}:{number}: can't read {row}") from None
    if not values:
        raise MapError(f"{path} holds no figures")
    values = np.array(values)
    if not np.isfinite(values).all():
        raise MapError(f"{path} holds {(~np.isfinite(values)).any(axis=1).sum()} lines that are not finite numbers")
    return values


def fill_gaps(values, known, passes):
    values = values.copy()
    known = known.copy()
    for _ in range(passes):
        if known.all():
            break
        padded = np.pad(np.where(known, values, 0.0), 1)
        weights = np.pad(known.astype(float), 1)
        total = padded[:-2, 1:-1] + padded[2:, 1:-1] + padded[1:-1, :-2] + padded[1:-1, 2:]
        count = weights[:-2, 1:-1] + weights[2:, 1:-1] + weights[1:-1, :-2] + weights[1:-1, 2:]
        grow = ~known & (count > 0)
        values[grow] = total[grow] / count[grow]
        known |= grow
    return values, known


def draw_map(path, title, nodes, drops, supply, die):
    width_um, height_um = die
    map_width = int(round(width_um * PIXELS_PER_UM))
    map_height = int(round(height_um * PIXELS_PER_UM))
    top = MARGIN + 40
    bar_left = MARGIN + map_width + 24
    image = np.full((top + map_height + 48, bar_left + 180, 3), 255, dtype=np.uint8)

    # Bin the drop of every node, worst first within a pixel
    columns = np.clip((nodes[:, 0] * PIXELS_PER_UM).astype(int), 0, map_width - 1)
    rows = np.clip(((height_um - nodes[:, 1]) * PIXELS_PER_UM).astype(int), 0, map_height - 1)
    grid = np.zeros((map_height, map_width))
    known = np.zeros((map_height, map_width), dtype=bool)
    np.maximum.at(grid, (rows, columns), drops)
    known[rows, columns] = True
    grid, known = fill_gaps(grid, known, FILL_PASSES)
    passes_um = FILL_PASSES / PIXELS_PER_UM

    worst = float(drops.max())
    scale = worst if worst > 0 else 1.0
    tile = colours(grid / scale)
    tile[~known] = (200, 200, 200)
    image[top:top + map_height, MARGIN:MARGIN + map_width] = tile

    # Outline the die
    image[top - 1, MARGIN - 1:MARGIN + map_width + 1] = 0
    image[top + map_height, MARGIN - 1:MARGIN + map_width + 1] = 0
    image[top - 1:top + map_height + 1, MARGIN - 1] = 0
    image[top - 1:top + map_height + 1, MARGIN + map_width] = 0

    # Mark the worst node with a ring and a cross
    index = int(drops.argmax())
    centre_x = MARGIN + columns[index]
    centre_y = top + rows[index]
    yy, xx = np.ogrid[:image.shape[0], :image.shape[1]]
    distance = np.hypot(xx - centre_x, yy - centre_y)
    image[(distance >= 7) & (distance < 9.5)] = 0
    image[(distance >= 9.5) & (distance < 11)] = 255
    image[max(centre_y - 4, 0):centre_y + 5, centre_x] = 0
    image[centre_y, max(centre_x - 4, 0):centre_x + 5] = 0

    # Write the titles and the colour bar with mV and percent
    x_um, y_um = nodes[index, 0], nodes[index, 1]
    draw_text(image, MARGIN, MARGIN - 8, title)
    draw_text(image, MARGIN, MARGIN + 10,
              f"WORST {worst * 1000:.2f} mV ({100 * worst / supply:.2f}%) AT ({x_um:.1f}, {y_um:.1f}) um, SUPPLY {supply:.3f} V", size=1)
    draw_text(image, MARGIN, top + map_height + 12, f"DIE {width_um:.1f} X {height_um:.1f} um, GREY WHERE NO NODE LIES WITHIN {passes_um:.1f} um", size=1)
    levels = np.linspace(1.0, 0.0, map_height)[:, None]
    image[top:top + map_height, bar_left:bar_left + 20] = colours(np.repeat(levels, 20, axis=1))
    for fraction in (1.0, 0.75, 0.5, 0.25, 0.0):
        row = top + int(round((1.0 - fraction) * (map_height - 1)))
        image[row, bar_left + 20:bar_left + 26] = 0
        label = f"{fraction * worst * 1000:.2f} mV {100 * fraction * worst / supply:.2f}%"
        draw_text(image, bar_left + 30, min(max(row - 3, top), top + map_height - 7), label, size=1)
    path.parent.mkdir(parents=True, exist_ok=True)
    write_png(path, image)
    return worst, (x_um, y_um)


def main():
    parser = argparse.ArgumentParser(description="Draw a static IR drop map of each supply net from sign-off runs.")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="sign-off run folder of a level (default build/signoff/LEVEL)")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--supply", type=float, help="supply in V, where the run's report gives no drop figures")
    parser.add_argument("--out", default="build/checks/ir")
    arguments = parser.parse_args()

    folders = {level: Path("build/signoff") / level for level in LEVELS}
    for item in arguments.run:
        level, _, folder = item.partition("=")
        if level not in LEVELS or not folder:
            parser.error(f"--run {item} is not LEVEL=FOLDER")
        folders[level] = Path(folder)

    failures = 0
    written = 0
    for level in arguments.levels:
        folder = folders[level]
        print(f"{level}: reading {folder}")
        try:
            nets, die = read_settings(level)
            if not folder.is_dir():
                raise MapError(f"no run folder {folder}")
            supply = arguments.supply or run_supply(folder)
            if not supply:
                raise MapError(f"{folder}/report.json gives no ir_drop_mv and ir_drop_pct, and no --supply was given")
        except MapError as error:
            print(f"FAIL {level}: {error}")
            failures += 1
            continue

        for net, ground in nets:
            # Read the node voltages and turn them into drops
            try:
                nodes = read_voltages(folder / "ir" / f"{net}.voltage.csv")
                drops = nodes[:, 2] if ground else supply - nodes[:, 2]
                if drops.min() < -0.001 * supply:
                    raise MapError(f"{net} reaches {nodes[:, 2].max():.4f} V, above the {supply:.3f} V supply")
                outside = ((nodes[:, 0] < -1) | (nodes[:, 0] > die[0] + 1) | (nodes[:, 1] < -1)
                           | (nodes[:, 1] > die[1] + 1)).sum()
                if outside:
                    raise MapError(f"{outside} of {net}'s nodes lie outside the {die[0]} x {die[1]} um die")
                drops = np.maximum(drops, 0.0)
                path = Path(arguments.out) / f"{level}_{net}.png"
                title = f"{level} {net} STATIC IR DROP".upper()
                worst, (x_um, y_um) = draw_map(path, title, nodes, drops, supply, die)
            except MapError as error:
                print(f"FAIL {level} {net}: {error}")
                failures += 1
                continue
            print(f"ok   {level} {net}: worst {worst * 1000:.2f} mV ({100 * worst / supply:.2f}% of {supply:.3f} V) "
                  f"at ({x_um:.2f}, {y_um:.2f}) um over {len(nodes)} nodes, map {path}")
            written += 1

    if failures:
        print(f"FAIL: {failures} levels or nets without a map, {written} maps written")
        return 1
    print(f"PASS: {written} maps written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
