#!/usr/bin/env python3
# ============================================================================
# slack_by_stage.py : slack lost from each checkpoint to sign-off
# ============================================================================

import argparse
import datetime
import math
import re
import sys


def parse_args():
    parser = argparse.ArgumentParser(
        description="Hold the setup slack lost from each checkpoint to sign-off within its margin.")
    parser.add_argument("--signoff", required=True, help="endpoint slack after extraction")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME:FILE:MARGIN",
                        help="a checkpoint's endpoint slack and its setup margin in ps")
    parser.add_argument("--count", type=int, default=2000, help="worst sign-off endpoints")
    parser.add_argument("--table", required=True, help="table to write")
    return parser.parse_args()


def fail(message):
    print(f"slack_by_stage: ERROR {message}")
    sys.exit(1)


def read_slack(path):
    slack = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                if len(fields) != 2:
                    raise ValueError
                value = float(fields[1])
                if not math.isfinite(value):
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number} does not parse: {line.strip()}")
            slack[fields[0]] = value
    if not slack:
        fail(f"{path} holds no endpoint")
    return slack


# Finish renames the output registers that bear their port's name, with a
# _reg suffix ahead of the bit index (flow/finish.tcl), so the earlier stages
# know them by the port's name.
RENAMED = re.compile(r"^(?P<base>[^/]*?)_reg(?P<index>\[\d+\])?(?P<pin>/\w+)$")


# The tree stage copies clock gates whose registers spread (flow/cts.tcl),
# naming each copy after its gate with a _copyN suffix; a copy's enable is
# the gate's, so before the tree it is timed at the gate.
COPY = re.compile(r"_copy\d+(?=/\w+$)")


def stage_name(endpoint, slack):
    if endpoint in slack:
        return endpoint
    match = RENAMED.match(endpoint)
    if match:
        earlier = match.group("base") + (match.group("index") or "") + match.group("pin")
        if earlier in slack:
            return earlier
    gate = COPY.sub("", endpoint)
    if gate != endpoint and gate in slack:
        return gate
    return None


def main():
    args = parse_args()
    signoff = read_slack(args.signoff)

    stages = []
    for item in args.stage:
        try:
            name, path, margin = item.split(":")
            margin = float(margin)
        except ValueError:
            fail(f"--stage {item} is not NAME:FILE:MARGIN")
        stages.append((name, read_slack(path), margin))

    worst = sorted(signoff, key=lambda endpoint: signoff[endpoint])[:args.count]
    if len(worst) < args.count:
        fail(f"sign-off times {len(worst)} endpoints, fewer than {args.count}")

    rows = []
    misses = {name: 0 for name, _, _ in stages}
    largest = {name: -math.inf for name, _, _ in stages}
    for endpoint in worst:
        row = [endpoint, signoff[endpoint]]
        for name, slack, margin in stages:
            earlier = stage_name(endpoint, slack)
            if earlier is None:
                fail(f"{endpoint} is timed at sign-off but not at {name}")
            lost = slack[earlier] - signoff[endpoint]
            largest[name] = max(largest[name], lost)
            if lost > margin:
                misses[name] += 1
            row += [slack[earlier], lost]
        rows.append(row)

    status = "PASS" if not any(misses.values()) else "FAIL"
    lines = [
        f"Setup slack lost from each checkpoint to extracted sign-off, {args.count} worst endpoints, ps",
        "",
        f"written by      scripts/slack_by_stage.py (make slack-by-stage)",
        f"sign-off        {args.signoff}",
        f"date            {datetime.date.today().isoformat()}",
        f"worst slack     {signoff[worst[0]]:.1f} ps at sign-off",
    ]
    for name, _, margin in stages:
        lines.append(f"{name:<15} margin {margin:g} ps, largest loss {largest[name]:.1f} ps, "
                     f"{misses[name]} endpoints over the margin")
    lines += [f"result          {status}", ""]
    header = f"{'endpoint':<60} {'signoff':>8}"
    for name, _, _ in stages:
        header += f" {name:>8} {'lost':>7}"
    lines.append(header)
    for row in rows:
        text = f"{row[0]:<60} {row[1]:8.1f}"
        for i in range(len(stages)):
            text += f" {row[2 + 2 * i]:8.1f} {row[3 + 2 * i]:7.1f}"
        lines.append(text)
    with open(args.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    for name, _, margin in stages:
        print(f"slack_by_stage: {name}: largest loss {largest[name]:.1f} ps against {margin:g}, "
              f"{misses[name]} misses")
    print(f"slack_by_stage: {status}, table {args.table}")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
