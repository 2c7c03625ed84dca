#!/usr/bin/env python3
"""Draws the static drop that a sign-off run's ir check wrote, VDD above VSS, one column per run.

usage: drop_map.py OUT.png VMAX_MV DEF FOLDER BUMPS [FOLDER BUMPS ...]

FOLDER is a sign-off output folder holding ir/VDD.voltage.csv and ir/VSS.voltage.csv, BUMPS the bump map
(TOML) whose feed points are drawn in black, and DEF gives the die and the macros, drawn as white boxes.
"""

import csv
import re
import struct
import sys
import zlib

import numpy as np

SCALE = 1.5  # pixels per um
SUPPLY = {"VDD": 0.7, "VSS": 0.0}
MACROS = {"fakeram7_128x64": (16.72, 21.6), "fakeregfile_64x64": (8.36, 28.0)}
STOPS = np.array([[0, 0, 128], [0, 128, 255], [0, 200, 120], [255, 230, 0], [230, 30, 0]], float)


def read_def(path):
    units, die, macros = 1000.0, None, []
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(float, re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    die = (x1 / units, y1 / units)
    for master, x, y, orient in re.findall(r"- \S+ (fakeram7_128x64|fakeregfile_64x64) .*?(?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", text):
        width, height = MACROS[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        macros.append((x, y, x + width, y + height))
    return die, macros


def read_bumps(path):
    points, net = {"VDD": [], "VSS": []}, None
    for line in open(path):
        match = re.match(r"sources\.(\w+)", line)
        if match:
            net = match.group(1)
        for x, y in re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', line):
            points[net].append((float(x), float(y)))
    return points


def colour(fraction):
    fraction = np.round(np.clip(fraction, 0, 1) * 24) / 24
    k = fraction * (len(STOPS) - 1)
    low = np.floor(k).astype(int).clip(0, len(STOPS) - 2)
    step = (k - low)[..., None]
    return (STOPS[low] * (1 - step) + STOPS[low + 1] * step).astype(np.uint8)


def panel(folder, net, die, macros, points, vmax):
    nx, ny = int(die[0] * SCALE) + 1, int(die[1] * SCALE) + 1
    grid = np.full((ny, nx), np.nan)
    with open(f"{folder}/ir/{net}.voltage.csv") as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            x, y = float(row[3]), float(row[4])
            drop = abs(float(row[5]) - SUPPLY[net]) * 1000
            i, j = int(y * SCALE), int(x * SCALE)
            if 0 <= i < ny and 0 <= j < nx and not grid[i, j] >= drop:
                grid[i, j] = drop
    if np.isnan(grid).all():
        sys.exit(f"FAIL no drop read from {folder}/ir/{net}.voltage.csv")
    for x0, y0, x1, y1 in macros:
        box = grid[int(y0 * SCALE):int(y1 * SCALE) + 1, int(x0 * SCALE):int(x1 * SCALE) + 1]
        if not np.isnan(box).all():
            box[:] = np.nanmax(box)
    while np.isnan(grid).any():
        filled = grid.copy()
        for shift in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            moved = np.roll(grid, shift, (0, 1))
            gap = np.isnan(filled) & ~np.isnan(moved)
            filled[gap] = moved[gap]
        grid = filled
    print(f"{folder} {net}: worst {grid.max():.2f} mV")
    image = colour(grid / vmax)
    for x0, y0, x1, y1 in macros:
        j0, j1, i0, i1 = int(x0 * SCALE), int(x1 * SCALE), int(y0 * SCALE), int(y1 * SCALE)
        image[i0:i1 + 1, [j0, min(j1, nx - 1)]] = 255
        image[[i0, min(i1, ny - 1)], j0:j1 + 1] = 255
    for x, y in points[net]:
        i, j = int(y * SCALE), int(x * SCALE)
        image[max(i - 1, 0):i + 1, max(j - 1, 0):j + 1] = 0
    return image[::-1]


def write_png(path, image):
    raw = b"".join(b"\x00" + image[i].tobytes() for i in range(image.shape[0]))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(argv):
    if len(argv) < 6 or len(argv) % 2:
        sys.exit(__doc__)
    out, vmax = argv[1], float(argv[2])
    die, macros = read_def(argv[3])
    columns = []
    for folder, bumps in zip(argv[4::2], argv[5::2]):
        points = read_bumps(bumps)
        upper = panel(folder, "VDD", die, macros, points, vmax)
        lower = panel(folder, "VSS", die, macros, points, vmax)
        columns.append(np.concatenate([upper, np.full((6, upper.shape[1], 3), 255, np.uint8), lower]))
        columns.append(np.full((columns[-1].shape[0], 8, 3), 255, np.uint8))
    image = np.concatenate(columns[:-1], 1)
    scale = colour(np.linspace(0, 1, image.shape[1]))[None].repeat(10, 0)
    image = np.concatenate([image, np.full((4, image.shape[1], 3), 255, np.uint8), scale])
    write_png(out, image)


if __name__ == "__main__":
    main(sys.argv)
