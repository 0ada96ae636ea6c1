#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace the scan chains of a flat netlist
# ============================================================================

import argparse
import re
import sys

SCAN_FLOP   = re.compile(r"^SDF[HL]x")
PLAIN_FLOP  = re.compile(r"^DFF")
LATCH       = re.compile(r"^D[HL]Lx")
CLOCK_GATE  = re.compile(r"^ICGx")
BUFFER      = re.compile(r"^(BUFx|HB[0-9])")
INVERTER    = re.compile(r"^INVx")

TOKEN = re.compile(r"""
    (\\\S+)                                  # escaped identifier
  | ([A-Za-z_][A-Za-z0-9_$]*)                # identifier
  | ([0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)   # number
  | ([()\[\]{},;.=:#])                       # punctuation
""", re.VERBOSE)


class NetlistError(Exception):
    pass


# ============================================================================
# LEF pin directions
# ============================================================================

def read_lef_pins(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = masters.setdefault(words[1], {})
                    pin = None
                elif words[0] == "PIN" and master is not None and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                    master[pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                    pin = None
    return masters


# ============================================================================
# Netlist
# ============================================================================

def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    length = len(text)
    whitespace = re.compile(r"\s+")
    while position < length:
        space = whitespace.match(text, position)
        if space:
            position = space.end()
            if position >= length:
                break
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist near: {text[position:position + 60]!r}")
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        tokens.append(token)
        position = match.end()
    return tokens


def split_statements(tokens):
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token in ("endmodule",):
            if current:
                statements.append(current)
            statements.append([token])
            current = []
        else:
            current.append(token)
    if current:
        statements.append(current)
    return statements


def parse_range(tokens, index):
    # [ msb : lsb ] starting at tokens[index] == "["
    if index + 4 < len(tokens) and tokens[index + 2] == ":" and tokens[index + 4] == "]":
        return int(tokens[index + 1]), int(tokens[index + 3]), index + 5
    raise NetlistError(f"unexpected range {' '.join(tokens[index:index + 6])}")


class Netlist:
    def __init__(self, path, top):
        with open(path) as source:
            tokens = tokenize(source.read())
        statements = split_statements(tokens)
        modules = [s[1] for s in statements if s and s[0] == "module" and len(s) > 1]
        if top not in modules:
            raise NetlistError(f"module {top} is not in {path}")
        if len(modules) != 1:
            raise NetlistError(f"{path} holds {len(modules)} modules; a flat netlist is needed")

        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.aliases = {}
        for statement in statements:
            if not statement or statement[0] in ("module", "endmodule"):
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declare(statement)
            elif keyword == "assign":
                self.assign(statement)
            else:
                self.instance(statement)

    # ------------------------------------------------------------------------
    # Declarations and expressions
    # ------------------------------------------------------------------------

    def declare(self, statement):
        keyword = statement[0]
        index = 1
        bounds = None
        if index < len(statement) and statement[index] == "[":
            msb, lsb, index = parse_range(statement, index)
            bounds = (msb, lsb)
        for name in statement[index:]:
            if name == ",":
                continue
            if bounds is not None or name not in self.ranges:
                self.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                self.directions[name] = keyword

    def bits_of(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self, tokens, index):
        # Returns the bits of one expression, MSB first, and the next index.
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            if index + 1 < len(tokens) and re.fullmatch(r"[0-9]+", tokens[index]) and tokens[index + 1] == "{":
                count = int(tokens[index])
                inner, index = self.expression(tokens, index + 1)
                if tokens[index] != "}":
                    raise NetlistError("unclosed replication")
                return inner * count, index + 1
            while tokens[index] != "}":
                part, index = self.expression(tokens, index)
                bits.extend(part)
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        if "'" in token:
            return self.constant(token), index + 1
        if re.fullmatch(r"[0-9]+", token):
            return [f"1'b{b}" for b in format(int(token), "032b")], index + 1
        name = token
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            if tokens[index + 2] == "]":
                return [f"{name}[{int(tokens[index + 1])}]"], index + 3
            msb, lsb, index = parse_range(tokens, index)
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], index
        return self.bits_of(name), index

    @staticmethod
    def constant(token):
        size, value = token.split("'")
        value = value.lstrip("sS")
        base = value[0].lower()
        digits = value[1:].replace("_", "").lower()
        width = int(size) if size else 32
        if base == "b":
            bits = list(digits)
        elif base == "h":
            bits = []
            for digit in digits:
                bits.extend(list("xxxx" if digit in "x?" else "zzzz" if digit == "z" else format(int(digit, 16), "04b")))
        elif base == "o":
            bits = []
            for digit in digits:
                bits.extend(list("xxx" if digit in "x?" else format(int(digit, 8), "03b")))
        else:
            bits = list(format(int(digits), "b"))
        bits = (["0"] * width + bits)[-width:]
        return [f"1'b{b}" for b in bits]

    def assign(self, statement):
        left, index = self.expression(statement, 1)
        if statement[index] != "=":
            raise NetlistError(f"unexpected assign {' '.join(statement[:8])}")
        right, index = self.expression(statement, index + 1)
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)}: {' '.join(statement[:8])}")
        for target, source in zip(left, right):
            self.aliases.setdefault(target, []).append(source)

    def instance(self, statement):
        master = statement[0]
        index = 1
        if statement[index] == "#":
            depth = 0
            while True:
                index += 1
                if statement[index] == "(":
                    depth += 1
                elif statement[index] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        name = statement[index]
        index += 1
        if statement[index] != "(":
            raise NetlistError(f"cannot read statement {' '.join(statement[:8])}")
        index += 1
        pins = {}
        while statement[index] != ")":
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != ".":
                raise NetlistError(f"instance {name}: only named connections are read")
            pin = statement[index + 1]
            if statement[index + 2] != "(":
                raise NetlistError(f"instance {name}: bad connection of {pin}")
            index += 3
            if statement[index] == ")":
                bits = []
            else:
                bits, index = self.expression(statement, index)
            if statement[index] != ")":
                raise NetlistError(f"instance {name}: bad connection of {pin}")
            index += 1
            pins[pin] = bits
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (master, pins)


