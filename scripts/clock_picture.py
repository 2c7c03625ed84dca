#!/usr/bin/env python3
"""Draws the clock tree table of scripts/clock_picture.tcl as a PNG.

Trunk wires (driver to buffer) in red, unit-gate copies as blue squares with
their wires in blue, buffers of a unit gate's own tree in light blue,
register-gate copies as green dots with thin green wires,
delay chains in orange, the port buffer in black, macros as grey boxes.
Wires are drawn from the driver's centre to the cell's, along x and then y,
except the routed wires of the port buffer and the trunk, which the table
gives as path segments: M6 and M7 in dark red, lower layers in red."""
import sys

from layout_picture import write_png

SCALE = 4  # pixels per um
COLOURS = {
    "port": (0, 0, 0),
    "trunk": (215, 25, 28),
    "unit": (43, 131, 186),
    "unit_tree": (150, 200, 230),
    "register": (26, 150, 65),
    "delay": (253, 174, 97),
}
ORDER = ["register", "unit_tree", "delay", "unit", "trunk", "port"]


def main(table_path, png_path):
    rows = [line.rstrip("\n").split("\t") for line in open(table_path)]
    if not rows or rows[0][0] != "die":
        sys.exit("clock_picture: no die line in %s" % table_path)
    die_width, die_height = float(rows[0][2]), float(rows[0][3])
    width = int(die_width * SCALE) + 1
    height = int(die_height * SCALE) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def paint(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            offset = ((height - 1 - y) * width + x) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    def line(x0, y0, x1, y1, rgb):
        # Manhattan wire: along x first, then along y
        a, b = sorted((int(x0 * SCALE), int(x1 * SCALE)))
        for px in range(a, b + 1):
            paint(px, int(y0 * SCALE), rgb)
        a, b = sorted((int(y0 * SCALE), int(y1 * SCALE)))
        for py in range(a, b + 1):
            paint(int(x1 * SCALE), py, rgb)

    def square(x, y, half, rgb):
        for dx in range(-half, half + 1):
            for dy in range(-half, half + 1):
                paint(int(x * SCALE) + dx, int(y * SCALE) + dy, rgb)

    counts = {}
    cells = []
    wires = []
    for row in rows[1:]:
        if len(row) != 7:
            sys.exit("clock_picture: unread line %r" % row)
        kind = row[0]
        if kind == "wire":
            wires.append(tuple(float(v) for v in row[2:6]) + (int(row[6]),))
            continue
        if kind == "macro":
            x0, y0, x1, y1 = (int(float(v) * SCALE) for v in row[2:6])
            for px in range(x0, x1 + 1):
                for py in range(y0, y1 + 1):
                    paint(px, py, (120, 120, 120) if px in (x0, x1) or py in (y0, y1) else (230, 230, 230))
            continue
        if kind not in COLOURS:
            sys.exit("clock_picture: unknown kind %r" % kind)
        counts[kind] = counts.get(kind, 0) + 1
        cells.append((kind, float(row[2]), float(row[3]), float(row[4]), float(row[5]), row[6] == "1"))
    for kind in ("trunk", "unit"):
        if kind not in counts:
            sys.exit("clock_picture: no %s cells in %s" % (kind, table_path))
    for kind in ORDER:
        for cell_kind, x, y, dx, dy, routed in cells:
            if cell_kind == kind and not routed:
                line(dx, dy, x, y, COLOURS[kind])
    for x0, y0, x1, y1, layer in wires:
        rgb = (140, 0, 0) if layer >= 6 else COLOURS["trunk"]
        for px in range(int(x0 * SCALE), int(x1 * SCALE) + 1):
            for py in range(int(y0 * SCALE), int(y1 * SCALE) + 1):
                paint(px, py, rgb)
    for kind in ORDER:
        for cell_kind, x, y, dx, dy, routed in cells:
            if cell_kind == kind:
                square(x, y, {"register": 1, "unit_tree": 1, "delay": 1, "unit": 3, "trunk": 3, "port": 4}[kind], COLOURS[kind])
    write_png(png_path, width, height, pixels)
    print("clock picture: " + ", ".join("%d %s" % (counts[k], k) for k in ORDER if k in counts)
          + ", %d routed trunk wire segments" % len(wires))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
