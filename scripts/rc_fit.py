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


def parse_args():
    parser = argparse.ArgumentParser(
        description="Hold the per-layer RC estimate to extraction, and fit it.")
    parser.add_argument("nets", help="net RC table written by flow/rcx.tcl")
    parser.add_argument("--rc", required=True,
                        help="the kit's rc.tcl whose values the estimate used")
    parser.add_argument("--table", required=True, help="correlation table to write")
    parser.add_argument("--factors", help="per-layer factors the kit was built with")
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


def read_layer_caps(path):
    caps = {}
    pattern = re.compile(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    with open_input(path) as stream:
        for line in stream:
            match = pattern.match(line.strip())
            if match:
                caps[match.group(1)] = float(match.group(3))
    missing = [metal for metal in METALS if metal not in caps]
    if missing:
        fail(f"{path} sets no capacitance for {' '.join(missing)}")
    return caps


def read_factors(path):
    factors = {metal: (1.0, 1.0) for metal in METALS}
    if not path:
        return factors
    pattern = re.compile(r"^\s*(M\d)\s+\{\s*(\S+)\s+(\S+)\s*\}")
    found = 0
    with open_input(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) in factors:
                factors[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                found += 1
    if found != len(METALS):
        fail(f"{path} gives factors for {found} of {len(METALS)} layers")
    return factors


def read_nets(path, min_length):
    nets = []
    with open_input(path) as stream:
        reader = csv.DictReader(line for line in stream if not line.startswith("#"))
        needed = ["net", "kind", "estimate_ff", "extracted_ff"] + \
            [f"grt_{m}" for m in METALS] + [f"drt_{m}" for m in METALS]
        if reader.fieldnames is None or any(name not in reader.fieldnames for name in needed):
            fail(f"{path} lacks the columns {' '.join(needed)}")
        for number, row in enumerate(reader, start=2):
            try:
                net = {
                    "name": row["net"],
                    "kind": row["kind"],
                    "estimate": float(row["estimate_ff"]),
                    "extracted": float(row["extracted_ff"]),
                    "global": [float(row[f"grt_{m}"]) for m in METALS],
                    "detailed": [float(row[f"drt_{m}"]) for m in METALS],
                }
            except (TypeError, ValueError):
                fail(f"{path} data row {number - 1} does not parse")
            values = [net["estimate"], net["extracted"]] + net["global"] + net["detailed"]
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


def errors(nets, estimate):
    return [100.0 * abs(estimate(net) - net["extracted"]) / net["extracted"] for net in nets]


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


# Scale factors on each layer's capacitance that minimize the squared
# relative error over the nets. A layer with under 1% of the global-route
# wire keeps its value.
def fit(nets, caps):
    totals = [sum(net["detailed"][i] for net in nets) for i in range(len(METALS))]
    free = [i for i in range(len(METALS)) if totals[i] > 0.01 * sum(totals)]
    matrix = [[0.0] * len(free) for _ in free]
    vector = [0.0] * len(free)
    for net in nets:
        fixed = sum(caps[METALS[i]] * net["detailed"][i] for i in range(len(METALS)) if i not in free)
        row = [caps[METALS[i]] * net["detailed"][i] / net["extracted"] for i in free]
        target = 1.0 - fixed / net["extracted"]
        for a in range(len(free)):
            vector[a] += row[a] * target
            for b in range(len(free)):
                matrix[a][b] += row[a] * row[b]
    scales = {metal: 1.0 for metal in METALS}
    for i, value in zip(free, solve(matrix, vector)):
        scales[METALS[i]] = value
    return scales


def model(net, caps, scales, route="detailed"):
    return sum(caps[m] * scales[m] * length for m, length in zip(METALS, net[route]))


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_factors(path, factors, source):
    lines = [
        "# " + "=" * 76,
        "# rc_factors.tcl : per-layer RC factors fitted to extraction",
        "# " + "=" * 76,
        "",
        f"# Generated by scripts/rc_fit.py from {source}; edit the script, not this file.",
        "# Each pair scales the kit's resistance and capacitance of that layer.",
        "",
        "set rc_factors {",
    ]
    for metal in METALS:
        resistance, capacitance = factors[metal]
        lines.append(f"  {metal}  {{{resistance:.3f} {capacitance:.3f}}}")
    lines.append("}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    args = parse_args()
    caps = read_layer_caps(args.rc)
    factors = read_factors(args.factors)
    nets = read_nets(args.nets, args.min_length)
    unit = {metal: 1.0 for metal in METALS}

    # The measured estimate is the kit's per-layer values on each net's
    # routed wire. The tool's estimate on the global routes is shown beside
    # it, and adds the global router's own lengths and layers.
    routed = errors(nets, lambda net: model(net, caps, unit))
    median = percentile(routed, 0.5)
    tail = percentile(routed, 0.95)
    bias = sum(model(net, caps, unit) - net["extracted"] for net in nets) / \
        sum(net["extracted"] for net in nets)
    tool = errors(nets, lambda net: net["estimate"])

    # The kit's values on the global-route lengths must reproduce the tool's
    # estimate, or the table's values are not the ones the flow used.
    agreement = percentile(
        [100.0 * abs(model(net, caps, unit, "global") - net["estimate"]) / max(net["estimate"], 1e-9)
         for net in nets], 0.5)
    if agreement > 1.0:
        fail(f"the kit's values reproduce the tool's estimate only within {agreement:.1f} % at the median")

    scales = fit(nets, caps)
    fitted = errors(nets, lambda net: model(net, caps, scales))

    status = "PASS" if median <= args.median and tail <= args.p95 else "FAIL"
    lines = [
        "Wire capacitance from the per-layer RC values against OpenRCX extraction",
        "",
        f"written by      scripts/rc_fit.py (make rc-correlation)",
        f"source          {args.nets}",
        f"date            {datetime.date.today().isoformat()}",
        f"nets            {len(nets)} routed nets over {args.min_length:g} um",
        f"estimate        kit values times each layer's routed length",
        f"median error    {median:6.2f} %   (limit {args.median:g} %)",
        f"95th percentile {tail:6.2f} %   (limit {args.p95:g} %)",
        f"total bias      {100.0 * bias:+6.2f} %",
        f"global route    {percentile(tool, 0.5):6.2f} % median, {percentile(tool, 0.95):6.2f} % 95th percentile"
        " (the tool's estimate on global routes)",
        f"after the fit   {percentile(fitted, 0.5):6.2f} % median, {percentile(fitted, 0.95):6.2f} % 95th percentile"
        " (predicted)",
        f"result          {status}",
        "",
        "Per-layer capacitance in fF/um, and the fitted scale:",
        "",
        f"{'layer':<6} {'kit':>9} {'scale':>7} {'fitted':>9} {'routed_um':>10} {'global_um':>10}",
    ]
    for i, metal in enumerate(METALS):
        lines.append(f"{metal:<6} {caps[metal]:9.5f} {scales[metal]:7.3f} {caps[metal] * scales[metal]:9.5f} "
                     f"{sum(net['detailed'][i] for net in nets):10.1f} {sum(net['global'][i] for net in nets):10.1f}")
    lines += ["", f"The {args.rows} nets with the largest error, capacitance in fF:", "",
              f"{'net':<60} {'kind':<6} {'length_um':>9} {'estimate':>9} {'global':>9} "
              f"{'extracted':>9} {'error_%':>8} {'global_%':>8}"]
    ranked = sorted(zip(nets, routed, tool), key=lambda item: -item[1])
    for net, error, global_error in ranked[:args.rows]:
        lines.append(f"{net['name']:<60} {net['kind']:<6} {net['length']:9.1f} {model(net, caps, unit):9.3f} "
                     f"{net['estimate']:9.3f} {net['extracted']:9.3f} {error:8.2f} {global_error:8.2f}")
    with open(args.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    print(f"rc_fit: {len(nets)} nets, median {median:.2f} %, 95th percentile {tail:.2f} %, "
          f"bias {100.0 * bias:+.2f} %: {status}")
    print(f"rc_fit: global-route estimate {percentile(tool, 0.5):.2f} % median, "
          f"{percentile(tool, 0.95):.2f} % 95th percentile")
    print(f"rc_fit: table {args.table}")

    # A fit is written whatever the estimate in use gave. The check counts
    # only once the flow has run again with the new factors.
    if args.write_factors:
        new = {m: (factors[m][0], factors[m][1] * scales[m]) for m in METALS}
        write_factors(args.write_factors, new, args.nets)
        print(f"rc_fit: fitted factors written to {args.write_factors}")
        return 0

    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
