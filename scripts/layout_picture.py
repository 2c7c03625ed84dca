#!/usr/bin/env python3
"""Draws a placed or routed DEF as a PNG: cells coloured by unit, macros as outlined boxes."""
import re
import struct
import sys
import zlib

SCALE = 4  # pixels per um

UNITS = [
    ("g_lane[0]", (214, 96, 77)),
    ("g_lane[1]", (67, 147, 195)),
    ("u_loader", (90, 174, 97)),
    ("u_event_record", (166, 217, 106)),
    ("u_centroid_table", (153, 112, 171)),
    ("u_reducer", (244, 165, 130)),
    ("u_divider", (253, 219, 119)),
    ("u_output", (140, 81, 10)),
    ("u_control", (120, 120, 120)),
    ("u_apb_regs", (1, 102, 94)),
    ("u_cdc", (1, 102, 94)),
]
OTHER = (200, 200, 200)
MACROS = {"fakeram7_128x64": (16.72, 21.6), "fakeregfile_64x64": (8.36, 28.0)}


def colour(name):
    plain = name.replace("\\", "")
    for prefix, rgb in UNITS:
        if plain.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main(def_path, png_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    die_width = int(die.group(3)) / units
    die_height = int(die.group(4)) / units
    width = int(die_width * SCALE) + 1
    height = int(die_height * SCALE) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def paint(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            offset = ((height - 1 - y) * width + x) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    components = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    placed = re.compile(r"- (\S+) (\S+)(?: \+ \w+ \w+)* \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
    macros = []
    for match in placed.finditer(components):
        name, master, x, y, orient = match.groups()
        x = int(x) / units
        y = int(y) / units
        if master in MACROS:
            macros.append((x, y, orient, MACROS[master]))
            continue
        if "TAPCELL" in master or "FILLER" in master:
            continue
        paint(int(x * SCALE), int(y * SCALE), colour(name))
        paint(int(x * SCALE) + 1, int(y * SCALE), colour(name))

    for x, y, orient, (macro_width, macro_height) in macros:
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        x0, y0 = int(x * SCALE), int(y * SCALE)
        x1, y1 = int((x + macro_width) * SCALE), int((y + macro_height) * SCALE)
        for px in range(x0, x1 + 1):
            for py in range(y0, y1 + 1):
                edge = px in (x0, x1) or py in (y0, y1)
                paint(px, py, (0, 0, 0) if edge else (235, 235, 235))

    write_png(png_path, width, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