# ============================================================================
# Connectivity
# ============================================================================

class Design:
    def __init__(self, netlist, lef_pins):
        self.netlist = netlist
        self.parent = {}
        for target, sources in netlist.aliases.items():
            for source in sources:
                self.union(target, source)

        self.driver = {}
        self.masters = {}
        self.unknown = set()
        for name, (master, pins) in netlist.instances.items():
            self.masters[name] = master
            directions = lef_pins.get(master)
            if directions is None:
                self.unknown.add(master)
                continue
            for pin, bits in pins.items():
                for pin_bit, bit in zip(self.pin_bits(directions, pin, len(bits)), bits):
                    if directions.get(pin_bit) == "OUTPUT" and not bit.startswith("1'b"):
                        self.add_driver(bit, ("cell", name, pin_bit))
        for port, direction in netlist.directions.items():
            if direction == "input":
                for bit in netlist.bits_of(port):
                    self.add_driver(bit, ("port", bit, None))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first_root = self.find(first)
        second_root = self.find(second)
        if first_root != second_root:
            # constants stay the representative of their class
            if second_root.startswith("1'b"):
                first_root, second_root = second_root, first_root
            self.parent[second_root] = first_root

    @staticmethod
    def pin_bits(directions, pin, width):
        if pin in directions:
            return [pin] * max(width, 1) if width <= 1 else [pin] + [None] * (width - 1)
        indices = sorted((int(m.group(1)) for key in directions
                          for m in [re.fullmatch(re.escape(pin) + r"\[([0-9]+)\]", key)] if m), reverse=True)
        if len(indices) != width:
            return [None] * width
        return [f"{pin}[{i}]" for i in indices]

    def add_driver(self, bit, source):
        net = self.find(bit)
        previous = self.driver.get(net)
        if previous is not None and previous != source:
            raise NetlistError(f"net {bit} has two drivers: {describe(previous)} and {describe(source)}")
        self.driver[net] = source

    def net_of(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits:
            return None
        return self.find(bits[0])

    def driver_of(self, net):
        if net is None:
            return None
        if net.startswith("1'b"):
            return ("constant", net, None)
        return self.driver.get(net)


def describe(source):
    kind, name, pin = source
    if kind == "cell":
        return f"{name}/{pin}"
    return f"{kind} {name}"


# ============================================================================
# Chains
# ============================================================================

def reaches_port(design, net, port, limit=64):
    # Follows buffers and inverters back to a port; returns the inversion
    # count, or None when something else drives the net.
    inversions = 0
    for _ in range(limit):
        source = design.driver_of(net)
        if source is None:
            return None
        kind, name, pin = source
        if kind == "port":
            return inversions if name == port else None
        if kind != "cell":
            return None
        master = design.masters[name]
        if BUFFER.match(master):
            net = design.net_of(name, "A")
        elif INVERTER.match(master):
            inversions += 1
            net = design.net_of(name, "A")
        else:
            return None
    return None


def trace_chain(design, chain, scan_in, scan_out):
    net = design.find(scan_out)
    reader = scan_out
    flops = []
    latches = []
    buffers = 0
    inverters = 0
    inversions = 0
    seen = set()
    while True:
        where = f"chain {chain} broken {len(flops)} flops before {scan_out}"
        source = design.driver_of(net)
        if source is None:
            raise NetlistError(f"{where}: net {net} into {reader} has no driver")
        kind, name, pin = source
        if kind == "port":
            if name != scan_in:
                raise NetlistError(f"chain {chain} reaches port {name}, not {scan_in}")
            break
        if kind != "cell":
            raise NetlistError(f"{where}: {reader} is tied to {name}")
        if name in seen:
            raise NetlistError(f"chain {chain} loops at {name}")
        seen.add(name)
        master = design.masters[name]
        if SCAN_FLOP.match(master) and pin in ("QN", "Q"):
            flops.append(name)
            if pin == "QN":
                inversions += 1
            reader = f"{name}/SI"
        elif LATCH.match(master) and pin == "Q":
            latches.append(name)
            reader = f"{name}/D"
        elif BUFFER.match(master):
            buffers += 1
            reader = f"{name}/A"
        elif INVERTER.match(master):
            inverters += 1
            inversions += 1
            reader = f"{name}/A"
        else:
            raise NetlistError(f"{where}: {reader} is driven by {name} ({master}) pin {pin}")
        net = design.net_of(*reader.rsplit("/", 1))
    flops.reverse()
    latches.reverse()
    return {"chain": chain, "flops": flops, "latches": latches, "buffers": buffers,
            "inverters": inverters, "inversions": inversions}


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains from scan_in to scan_out.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", default="pcp")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--table", required=True)
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    problems = []
    try:
        netlist = Netlist(options.netlist, options.top)
        design = Design(netlist, read_lef_pins(options.lef))
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    # ------------------------------------------------------------------------
    # Chains
    # ------------------------------------------------------------------------

    chains = []
    owner = {}
    for chain in range(options.chains):
        try:
            found = trace_chain(design, chain, f"scan_in[{chain}]", f"scan_out[{chain}]")
        except NetlistError as error:
            problems.append(str(error))
            continue
        if not found["flops"]:
            problems.append(f"chain {chain} holds no flop")
        for flop in found["flops"] + found["latches"]:
            if flop in owner:
                problems.append(f"{flop} is in chains {owner[flop]} and {chain}")
            owner[flop] = chain
        chains.append(found)

    # ------------------------------------------------------------------------
    # Scan enables and coverage
    # ------------------------------------------------------------------------

    lockups = {latch for found in chains for latch in found["latches"]}
    outside = []
    plain = []
    enables = []
    for name, master in design.masters.items():
        if PLAIN_FLOP.match(master):
            plain.append(name)
        elif SCAN_FLOP.match(master):
            if name not in owner:
                outside.append(name)
            if reaches_port(design, design.net_of(name, "SE"), "scan_en") not in (0, 2, 4):
                enables.append(f"{name}/SE")
        elif LATCH.match(master) and name not in lockups:
            outside.append(name)
        elif CLOCK_GATE.match(master):
            if reaches_port(design, design.net_of(name, "SE"), "scan_en") not in (0, 2, 4):
                enables.append(f"{name}/SE")
    if plain:
        problems.append(f"{len(plain)} flops have no scan twin, first {sorted(plain)[0]}")
    if outside:
        problems.append(f"{len(outside)} scan flops or latches are in no chain, first {sorted(outside)[0]}")
    if enables:
        problems.append(f"{len(enables)} scan or test enables are not driven from scan_en, first {sorted(enables)[0]}")
    clashes = sorted(set(netlist.instances) & set(netlist.ranges))
    if clashes:
        problems.append(f"{len(clashes)} instances share their name with a net, which Verilog forbids, "
                        f"first {clashes[0]}")
    if design.unknown:
        problems.append(f"cells without a LEF view: {', '.join(sorted(design.unknown)[:5])}")

    # ------------------------------------------------------------------------
    # Table and simulation arguments
    # ------------------------------------------------------------------------

    with open(options.table, "w") as table:
        table.write(f"{'chain':<6} {'flops':>6} {'lockups':>8} {'buffers':>8} {'inverters':>10} {'inverting':>10}"
                    f"  first flop / last flop\n")
        for found in chains:
            table.write(f"{found['chain']:<6} {len(found['flops']):>6} {len(found['latches']):>8} "
                        f"{found['buffers']:>8} {found['inverters']:>10} "
                        f"{'yes' if found['inversions'] % 2 else 'no':>10}  "
                        f"{found['flops'][0] if found['flops'] else '-'} / "
                        f"{found['flops'][-1] if found['flops'] else '-'}\n")
        total = sum(len(found["flops"]) for found in chains)
        table.write(f"total  {total:>6} flops in {len(chains)} chains\n")
        for problem in problems:
            table.write(f"miss: {problem}\n")

    with open(options.plusargs, "w") as plusargs:
        for found in chains:
            plusargs.write(f"+chain_length{found['chain']}={len(found['flops'])}\n")
            plusargs.write(f"+chain_invert{found['chain']}={found['inversions'] % 2}\n")

    with open(options.table) as table:
        sys.stdout.write(table.read())
    if problems:
        for problem in problems:
            print(f"scan_chains: miss: {problem}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
