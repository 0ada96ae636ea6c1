#!/usr/bin/env python3
# ============================================================================
# scan_bad_netlist.py : break one scan chain of a good netlist
# ============================================================================

import re
import sys

# A tied scan input must stop the chain trace. A tied clock leaves the trace
# intact, so only the shift itself can find it.
PINS = {"si": "SI", "clock": "CLK"}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in PINS:
        print("usage: scan_bad_netlist.py si|clock GOOD.v BAD.v", file=sys.stderr)
        return 2
    fault, good, bad = sys.argv[1:]
    pin = PINS[fault]
    with open(good) as source:
        text = source.read()

    # middle scan flop of the text
    flops = list(re.finditer(r"\bSDF[HL]x\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S))
    if not flops:
        print(f"scan_bad_netlist: no scan flop in {good}", file=sys.stderr)
        return 1
    flop = flops[len(flops) // 2]

    body = flop.group(2)
    changed, count = re.subn(r"\.%s\s*\((\\\S+\s|[^()])*\)" % pin, f".{pin}(1'b0)", body)
    if count != 1:
        print(f"scan_bad_netlist: {flop.group(1)} has {count} {pin} connections", file=sys.stderr)
        return 1

    start, end = flop.span(2)
    with open(bad, "w") as target:
        target.write(text[:start] + changed + text[end:])
    print(f"scan_bad_netlist: {flop.group(1)}/{pin} tied low in {bad}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
