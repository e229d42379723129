# Routed length of the core trunk and H-tree nets on each layer, read from the database's wires.
import sys

import odb
from openroad import Design, Tech

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def layer_lengths(wire, dbu):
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
            last = point[:2]
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            vias += 1
            via = decoder.getTechVia()
            top = via.getTopLayer().getName()
            layer = via.getBottomLayer().getName() if layer == top else top
        elif opcode == odb.dbWireDecoder.VIA:
            vias += 1
    return lengths, vias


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
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None or rule.getName() != "clock_trunk_rule":
            continue
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
            continue
        lengths, vias = layer_lengths(wire, dbu)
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
    if unrouted:
        print("clock_layers: FAIL %d nets without wires, %s" % (len(unrouted), " ".join(unrouted[:5])))
        sys.exit(1)


main()
