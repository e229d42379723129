# Routed length of the core trunk and H-tree nets on each layer, read from the database's wires.
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def layer_lengths(wire, dbu, segments):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    lengths = {}
    vias = 0
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if last is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
                segments.append((layer, last, point[:2]))
            last = point[:2]
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            vias += 1
            via = decoder.getTechVia()
            top = via.getTopLayer().getName()
            layer = via.getBottomLayer().getName() if layer == top else top
        elif opcode == odb.dbWireDecoder.VIA:
            vias += 1
    return lengths, vias


COLORS = {"M1": (150, 150, 150), "M2": (190, 190, 0), "M3": (0, 160, 0), "M4": (0, 170, 170),
          "M5": (255, 136, 0), "M6": (0, 68, 255), "M7": (221, 0, 0)}


# A PNG of the die with the macros in grey and the trunk and H-tree wires colored by layer (M4 cyan,
# M5 orange, M6 blue, M7 red), with a key of the same colors from M2 to M7 at the top right.
def write_picture(path, block, segments):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = 3.0
    width = int(die.xMax() / dbu * scale) + 1
    height = int(die.yMax() / dbu * scale) + 1
    pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    def fill(x_low, y_low, x_high, y_high, color):
        for y in range(max(0, y_low), min(height, y_high + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, x_low), min(width, x_high + 1)):
                row[3 * x:3 * x + 3] = bytes(color)

    def scaled(value):
        return int(value / dbu * scale)

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            fill(scaled(box.xMin()), scaled(box.yMin()), scaled(box.xMax()), scaled(box.yMax()), (220, 220, 220))
    for layer, start, end in segments:
        x_low, x_high = sorted((scaled(start[0]), scaled(end[0])))
        y_low, y_high = sorted((scaled(start[1]), scaled(end[1])))
        fill(x_low - 1, y_low - 1, x_high + 1, y_high + 1, COLORS.get(layer, (0, 0, 0)))
    for index, layer in enumerate(LAYERS[1:]):
        fill(width - 60 + 9 * index, height - 14, width - 53 + 9 * index, height - 6, COLORS[layer])

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) +
                     chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def group_of(name):
    if name.startswith("clock_trunk_"):
        return "trunk"
    if name.startswith("clock_htree_"):
        return "from H%d" % (int(name.split("_")[2]) + 1)
    return "root"


def main():
    database = sys.argv[1]
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    groups = {}
    unrouted = []
    segments = []
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None or rule.getName() != "clock_trunk_rule":
            continue
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
            continue
        lengths, vias = layer_lengths(wire, dbu, segments)
        group = groups.setdefault(group_of(net.getName()), {"nets": 0, "vias": 0})
        group["nets"] += 1
        group["vias"] += vias
        for layer, length in lengths.items():
            group[layer] = group.get(layer, 0.0) + length
    if not groups:
        print("clock_layers: FAIL no routed net on clock_trunk_rule in %s" % database)
        sys.exit(1)
    print("%-10s %5s %6s " % ("nets", "count", "vias") + " ".join("%8s" % layer for layer in LAYERS) + "  M6+M7 share")
    for name in sorted(groups):
        group = groups[name]
        total = sum(group.get(layer, 0.0) for layer in LAYERS)
        share = (group.get("M6", 0.0) + group.get("M7", 0.0)) / total if total else 0.0
        print("%-10s %5d %6d " % (name, group["nets"], group["vias"]) +
              " ".join("%8.1f" % group.get(layer, 0.0) for layer in LAYERS) + "  %5.1f%%" % (100 * share))
    if len(sys.argv) > 2:
        write_picture(sys.argv[2], block, segments)
    if unrouted:
        print("clock_layers: FAIL %d nets without wires, %s" % (len(unrouted), " ".join(unrouted[:5])))
        sys.exit(1)


main()
