#!/usr/bin/env python3
"""Give the GDS the metal that the database has at short path ends.

The detailed router writes path ends such as ``( 57000 * ) ( 56997 * 0 )``: a last point 3 nm
past the point before it, with an extension of 0. The database draws every segment with its
points' extensions, so the point before (default extension, half the wire width) reaches 9 nm
past itself and 6 nm past the path's end. The GDS is streamed from the DEF as one path per wire,
whose end extension is the last point's alone, so those 6 nm of metal are in the database and
not in the GDS. This script copies the DEF and raises such an end's extension to what the
database draws: the point before's extension (by default half the width) minus the last
segment's length, where the last segment goes on
in the direction of the one before it (or is the only one). A path start gets the same
treatment. Nothing else changes.

Usage: def_wire_ends.py TECH_LEF IN_DEF OUT_DEF
Prints how many ends were changed. Fails on a NETS section that it cannot read.
"""
import re
import sys

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)')


def layer_widths(lef_path):
    """Default routing width of every metal layer in the technology LEF, in microns."""
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == 'LAYER' and len(words) == 2 and layer is None:
                layer, routing = words[1], False
            elif layer is not None and words[0] == 'END' and len(words) >= 2 and words[1] == layer:
                layer = None
            elif layer is not None and words[0] == 'TYPE':
                routing = words[1].rstrip(';') == 'ROUTING'
            elif layer is not None and routing and words[0] == 'WIDTH' and layer not in widths:
                widths[layer] = float(words[1])
    if not widths:
        raise SystemExit('def_wire_ends: no routing layer widths in ' + lef_path)
    return widths


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    lef_path, in_path, out_path = sys.argv[1:]
    widths_um = layer_widths(lef_path)
    text = open(in_path).read()

    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text)
    if not units:
        raise SystemExit('def_wire_ends: no UNITS DISTANCE MICRONS in ' + in_path)
    dbu = int(units.group(1))
    default_half = {name: round(w * dbu) // 2 for name, w in widths_um.items()}

    # Widths of the non-default rules, per rule and layer.
    rule_half = {}
    ndr = re.search(r'\nNONDEFAULTRULES\s+\d+\s*;(.*?)\nEND NONDEFAULTRULES', text, re.S)
    if ndr:
        for stmt in ndr.group(1).split(';\n'):
            name = re.search(r'-\s+(\S+)', stmt)
            if not name:
                continue
            for layer, width in re.findall(r'\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)', stmt):
                rule_half.setdefault(name.group(1), {})[layer] = int(width) // 2

    nets = re.search(r'\nNETS\s+(\d+)\s*;\n(.*?)\nEND NETS', text, re.S)
    if not nets:
        raise SystemExit('def_wire_ends: no NETS section in ' + in_path)
    body_start = nets.start(2)
    body = nets.group(2)
    edits = []  # (start, end, new text) in the body

    for stmt in re.finditer(r'-\s.*?;(?=\s*(?:\n\s*-\s|\Z))', body, re.S):
        s = stmt.group(0)
        rule = re.search(r'\+\s*NONDEFAULTRULE\s+(\S+)', s)
        halves = dict(default_half)
        if rule:
            if rule.group(1) not in rule_half:
                raise SystemExit('def_wire_ends: rule %s not in NONDEFAULTRULES' % rule.group(1))
            halves.update(rule_half[rule.group(1)])
        routed = re.search(r'\+\s*(?:ROUTED|FIXED|COVER)\s', s)
        if not routed:
            continue
        # Tokens of the wiring: layer starts, points, vias; a run of points on one layer ends at
        # a via, at NEW, or at the end of the wiring.
        wiring_end = len(s)
        nxt = re.search(r'\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|SHIELDNET|NONDEFAULTRULE)\b',
                        s[routed.end():])
        if nxt:
            wiring_end = routed.end() + nxt.start()
        wiring = s[routed.start():wiring_end]
        offset = stmt.start() + routed.start()
        # Walk the wiring token by token.
        layer = None
        run = []  # points of the current run: (x, y, ext or None, span of ext or of ')')
        token = re.compile(r'\(\s*\S+\s+\S+(?:\s+\S+)?\s*\)|\S+')
        tokens = [(m.group(0), m.start(), m.end()) for m in token.finditer(wiring)]
        i = 0
        expect_layer = False

        def close_run():
            if len(run) < 2 or layer is None:
                return
            if layer not in halves:
                raise SystemExit('def_wire_ends: layer %s has no width' % layer)
            half = halves[layer]
            for end, before, earlier in ((run[-1], run[-2], run[-3] if len(run) > 2 else None),
                                         (run[0], run[1], run[2] if len(run) > 2 else None)):
                if end[2] is None:
                    continue
                dx, dy = end[0] - before[0], end[1] - before[1]
                if dx and dy:
                    raise SystemExit('def_wire_ends: diagonal wire in ' + s[:80])
                length = abs(dx) + abs(dy)
                reach = half if before[2] is None else before[2]
                if length == 0 or length + end[2] >= reach:
                    continue
                if earlier is not None:
                    ex, ey = before[0] - earlier[0], before[1] - earlier[1]
                    same = (dx * ex > 0) or (dy * ey > 0)
                    if not same:
                        continue
                new = reach - length
                edits.append((end[3][0], end[3][1], end[4](new)))

        while i < len(tokens):
            tok, start, end = tokens[i]
            if tok in ('+', 'ROUTED', 'FIXED', 'COVER', 'NEW'):
                close_run()
                run = []
                expect_layer = tok != '+'
                i += 1
                continue
            if expect_layer:
                layer = tok
                expect_layer = False
                i += 1
                continue
            if tok in ('TAPER',):
                i += 1
                continue
            if tok in ('TAPERRULE', 'STYLE', 'MASK'):
                i += 2
                continue
            if tok == 'RECT' or tok == 'VIRTUAL':
                i += 2
                continue
            if tok.startswith('('):
                m = POINT.fullmatch(tok)
                if not m:
                    raise SystemExit('def_wire_ends: cannot read point %s' % tok)
                x = run[-1][0] if m.group(1) == '*' else int(m.group(1))
                y = run[-1][1] if m.group(2) == '*' else int(m.group(2))
                ext = None if m.group(3) is None else int(m.group(3))
                a = body_start + offset + start
                xs, ys = m.group(1), m.group(2)
                run.append((x, y, ext, (a, body_start + offset + end),
                            lambda new, xs=xs, ys=ys: '( %s %s %d )' % (xs, ys, new)))
                i += 1
                continue
            # A via: the run ends at its point, and the next layer's run starts there.
            last = run[-1] if run else None
            close_run()
            run = [last[:2] + (None, None, None)] if last else []
            via = re.fullmatch(r'VIA(\d)(\d)', tok)
            if via and layer is not None:
                lo, hi = 'M' + via.group(1), 'M' + via.group(2)
                layer = hi if layer == lo else lo
            else:
                layer = None  # another via: the layer after it is unknown, so no run is judged
            i += 1
        close_run()

    out = []
    last = 0
    for start, end, new in sorted(edits):
        out.append(text[last:start])
        out.append(new)
        last = end
    out.append(text[last:])
    with open(out_path, 'w') as handle:
        handle.write(''.join(out))
    print('def_wire_ends: %d path ends given the extension that the database draws' % len(edits))


if __name__ == '__main__':
    main()
