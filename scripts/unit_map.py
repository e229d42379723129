#!/usr/bin/env python3
"""Draws the registers of the core's units from a scripts/unit_map.tcl listing as a PNG.

Usage: scripts/unit_map.py LISTING IMAGE

Macros are light green boxes. Each register of a unit is a dot in the unit's colour: queue table
grey, command intake red, line cache blue, reorder green, walker pool orange, extension tracker
purple, notice intake cyan, response yellow. Combinational cells keep no unit name after flat
synthesis and are not drawn. Large squares mark the dequeue's predecode registers (red), the line
cache's write outcome registers (black) and the copies of write_committed (magenta).
"""
import struct
import sys
import zlib

SCALE = 4  # pixels per um
UNITS = [
    ("u_core.u_queue_table.", (170, 170, 170)),
    ("u_core.u_command_intake.", (220, 0, 0)),
    ("u_core.u_line_cache.", (0, 0, 230)),
    ("u_core.u_reorder.", (0, 160, 0)),
    ("u_core.u_walker_pool.", (255, 140, 0)),
    ("u_core.u_extension_tracker.", (150, 0, 200)),
    ("u_core.u_notice_intake.", (0, 200, 200)),
    ("u_core.u_response.", (200, 200, 0)),
]
MARKS = [
    ("u_core.u_command_intake.lookup_low_reg", (255, 0, 0)),
    ("u_core.u_command_intake.lookup_high_reg", (255, 0, 0)),
    ("u_core.u_line_cache.write_refused_reg", (0, 0, 0)),
    ("u_core.u_line_cache.write_committed_reg", (0, 0, 0)),
    ("u_core.table_commit_valid_reg", (255, 0, 255)),
    ("u_core.walker_commit_valid_reg", (255, 0, 255)),
]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lines = open(sys.argv[1]).read().splitlines()
    if not lines or not lines[0].startswith("die "):
        sys.exit("unit_map: %s has no die line" % sys.argv[1])
    width, height = (float(v) for v in lines[0].split()[1:3])
    columns, rows = int(width * SCALE) + 1, int(height * SCALE) + 1
    pixels = bytearray(b"\xff" * (columns * rows * 3))

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, y0), min(rows, y1)):
            start = (row * columns + max(0, x0)) * 3
            end = (row * columns + min(columns, x1)) * 3
            if end > start:
                pixels[start:end] = bytes(colour) * ((end - start) // 3)

    def box(x0, y0, x1, y1):
        return (int(x0 * SCALE), int((height - y1) * SCALE), int(x1 * SCALE), int((height - y0) * SCALE))

    instances = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 6:
            sys.exit("unit_map: line %d of %s has %d fields, not 6" % (number, sys.argv[1], len(fields)))
        instances.append((fields[0], [float(v) for v in fields[1:5]], fields[5] == "1"))
    for name, (x0, y0, x1, y1), macro in instances:
        if macro:
            fill(*box(x0, y0, x1, y1), (200, 240, 170))
    marks = []
    drawn = 0
    for name, (x0, y0, x1, y1), macro in instances:
        if macro or "_reg" not in name:
            continue
        x, y = int((x0 + x1) / 2 * SCALE), int((height - (y0 + y1) / 2) * SCALE)
        mark = next((colour for prefix, colour in MARKS if name.startswith(prefix)), None)
        if mark:
            marks.append((x, y, mark))
            continue
        colour = next((colour for prefix, colour in UNITS if name.startswith(prefix)), None)
        if colour:
            fill(x - 1, y - 1, x + 1, y + 1, colour)
            drawn += 1
    for x, y, colour in marks:
        fill(x - 5, y - 5, x + 5, y + 5, colour)
    if drawn == 0:
        sys.exit("unit_map: no register of a listed unit in %s" % sys.argv[1])
    raw = b"".join(b"\x00" + bytes(pixels[r * columns * 3:(r + 1) * columns * 3]) for r in range(rows))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(sys.argv[2], "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0))
                    + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))
    print("unit_map: %d registers and %d marks drawn in %s" % (drawn, len(marks), sys.argv[2]))


if __name__ == "__main__":
    main()
