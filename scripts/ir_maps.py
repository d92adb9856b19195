#!/usr/bin/env python3
# Static IR drop maps

import argparse
import csv
import json
import re
import struct
import sys
import tomllib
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
    return nets, die, setting("partition_master")


def drop_limit(level):
    path = Path("signoff") / f"{level}.limits.toml"
    try:
        limit = tomllib.loads(path.read_text())["limits"]["ir_drop_pct"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError):
        raise MapError(f"{path} gives no limits.ir_drop_pct") from None
    if not isinstance(limit, (int, float)) or limit <= 0:
        raise MapError(f"{path} gives limits.ir_drop_pct = {limit!r}")
    return float(limit)


# Place and orient the partition from the top's DEF, so that its nodes move into the top's coordinates
def partition_placement(path, master):
    if not path.is_file():
        raise MapError(f"no {path}, which places {master} in the top")
    units = None
    found = []
    statement = ""
    in_components = False
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not in_components:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) > 2 and words[0] == "-" and words[2] == master:
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b",
                                  " ".join(words))
                if not match:
                    raise MapError(f"{path}: {words[1]} of {master} is not placed")
                found.append((words[1], (float(match.group(1)), float(match.group(2))), match.group(3)))
    if not units:
        raise MapError(f"{path} gives no UNITS DISTANCE MICRONS")
    if len(found) != 1:
        raise MapError(f"{path} holds {len(found)} instances of {master}, not one")
    instance, (x, y), orientation = found[0]
    return instance, (x / units, y / units), orientation


# DEF orientations as a map from the block's own (x, y), in a die of width w and height h,
# to its offset from the placed corner
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


def place(nodes, origin, orientation, die):
    x, y = ORIENTATIONS[orientation](nodes[:, 0], nodes[:, 1], *die)
    placed = nodes.copy()
    placed[:, 0] = origin[0] + x
    placed[:, 1] = origin[1] + y
    return placed


