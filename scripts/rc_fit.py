#!/usr/bin/env python3
# ============================================================================
# rc_fit.py : estimated against extracted net capacitance
# ============================================================================

import argparse
import csv
import datetime
import math
import re
import sys

METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
KINDS = ["signal", "clock"]


def parse_args():
    parser = argparse.ArgumentParser(
        description="Hold the per-layer RC estimate to extraction, and fit it.")
    parser.add_argument("nets", help="net RC table written by flow/rcx.tcl")
    parser.add_argument("--rc", required=True,
                        help="the kit's rc.tcl whose values the estimate used")
    parser.add_argument("--table", required=True, help="correlation table to write")
    parser.add_argument("--factors", help="factors the kit was built with")
    parser.add_argument("--write-factors", help="write the fitted factors here, and pass")
    parser.add_argument("--min-length", type=float, default=20.0, help="um of routed wire")
    parser.add_argument("--median", type=float, default=5.0, help="limit, percent")
    parser.add_argument("--p95", type=float, default=15.0, help="limit, percent")
    parser.add_argument("--rows", type=int, default=200, help="worst nets listed in the table")
    return parser.parse_args()


def fail(message):
    print(f"rc_fit: ERROR {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_kit_rc(path):
    caps = {}
    steiner = {}
    layer = re.compile(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    wire = re.compile(r"^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    with open_input(path) as stream:
        for line in stream:
            match = layer.match(line.strip())
            if match:
                caps[match.group(1)] = float(match.group(3))
            match = wire.match(line.strip())
            if match:
                steiner[match.group(1)] = float(match.group(3))
    missing = [metal for metal in METALS if metal not in caps]
    if missing:
        fail(f"{path} sets no capacitance for {' '.join(missing)}")
    missing = [kind for kind in KINDS if kind not in steiner]
    if missing:
        fail(f"{path} sets no wire capacitance for {' '.join(missing)} nets")
    return caps, steiner


def read_factors(path):
    factors = {name: (1.0, 1.0) for name in METALS + KINDS}
    if not path:
        return factors
    pattern = re.compile(r"^\s*(M\d|signal|clock)\s+\{\s*(\S+)\s+(\S+)\s*\}")
    found = set()
    with open_input(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) in factors:
                factors[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                found.add(match.group(1))
    if any(metal not in found for metal in METALS):
        fail(f"{path} gives factors for {len(found & set(METALS))} of {len(METALS)} layers")
    return factors


def read_nets(path, min_length):
    nets = []
    with open_input(path) as stream:
        reader = csv.DictReader(line for line in stream if not line.startswith("#"))
        needed = ["net", "kind", "pin_ff", "estimate_ff", "extracted_ff", "steiner_um"] + \
            [f"grt_{m}" for m in METALS] + [f"drt_{m}" for m in METALS]
        if reader.fieldnames is None or any(name not in reader.fieldnames for name in needed):
            fail(f"{path} lacks the columns {' '.join(needed)}")
        for number, row in enumerate(reader, start=2):
            try:
                net = {
                    "name": row["net"],
                    "kind": row["kind"],
                    "pins": float(row["pin_ff"]),
                    "estimate": float(row["estimate_ff"]),
                    "extracted": float(row["extracted_ff"]),
                    "steiner": float(row["steiner_um"]),
                    "global": [float(row[f"grt_{m}"]) for m in METALS],
                    "detailed": [float(row[f"drt_{m}"]) for m in METALS],
                }
            except (TypeError, ValueError):
                fail(f"{path} data row {number - 1} does not parse")
            if net["kind"] not in KINDS:
                fail(f"{path} data row {number - 1} has the kind '{net['kind']}'")
            values = [net["pins"], net["estimate"], net["extracted"], net["steiner"]] + \
                net["global"] + net["detailed"]
            if not all(math.isfinite(value) and value >= 0.0 for value in values):
                fail(f"{path} data row {number - 1} holds a negative or non-finite value")
            net["length"] = sum(net["detailed"])
            if net["length"] > min_length:
                if net["extracted"] <= 0.0:
                    fail(f"net {net['name']} has {net['length']:.1f} um of wire and no extracted capacitance")
                nets.append(net)
    if not nets:
        fail(f"{path} holds no routed net over {min_length} um")
    return nets


# ----------------------------------------------------------------------------
# Statistics and fit
# ----------------------------------------------------------------------------

def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


# The compared quantity is the load that the driver sees, wire and load
# pins together. The pins are the same cells in both, so only the wire
# differs, but the error is taken relative to the whole load.
def load_error(net, wire):
    return 100.0 * (wire - net["extracted"]) / (net["extracted"] + net["pins"])


def wire_error(net, wire):
    return 100.0 * (wire - net["extracted"]) / net["extracted"]


def figures(nets, estimate):
    load = [abs(load_error(net, estimate(net))) for net in nets]
    wire = [abs(wire_error(net, estimate(net))) for net in nets]
    bias = sum(estimate(net) - net["extracted"] for net in nets) / sum(net["extracted"] for net in nets)
    return {"load": (percentile(load, 0.5), percentile(load, 0.95)),
            "wire": (percentile(wire, 0.5), percentile(wire, 0.95)),
            "bias": 100.0 * bias}


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        if abs(rows[pivot][column]) < 1e-12:
            fail("the fit is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                scale = rows[r][column] / rows[column][column]
                rows[r] = [a - scale * b for a, b in zip(rows[r], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


# Scale factors on each layer's capacitance that minimize the squared error
# of the load, relative to the extracted load, over the nets. A layer with
# under 1% of the routed wire keeps its value.
def fit_layers(nets, caps):
    totals = [sum(net["detailed"][i] for net in nets) for i in range(len(METALS))]
    free = [i for i in range(len(METALS)) if totals[i] > 0.01 * sum(totals)]
    matrix = [[0.0] * len(free) for _ in free]
    vector = [0.0] * len(free)
    for net in nets:
        load = net["extracted"] + net["pins"]
        fixed = sum(caps[METALS[i]] * net["detailed"][i] for i in range(len(METALS)) if i not in free)
        row = [caps[METALS[i]] * net["detailed"][i] / load for i in free]
        target = (net["extracted"] - fixed) / load
        for a in range(len(free)):
            vector[a] += row[a] * target
            for b in range(len(free)):
                matrix[a][b] += row[a] * row[b]
    scales = {metal: 1.0 for metal in METALS}
    for i, value in zip(free, solve(matrix, vector)):
        scales[METALS[i]] = value
    return scales


# One capacitance per um of Steiner tree for each kind of net, fitted in the
# same way. It takes in the detours that the tree does not see.
def fit_steiner(nets, steiner):
    scales = {}
    for kind in KINDS:
        numerator = 0.0
        denominator = 0.0
        for net in nets:
            if net["kind"] != kind or net["steiner"] <= 0.0:
                continue
            load = net["extracted"] + net["pins"]
            numerator += steiner[kind] * net["steiner"] * net["extracted"] / load ** 2
            denominator += (steiner[kind] * net["steiner"] / load) ** 2
        scales[kind] = numerator / denominator if denominator > 0.0 else 1.0
    return scales


def on_layers(net, caps, route="detailed"):
    return sum(caps[m] * length for m, length in zip(METALS, net[route]))


def on_steiner(net, steiner):
    return steiner[net["kind"]] * net["steiner"]


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_factors(path, factors, source):
    lines = [
        "# " + "=" * 76,
        "# rc_factors.tcl : RC factors fitted to extraction",
        "# " + "=" * 76,
        "",
        f"# Generated by scripts/rc_fit.py (make rc-fit) from {source}.",
        "# Edit the script, not this file. Each pair scales the kit's resistance",
        "# and capacitance: of a layer, and of the Steiner wires of placement and",
        "# the tree for signal and clock nets.",
        "",
        "set rc_factors {",
    ]
    for metal in METALS:
        resistance, capacitance = factors[metal]
        lines.append(f"  {metal:<6} {{{resistance:.3f} {capacitance:.3f}}}")
    lines += ["}", "", "set rc_steiner_factors {"]
    for kind in KINDS:
        resistance, capacitance = factors[kind]
        lines.append(f"  {kind:<6} {{{resistance:.3f} {capacitance:.3f}}}")
    lines.append("}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def percent_pair(pair):
    return f"{pair[0]:7.2f} {pair[1]:9.2f}"


def main():
    args = parse_args()
    caps, steiner = read_kit_rc(args.rc)
    factors = read_factors(args.factors)
    nets = read_nets(args.nets, args.min_length)

    # The kit's values on the global-route lengths must reproduce the tool's
    # estimate, or the table's values are not the ones the flow used.
    agreement = percentile(
        [100.0 * abs(on_layers(net, caps, "global") - net["estimate"]) / max(net["estimate"], 1e-9)
         for net in nets], 0.5)
    if agreement > 1.0:
        fail(f"the kit's values reproduce the tool's estimate only within {agreement:.1f} % at the median")

    # The checked estimates are the ones the flow times with: the kit's
    # per-layer values on each net's global routes, from global route on,
    # and the Steiner value on its tree, at placement and in the tree stage.
    # Each is held to the extracted wire capacitance. The same values on the
    # routed lengths, and the load with its pins, are shown beside them.
    tool = figures(nets, lambda net: net["estimate"])
    tree = figures(nets, lambda net: on_steiner(net, steiner))
    kit = figures(nets, lambda net: on_layers(net, caps))

    # Fitted values as written, rounded to the factors' three places.
    layer_scales = fit_layers(nets, caps)
    steiner_scales = fit_steiner(nets, steiner)
    new = {}
    for name, scale in list(layer_scales.items()) + list(steiner_scales.items()):
        new[name] = (factors[name][0], round(factors[name][1] * scale, 3))
    fitted_caps = {m: caps[m] * new[m][1] / factors[m][1] for m in METALS}
    fitted_steiner = {k: steiner[k] * new[k][1] / factors[k][1] for k in KINDS}
    fitted = figures(nets, lambda net: on_layers(net, fitted_caps))
    fitted_tool = figures(nets, lambda net: on_layers(net, fitted_caps, "global"))
    fitted_tree = figures(nets, lambda net: on_steiner(net, fitted_steiner))

    checked = {"global route": tool["wire"], "placement": tree["wire"]}
    verdicts = {stage: "PASS" if pair[0] <= args.median and pair[1] <= args.p95 else "FAIL"
                for stage, pair in checked.items()}
    status = "PASS" if all(verdict == "PASS" for verdict in verdicts.values()) else "FAIL"
    pins = sum(net["pins"] for net in nets) / sum(net["pins"] + net["extracted"] for net in nets)
    lines = [
        "Net wire capacitance of the flow's RC estimates against OpenRCX extraction",
        "",
        f"written by      scripts/rc_fit.py (make rc-correlation)",
        f"source          {args.nets}",
        f"date            {datetime.date.today().isoformat()}",
        f"nets            {len(nets)} routed nets over {args.min_length:g} um",
        f"compared        wire capacitance; the load (wire and load pins, {100.0 * pins:.1f} % of it pins) beside it",
        f"estimates       kit values on the global routes (global route), on the Steiner trees (placement)",
        f"limits          {args.median:g} % median, {args.p95:g} % 95th percentile, on the wire, each estimate",
        f"global route    {verdicts['global route']}",
        f"placement       {verdicts['placement']}",
        f"result          {status}",
        "",
        "Absolute error in percent of extraction (load, or wire alone):",
        "",
        f"{'estimate':<44} {'load_med':>8} {'load_p95':>9} {'wire_med':>8} {'wire_p95':>9} {'wire_bias_%':>11}",
    ]
    for label, entry in [("kit values, global routes (checked)", tool),
                         ("kit values, Steiner trees (checked)", tree),
                         ("kit values, routed lengths", kit),
                         ("fitted values, global routes (predicted)", fitted_tool),
                         ("fitted values, Steiner trees (predicted)", fitted_tree),
                         ("fitted values, routed lengths (predicted)", fitted)]:
        lines.append(f"{label:<44} {percent_pair(entry['load'])} {percent_pair(entry['wire'])} "
                     f"{entry['bias']:+11.2f}")
    lines += ["", "Per-layer capacitance in fF/um, and the fitted scale:", "",
              f"{'layer':<6} {'kit':>9} {'scale':>7} {'fitted':>9} {'routed_um':>10} {'global_um':>10}"]
    for i, metal in enumerate(METALS):
        lines.append(f"{metal:<6} {caps[metal]:9.5f} {fitted_caps[metal] / caps[metal]:7.3f} "
                     f"{fitted_caps[metal]:9.5f} {sum(net['detailed'][i] for net in nets):10.1f} "
                     f"{sum(net['global'][i] for net in nets):10.1f}")
    lines += ["", "Capacitance of Steiner wires in fF/um, and the fitted scale:", "",
              f"{'nets':<6} {'kit':>9} {'scale':>7} {'fitted':>9} {'steiner_um':>10} {'routed_um':>10}"]
    for kind in KINDS:
        chosen = [net for net in nets if net["kind"] == kind]
        lines.append(f"{kind:<6} {steiner[kind]:9.5f} {fitted_steiner[kind] / steiner[kind]:7.3f} "
                     f"{fitted_steiner[kind]:9.5f} {sum(net['steiner'] for net in chosen):10.1f} "
                     f"{sum(net['length'] for net in chosen):10.1f}")

    lines += ["", f"The {args.rows} nets with the largest wire error of the global-route estimate, "
              f"capacitance in fF:", "",
              f"{'net':<60} {'kind':<6} {'length_um':>9} {'pins':>7} {'estimate':>9} {'global':>9} "
              f"{'extracted':>9} {'load_%':>8} {'wire_%':>8} {'global_%':>8}"]
    ranked = sorted(nets, key=lambda net: -abs(wire_error(net, net["estimate"])))
    for net in ranked[:args.rows]:
        estimate = on_layers(net, caps)
        lines.append(f"{net['name']:<60} {net['kind']:<6} {net['length']:9.1f} {net['pins']:7.3f} "
                     f"{estimate:9.3f} {net['estimate']:9.3f} {net['extracted']:9.3f} "
                     f"{load_error(net, estimate):+8.2f} {wire_error(net, estimate):+8.2f} "
                     f"{wire_error(net, net['estimate']):+8.2f}")
    with open(args.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    for stage, pair in checked.items():
        print(f"rc_fit: {len(nets)} nets, wire at {stage} {pair[0]:.2f} % median, {pair[1]:.2f} % "
              f"95th percentile (limits {args.median:g} and {args.p95:g}): {verdicts[stage]}")
    print(f"rc_fit: load at global route {tool['load'][0]:.2f} % and {tool['load'][1]:.2f} %, "
          f"wire on routed lengths {kit['wire'][0]:.2f} % and {kit['wire'][1]:.2f} %")
    print(f"rc_fit: after the fit, wire at global route {fitted_tool['wire'][0]:.2f} % and "
          f"{fitted_tool['wire'][1]:.2f} %, at placement {fitted_tree['wire'][0]:.2f} % and "
          f"{fitted_tree['wire'][1]:.2f} % (predicted)")
    print(f"rc_fit: table {args.table}")

    # A fit is written whatever the estimate in use gave. The check counts
    # only once the flow has run again with the new factors.
    if args.write_factors:
        write_factors(args.write_factors, new, args.nets)
        print(f"rc_fit: fitted factors written to {args.write_factors}")
        return 0

    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
