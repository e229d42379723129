#!/usr/bin/env python3
# Usage, from the top of the repository, on a routed database and its own extraction:
#   FIT_DATABASE=build/dqp/5_5_route.odb FIT_DATA=DIR openroad -no_init -exit scripts/fit_layer_rc.tcl
#   scripts/fit_layer_rc.py DIR build/dqp/5_5_route.spef flow/layer_rc_fit.tcl --source "run N, ..."

import argparse
import csv
import os
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
TINY = 1e-10
UNITS = {"PF": 1e3, "FF": 1.0, "OHM": 1e-3, "KOHM": 1.0}  # to fF and kohm


def fail(text):
    print(f"fit_layer_rc: {text}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# SPEF
# Total wire capacitance (fF) and resistance (kohm) of every net. The sum of the net's own ground
# and coupling capacitors is taken, which excludes pin capacitance as PIN_CAP NONE states.
def read_spef(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    net = None
    cap = res = 0.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                if cap_unit is None or res_unit is None:
                    fail(f"{path} gives no capacitance or resistance unit before its first net")
                net = plain(names.get(line.split()[1], line.split()[1]))
                cap = res = 0.0
                section = None
            elif line.startswith("*END"):
                if net is not None:
                    nets[net] = (cap * cap_unit, res * res_unit)
                net = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = None
            elif net is not None and section is not None and line[:1].isdigit():
                fields = line.split()
                if section == "cap":
                    cap += float(fields[-1])
                else:
                    res += float(fields[3])
            elif line.startswith("*C_UNIT"):
                cap_unit = float(line.split()[1]) * UNITS[line.split()[2].upper()]
            elif line.startswith("*R_UNIT"):
                res_unit = float(line.split()[1]) * UNITS[line.split()[2].upper()]
            elif line.startswith("*") and net is None and len(line.split()) == 2 and line[1:2].isdigit():
                key, value = line.split()
                names[key] = value
    if not nets:
        fail(f"no nets in {path}")
    return nets


# LENGTHS
def read_nets(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as table:
        return {plain(row["net"]): row for row in csv.DictReader(table)}


def read_wire_lengths(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    routes = {"grt:": {}, "drt:": {}}
    with open(path) as table:
        header = table.readline().split()
        missing = [name for name in [f"{layer}_wl" for layer in LAYERS] + ["#vias"] if name not in header]
        if missing:
            fail(f"{path} has no column {' '.join(missing)}")
        columns = [header.index(f"{layer}_wl") for layer in LAYERS]
        vias = header.index("#vias")
        for line in table:
            fields = line.split()
            if len(fields) == len(header) and fields[0] in routes:
                routes[fields[0]][plain(fields[1])] = (int(fields[vias]), [float(fields[c]) for c in columns])
    if not routes["drt:"]:
        fail(f"no routed lengths in {path}")
    return routes


# FIT
# Least squares of the net totals, with no intercept. A layer that comes out negative (or carries
# almost no length) is held at a tiny value and the rest fitted again, as the platform holds M1.
def fit(lengths, totals):
    active = [column for column in range(lengths.shape[1]) if lengths[:, column].sum() > 1.0]
    values = numpy.full(lengths.shape[1], TINY)
    while active:
        solution, *_ = numpy.linalg.lstsq(lengths[:, active], totals, rcond=None)
        negative = [column for column, value in zip(active, solution) if value <= 0]
        if not negative:
            values[active] = solution
            break
        active.remove(min(negative, key=lambda column: solution[active.index(column)]))
    residual = totals - lengths @ values
    return values, residual


def spread(model, reference, floor):
    keep = reference > floor
    ratio = model[keep] / reference[keep]
    return numpy.percentile(ratio, [5, 50, 95]) if len(ratio) else numpy.full(3, numpy.nan)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--source", required=True, help="what the values were fitted on, for the file's first line")
    arguments = parser.parse_args()

    nets = read_nets(os.path.join(arguments.data, "nets.csv"))
    routes = read_wire_lengths(os.path.join(arguments.data, "wire_length.csv"))
    extracted = read_spef(arguments.spef)
    unit = {layer: read_spef(os.path.join(arguments.data, f"unit_{layer}.spef")) for layer in LAYERS}
    unit_via = read_spef(os.path.join(arguments.data, "unit_via.spef"))
    steiner = read_spef(os.path.join(arguments.data, "unit_placement.spef"))

    # Nets with wires, guides and an extraction
    names = sorted(name for name in nets
                   if name in extracted and name in routes["drt:"] and name in unit_via
                   and sum(routes["drt:"][name][1]) > 0)
    # The global routing estimate leaves some nets out, and they then time with no wire at all
    # (run 27: the 24 trunk and H-tree nets on the trunk's rule).
    skipped = sorted(name for name in nets if name in extracted and name not in unit_via)
    if skipped:
        print(f"fit_layer_rc: {len(skipped)} extracted nets have no estimate: {' '.join(skipped[:30])}")
    if len(names) < 100:
        fail(f"only {len(names)} nets have wires, guides and an extraction")
    cap = numpy.array([extracted[name][0] for name in names])
    res = numpy.array([extracted[name][1] for name in names])
    clock = numpy.array([nets[name]["clock"] == "1" for name in names])

    # Routed lengths and vias
    routed = numpy.array([routes["drt:"][name][1] for name in names])
    routed_vias = numpy.array([[routes["drt:"][name][0]] for name in names], dtype=float)
    routed_cap, routed_cap_residual = fit(routed, cap)
    routed_res, routed_res_residual = fit(numpy.hstack([routed, routed_vias]), res)

    # Lengths and vias as the global routing estimate takes them
    estimate_cap_length = numpy.array([[unit[layer][name][0] for layer in LAYERS] for name in names])
    estimate_res_length = numpy.array([[unit[layer][name][1] for layer in LAYERS] for name in names])
    estimate_vias = numpy.array([[unit_via[name][1]] for name in names])
    estimate_cap, estimate_cap_residual = fit(estimate_cap_length, cap)
    estimate_res, estimate_res_residual = fit(numpy.hstack([estimate_res_length, estimate_vias]), res)

    # Placement estimate, clock and signal nets apart
    steiner_length = numpy.array([[steiner[name][0]] for name in names])
    wire = {}
    for kind, members in (("signal", ~clock), ("clock", clock)):
        wire[kind] = (fit(steiner_length[members], cap[members])[0][0],
                      fit(steiner_length[members], res[members])[0][0])

    # REPORT
    print(f"fit_layer_rc: {len(names)} nets ({clock.sum()} clock), {cap.sum():.0f} fF and {res.sum():.0f} kohm extracted")
    print(f"{'layer':6} {'routed um':>10} {'guide um':>10} {'c routed':>9} {'c guide':>9} {'r routed':>9} {'r guide':>9}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:6} {routed[:, index].sum():10.0f} {estimate_cap_length[:, index].sum():10.0f} "
              f"{routed_cap[index]:9.4f} {estimate_cap[index]:9.4f} {routed_res[index]:9.5f} {estimate_res[index]:9.5f}")
    print(f"{'via':6} {routed_vias.sum():10.0f} {estimate_vias.sum():10.0f} {'':9} {'':9} "
          f"{routed_res[-1]:9.5f} {estimate_res[-1]:9.5f}")
    for label, residual, total in (("C routed", routed_cap_residual, cap), ("C guide", estimate_cap_residual, cap),
                                   ("R routed", routed_res_residual, res), ("R guide", estimate_res_residual, res)):
        model = total - residual
        low, middle, high = spread(model, total, 0.5 if label[0] == "C" else 0.05)
        print(f"{label:9} rms {numpy.sqrt(numpy.mean(residual ** 2)):.4f}, fitted/extracted 5/50/95%: "
              f"{low:.3f} {middle:.3f} {high:.3f}")
    for kind in wire:
        print(f"placement {kind}: {wire[kind][0]:.4f} fF/um, {wire[kind][1]:.5f} kohm/um")

    # Estimates written by the Tcl step against the extraction
    for label in ("flow", "fit"):
        path = os.path.join(arguments.data, f"estimate_{label}.spef")
        if not os.path.isfile(path):
            continue
        estimate = read_spef(path)
        found = [index for index, name in enumerate(names) if name in estimate]
        estimated_cap = numpy.array([estimate[names[index]][0] for index in found])
        estimated_res = numpy.array([estimate[names[index]][1] for index in found])
        print(f"estimate {label}: C {estimated_cap.sum() / cap[found].sum():.3f}, "
              f"R {estimated_res.sum() / res[found].sum():.3f} of the extraction on {len(found)} nets")

    # FITTED COMMANDS
    # The estimate at global routing takes the guide fit, since the guides are what it measures.
    # Layers held at the floor (M1) keep the platform's values, and the placement estimate's
    # wire values are left alone, so placement and the tree are built as before.
    via_resistance = estimate_res[-1]
    with open(arguments.output, "w") as output:
        output.write(f"# Generated by scripts/fit_layer_rc.py from {arguments.source}\n")
        for index, layer in enumerate(LAYERS):
            if estimate_res[index] <= TINY or estimate_cap[index] <= TINY:
                continue
            output.write(f"set_layer_rc -layer {layer} -resistance {estimate_res[index]:.5E} "
                         f"-capacitance {estimate_cap[index]:.5E}\n")
        for via in VIAS:
            output.write(f"set_layer_rc -via {via} -resistance {via_resistance:.5E}\n")
    print(f"fit_layer_rc: wrote {arguments.output}")


if __name__ == "__main__":
    main()