def nearest(points, targets):
    index = np.empty(len(points), dtype=int)
    for start in range(0, len(points), 8192):
        chunk = points[start:start + 8192]
        distance = ((chunk[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)
        index[start:start + 8192] = distance.argmin(axis=1)
    return index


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


VOLTAGES = {}


def read_voltages(path):
    if path in VOLTAGES:
        return VOLTAGES[path]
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
    instance_column = header.index("instance") if "instance" in header else None
    values = []
    instances = []
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        try:
            values.append([float(row[columns[key]]) for key in ("x", "y", "volts")])
            if instance_column is not None:
                instances.append(row[instance_column].strip())
        except (ValueError, IndexError):
            raise MapError(f"{path}:{number}: can't read {row}") from None
    if not values:
        raise MapError(f"{path} holds no figures")
    values = np.array(values)
    if not np.isfinite(values).all():
        raise MapError(f"{path} holds {(~np.isfinite(values)).any(axis=1).sum()} lines that are not finite numbers")
    VOLTAGES[path] = values, (np.array(instances) if instance_column is not None else None)
    return VOLTAGES[path]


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


def draw_map(path, title, nodes, drops, supply, die, caption=(), footer=(), floor=0.0, box=None, marks=()):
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
    scale = worst - floor if worst > floor else 1.0
    tile = colours((grid - floor) / scale)
    tile[~known] = (200, 200, 200)
    image[top:top + map_height, MARGIN:MARGIN + map_width] = tile

    # Outline the partition
    if box:
        left, bottom, right, upper = (int(round(value * PIXELS_PER_UM)) for value in box)
        left, right = MARGIN + left, MARGIN + min(right, map_width - 1)
        bottom, upper = top + min(map_height - bottom, map_height - 1), top + map_height - upper
        image[upper, left:right + 1] = 0
        image[bottom, left:right + 1] = 0
        image[upper:bottom + 1, left] = 0
        image[upper:bottom + 1, right] = 0

    # Outline the die
    image[top - 1, MARGIN - 1:MARGIN + map_width + 1] = 0
    image[top + map_height, MARGIN - 1:MARGIN + map_width + 1] = 0
    image[top - 1:top + map_height + 1, MARGIN - 1] = 0
    image[top - 1:top + map_height + 1, MARGIN + map_width] = 0

    # Mark the worst node, and any other given, with a ring and a cross
    index = int(drops.argmax())
    yy, xx = np.ogrid[:image.shape[0], :image.shape[1]]
    for mark in dict.fromkeys([index, *marks]):
        centre_x = MARGIN + columns[mark]
        centre_y = top + rows[mark]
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
    if len(caption) > 2 or len(footer) > 2:
        raise MapError("a map takes at most two caption and two footer lines")
    for line, text in enumerate(caption):
        draw_text(image, MARGIN, MARGIN + 20 + 9 * line, text, size=1)
    for line, text in enumerate(footer):
        draw_text(image, MARGIN, top + map_height + 22 + 10 * line, text, size=1)
    levels = np.linspace(1.0, 0.0, map_height)[:, None]
    image[top:top + map_height, bar_left:bar_left + 20] = colours(np.repeat(levels, 20, axis=1))
    for fraction in (1.0, 0.75, 0.5, 0.25, 0.0):
        row = top + int(round((1.0 - fraction) * (map_height - 1)))
        image[row, bar_left + 20:bar_left + 26] = 0
        level = floor + fraction * (worst - floor)
        label = f"{level * 1000:.2f} mV {100 * level / supply:.2f}%"
        draw_text(image, bar_left + 30, min(max(row - 3, top), top + map_height - 7), label, size=1)
    path.parent.mkdir(parents=True, exist_ok=True)
    write_png(path, image)
    return worst, (x_um, y_um)


def node_drops(nodes, ground, supply, net, die):
    drops = nodes[:, 2] if ground else supply - nodes[:, 2]
    if drops.min() < -0.001 * supply:
        raise MapError(f"{net} reaches {nodes[:, 2].max():.4f} V, above the {supply:.3f} V supply")
    outside = ((nodes[:, 0] < -1) | (nodes[:, 0] > die[0] + 1) | (nodes[:, 1] < -1)
               | (nodes[:, 1] > die[1] + 1)).sum()
    if outside:
        raise MapError(f"{outside} of {net}'s nodes lie outside the {die[0]} x {die[1]} um die")
    return np.maximum(drops, 0.0)


def read_partition(level, master, folder, supply, top_def, fixed_supply):
    nets, die, _ = read_settings(master)
    if not folder.is_dir():
        raise MapError(f"no run folder {folder} of {master}")
    own_supply = fixed_supply or run_supply(folder)
    if not own_supply:
        raise MapError(f"{folder}/report.json gives no ir_drop_mv and ir_drop_pct, and no --supply was given")
    if abs(own_supply - supply) > 0.0005:
        raise MapError(f"{master}'s run gives a {own_supply:.4f} V supply and {level}'s {supply:.4f} V")
    instance, origin, orientation = partition_placement(top_def, master)
    size = die if orientation in ("N", "S", "FN", "FS") else die[::-1]
    limit = drop_limit(level) + drop_limit(master)
    print(f"{level}: {master} is {instance} at ({origin[0]:.3f}, {origin[1]:.3f}) um, {orientation}, in {top_def}; "
          f"limit on the sum of both levels' drops {limit:.2f}%")
    return {"master": master, "folder": folder, "nets": dict(nets), "die": die, "instance": instance,
            "origin": origin, "orientation": orientation, "limit": limit,
            "box": (origin[0], origin[1], origin[0] + size[0], origin[1] + size[1])}


# Add to each partition node the top's drop at the nearest of the partition's pin nodes in the top's solution
def combine(partition, net, top_nodes, top_instances, top_drops, supply):
    instance, box = partition["instance"], partition["box"]
    if top_instances is None:
        raise MapError(f"the top's {net} solution has no instance column, so {instance}'s pins can't be found")
    on_partition = top_instances == instance
    if not on_partition.any():
        raise MapError(f"the top's {net} solution holds no node of {instance}")
    pins = top_nodes[on_partition]
    stray = ((pins[:, 0] < box[0] - 1) | (pins[:, 0] > box[2] + 1) | (pins[:, 1] < box[1] - 1)
             | (pins[:, 1] > box[3] + 1)).sum()
    if stray:
        raise MapError(f"{stray} of {instance}'s {net} nodes in the top lie outside its placed outline {box}")

    inner, _ = read_voltages(partition["folder"] / "ir" / f"{net}.voltage.csv")
    inner_drops = node_drops(inner, partition["nets"][net], supply, f"{partition['master']} {net}", partition["die"])
    placed = place(inner, partition["origin"], partition["orientation"], partition["die"])
    pin_drops = top_drops[on_partition][nearest(placed[:, :2], pins[:, :2])]
    return on_partition, placed, inner, inner_drops, pin_drops


def main():
    parser = argparse.ArgumentParser(description="Draw a static IR drop map of each supply net from sign-off runs.")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="sign-off run folder of a level (default build/signoff/LEVEL)")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--supply", type=float, help="supply in V, where the run's report gives no drop figures")
    parser.add_argument("--def", dest="top_def", default="build/fbc/6_final.def", metavar="FILE",
                        help="the top's DEF, which places the partition (default build/fbc/6_final.def)")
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
            nets, die, master = read_settings(level)
            if not folder.is_dir():
                raise MapError(f"no run folder {folder}")
            supply = arguments.supply or run_supply(folder)
            if not supply:
                raise MapError(f"{folder}/report.json gives no ir_drop_mv and ir_drop_pct, and no --supply was given")
            partition = None
            if master:
                if master not in folders:
                    raise MapError(f"no level {master} to read the partition from")
                partition = read_partition(level, master, folders[master], supply, Path(arguments.top_def),
                                           arguments.supply)
        except MapError as error:
            print(f"FAIL {level}: {error}")
            failures += 1
            continue

        for net, ground in nets:
            # Read the node voltages and turn them into drops
            try:
                nodes, instances = read_voltages(folder / "ir" / f"{net}.voltage.csv")
                drops = node_drops(nodes, ground, supply, net, die)
                path = Path(arguments.out) / f"{level}_{net}.png"
                title = f"{level} {net} STATIC IR DROP".upper()
                own = int(drops.argmax())
                if not partition or net not in partition["nets"]:
                    worst, (x_um, y_um) = draw_map(path, title, nodes, drops, supply, die)
                    print(f"ok   {level} {net}: worst {worst * 1000:.2f} mV ({100 * worst / supply:.2f}% of "
                          f"{supply:.3f} V) at ({x_um:.2f}, {y_um:.2f}) um over {len(nodes)} nodes, map {path}")
                    written += 1
                    continue
                if partition["nets"][net] != ground:
                    raise MapError(f"{net} is a ground net at one level and a power net at the other")
                print(f"ok   {level} {net}: worst {drops[own] * 1000:.2f} mV ({100 * drops[own] / supply:.2f}% of "
                      f"{supply:.3f} V) at ({nodes[own, 0]:.2f}, {nodes[own, 1]:.2f}) um over {len(nodes)} nodes, "
                      f"in {level}'s own solution")

                # Draw the top's own nodes and the partition's in place of its pin nodes
                on_partition, placed, inner, inner_drops, pin_drops = combine(partition, net, nodes, instances, drops,
                                                                              supply)
                combined = inner_drops + pin_drops
                shown = np.vstack([nodes[~on_partition], placed])
                shown_drops = np.concatenate([drops[~on_partition], combined])
                node = int(combined.argmax())
                mark = int((~on_partition).sum()) + node
                worst_pct = 100 * combined[node] / supply
                master, instance = partition["master"], partition["instance"]
                caption = [f"OVER {master.upper()}: WORST {combined[node] * 1000:.2f} mV ({worst_pct:.2f}%) AT "
                           f"({placed[node, 0]:.1f}, {placed[node, 1]:.1f}) um = {pin_drops[node] * 1000:.2f} mV IN "
                           f"{level.upper()} AT {instance.upper()} + {inner_drops[node] * 1000:.2f} mV IN "
                           f"{master.upper()}, LIMIT {partition['limit']:.2f}%"]
                pin_count = int(on_partition.sum())
                footer = [f"{master.upper()} OUTLINED, ITS OWN RUN WITH THE DROP IN {level.upper()} AT THE NEAREST NODE "
                          f"OF {instance.upper()} ADDED ({pin_count} NODE{'' if pin_count == 1 else 'S'} IN {level.upper()})"]
                floor = 0.0
                if on_partition.all():
                    floor = float(pin_drops.min())
                    footer.append(f"COLOURS FROM {floor * 1000:.2f} mV, THE LEAST DROP IN {level.upper()} AT A NODE "
                                  f"OF {instance.upper()}")
                worst, (x_um, y_um) = draw_map(path, title, shown, shown_drops, supply, die, caption, footer, floor,
                                               partition["box"], [mark])
                written += 1
                verdict = "ok  " if worst_pct <= partition["limit"] else "FAIL"
                print(f"{verdict} {level} {net} with {master}: worst {combined[node] * 1000:.2f} mV ({worst_pct:.2f}% of "
                      f"{supply:.3f} V, limit {partition['limit']:.2f}%) at ({placed[node, 0]:.2f}, "
                      f"{placed[node, 1]:.2f}) um, which is ({inner[node, 0]:.2f}, {inner[node, 1]:.2f}) um in {master}: "
                      f"{pin_drops[node] * 1000:.2f} mV in {level} at {instance} plus "
                      f"{inner_drops[node] * 1000:.2f} mV in {master}, over {len(placed)} nodes")
                print(f"     map {path}: worst {worst * 1000:.2f} mV ({100 * worst / supply:.2f}%) at "
                      f"({x_um:.2f}, {y_um:.2f}) um")
                if verdict == "FAIL":
                    failures += 1
            except MapError as error:
                print(f"FAIL {level} {net}: {error}")
                failures += 1

    if failures:
        print(f"FAIL: {failures} levels or nets failed, {written} maps written")
        return 1
    print(f"PASS: {written} maps written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
