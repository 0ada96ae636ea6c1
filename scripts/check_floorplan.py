# ============================================================================
# check_floorplan.py : floorplan and scan targets on a layout database
# ============================================================================

# Run inside OpenROAD:  openroad -python -exit scripts/check_floorplan.py [--stage floorplan|place|final] DB
# Settings come from the environment (make exports them), else from
# flow/pnr.mk and flow/backend.mk.

import os
import re
import sys
import tomllib

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------


def read_settings():
    settings = {}
    for name in ("pnr.mk", "backend.mk"):
        path = os.path.join(ROOT, "flow", name)
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^([A-Z_0-9]+)\s*\?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    for name in list(settings):
        if os.environ.get(name):
            settings[name] = os.environ[name]
    return settings


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    if not match:
        raise ValueError(f"not a metal layer: {name}")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------

misses = []


def check(condition, message):
    if not condition:
        misses.append(message)
    return condition


def wildcard(pattern, text):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$"
    return re.match(regex, text) is not None


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------


def check_outline(block, settings, um, stage):
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = float(settings["CORE_ASPECT"])
    die_w, die_h = um(die.dx()), um(die.dy())
    core_w, core_h = um(core.dx()), um(core.dy())
    print(f"die             {die_w:9.3f} x {die_h:7.3f} um, ratio {die_w / die_h:.3f}")
    print(f"core            {core_w:9.3f} x {core_h:7.3f} um, ratio {core_w / core_h:.3f}")
    check(abs(die_w / die_h - aspect) < 0.01, f"die ratio {die_w / die_h:.3f} is not {aspect}:1")
    check(abs(core_w / core_h - aspect) < 0.01, f"core ratio {core_w / core_h:.3f} is not {aspect}:1")

    cell_property = odb.dbDoubleProperty_find(block, "floorplan_cell_area")
    macro_property = odb.dbDoubleProperty_find(block, "floorplan_macro_area")
    if not check(cell_property is not None and macro_property is not None,
                 "the database holds no floorplan area figures"):
        return
    target = float(settings["CORE_UTILIZATION"])
    planned = (cell_property.getValue() + macro_property.getValue()) / (core_w * core_h)

    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macros += area
        elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            cells += area
    final = (cells + macros) / (core_w * core_h)
    print(f"utilization     {100 * planned:6.2f} % at the floorplan (target {100 * target:.0f} %), "
          f"{100 * final:6.2f} % {'in the final database' if stage == 'final' else 'now'}")
    # With the rows of the frozen outline given, a later netlist may fill the
    # same outline up to five points above the target (specification, 7.1).
    if settings.get("CORE_ROWS", ""):
        check(target - 0.005 < planned < target + 0.05,
              f"floorplan utilization {100 * planned:.2f} % is outside {100 * target:.0f} to "
              f"{100 * target + 5:.0f} % in the frozen outline of {settings['CORE_ROWS']} rows")
    else:
        check(abs(planned - target) < 0.005,
              f"floorplan utilization {100 * planned:.2f} % is not {100 * target:.0f} %")
    check(abs(macro_property.getValue() - macros) < 1.0, "macro area differs from the floorplan's")

    # At the floorplan the database still holds the scan netlist's cells
    # alone, so the recorded cell area must be theirs.
    if stage == "floorplan":
        check(abs(cell_property.getValue() - cells) < 1.0,
              f"recorded cell area {cell_property.getValue():.1f} um2 is not the netlist's {cells:.1f} um2")


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------


def check_macros(block, settings, um):
    core = block.getCoreArea()
    centre = (core.xMin() + core.xMax()) / 2
    row_top = um(core.yMax()) - float(settings["MACRO_ROW_DROP"])
    halo_x = float(settings["MACRO_HALO_X"])
    halo_y = float(settings["MACRO_HALO_Y"])
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == int(settings["MACRO_COUNT"]),
          f"{len(macros)} macros, {settings['MACRO_COUNT']} expected")

    by_name = {inst.getName(): inst for inst in macros}
    tops = []
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        pipe = 0 if settings["PIPE0"] in name else 1 if settings["PIPE1"] in name else None
        check(pipe is not None, f"macro {name} belongs to no pipe")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macro {name} is not fixed")
        check(inst.getOrient() in ("R0", "MY"), f"macro {name} has orientation {inst.getOrient()}")
        if pipe == 0:
            check(box.xMax() <= centre, f"pipe 0 macro {name} is not in the west half")
        elif pipe == 1:
            check(box.xMin() >= centre, f"pipe 1 macro {name} is not in the east half")
        top = um(box.yMax())
        # A macro stacked under another in one column, MACRO_STACK_GAP below
        # it, takes its place in the row from the macro above.
        gap = round(float(settings["MACRO_STACK_GAP"]) * block.getDbUnitsPerMicron())
        below = [other for other in macros if other is not inst
                 and other.getBBox().xMin() == box.xMin()
                 and 0 <= other.getBBox().yMin() - box.yMax() <= gap]
        if not below:
            tops.append(top)
            check(abs(top - row_top) <= 0.05,
                  f"macro {name} top edge {top:.3f} um is not {settings['MACRO_ROW_DROP']} um "
                  f"below the core top ({row_top:.3f})")

        # Mirror partner in the other pipe.
        twin_name = name.replace(settings["PIPE0"], "\0").replace(settings["PIPE1"], settings["PIPE0"]) \
                        .replace("\0", settings["PIPE1"])
        twin = by_name.get(twin_name)
        if check(twin is not None, f"macro {name} has no mirror {twin_name}"):
            tbox = twin.getBBox()
            check(abs(tbox.xMin() - core.xMin() - (core.xMax() - box.xMax())) <= 2
                  and tbox.yMin() == box.yMin() and twin.getOrient() != inst.getOrient(),
                  f"macro {name} and {twin_name} are not mirrored about the centre line")

        # Keep-out: no standard cell inside the halo.
        grow_x = int(round(halo_x * block.getDbUnitsPerMicron())) - 1
        grow_y = int(round(halo_y * block.getDbUnitsPerMicron())) - 1
        intruders = 0
        for other in block.getInsts():
            if other.getMaster().isBlock() or not other.isPlaced():
                continue
            obox = other.getBBox()
            if (obox.xMin() < box.xMax() + grow_x and obox.xMax() > box.xMin() - grow_x
                    and obox.yMin() < box.yMax() + grow_y and obox.yMax() > box.yMin() - grow_y):
                intruders += 1
        check(intruders == 0, f"{intruders} cells inside the halo of macro {name}")

    check(not tops or max(tops) - min(tops) <= 0.1, "macro top edges do not form one row")

    # Pins face a channel: the next macro in the pin direction faces back,
    # or the pins face the centre line.
    row = sorted(macros, key=lambda inst: inst.getBBox().xMin())
    for index, inst in enumerate(row):
        box = inst.getBBox()
        pins_east = inst.getOrient() == "MY"
        if pins_east:
            ahead = [other for other in row if other.getBBox().xMin() >= box.xMax()]
            nearest = min(ahead, key=lambda other: other.getBBox().xMin(), default=None)
        else:
            ahead = [other for other in row if other.getBBox().xMax() <= box.xMin()]
            nearest = max(ahead, key=lambda other: other.getBBox().xMax(), default=None)
        faces_centre = (box.xMax() <= centre <= (nearest.getBBox().xMin() if nearest else core.xMax())) \
            if pins_east else ((nearest.getBBox().xMax() if nearest else core.xMin()) <= centre <= box.xMin())
        if nearest is None or faces_centre:
            check(faces_centre, f"macro {inst.getName()} faces the core edge")
            continue
        gap = um(nearest.getBBox().xMin() - box.xMax()) if pins_east else um(box.xMin() - nearest.getBBox().xMax())
        facing = (nearest.getOrient() == "R0") if pins_east else (nearest.getOrient() == "MY")
        check(facing and gap >= 4 * halo_x,
              f"macro {inst.getName()} does not face {nearest.getName()} across a channel "
              f"(gap {gap:.2f} um)")


# ----------------------------------------------------------------------------
# Register block
# ----------------------------------------------------------------------------


def check_register_block(block, settings, stage):
    if stage == "floorplan":
        return
    core = block.getCoreArea()
    offsets = sorted((inst.getLocation()[0] - core.xMin()) / core.dx() for inst in block.getInsts()
                     if wildcard(settings["REGISTER_BLOCK"], inst.getName()))
    if not check(offsets, f"no register block cells match {settings['REGISTER_BLOCK']}"):
        return
    median = offsets[len(offsets) // 2]
    print(f"register block  {len(offsets)} cells, median at {100 * median:.1f} % of the core width")
    check(median <= 0.125, f"register block median at {100 * median:.1f} % of the width, not at the west end")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------


def check_pins(block, settings, um):
    die = block.getDieArea()
    core = block.getCoreArea()
    centre = (core.xMin() + core.xMax()) / 2
    top_signal = layer_number(settings["SIGNAL_LAYERS"].split("-")[-1])
    sides = [
        (r"^lmw0_|^lmr0_", "north", "west"),
        (r"^lmw1_|^lmr1_", "north", "east"),
        (r"^enq0_|^deq0_", "south", "west"),
        (r"^enq1_|^deq1_", "south", "east"),
        (r"^(clk|axi_clk|rst_n|axi_rst_n|scan_.*|s_axi_.*)$", "west", None),
    ]
    counts = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    check(box.getTechLayer().getName() == "M9", f"supply pin {name} is not on M9")
            continue
        rule = next((rule for rule in sides if re.match(rule[0], name)), None)
        if not check(rule is not None, f"port {name} has no side"):
            continue
        bpins = list(bterm.getBPins())
        if not check(bpins and bpins[0].getPlacementStatus() != "NONE", f"port {name} is not placed"):
            continue
        box = bpins[0].getBBox()
        layer = bpins[0].getBoxes()[0].getTechLayer().getName()
        check(layer_number(layer) <= top_signal, f"port {name} is on {layer}")
        _, side, half = rule
        on_side = {
            "north": box.yMax() == die.yMax(),
            "south": box.yMin() == die.yMin(),
            "west": box.xMin() == die.xMin(),
        }[side]
        check(on_side, f"port {name} is not on the {side} edge")
        if half == "west":
            check(box.xMax() <= centre, f"port {name} is not over the west half")
        elif half == "east":
            check(box.xMin() >= centre, f"port {name} is not over the east half")
        counts[side] = counts.get(side, 0) + 1
    print("ports           " + ", ".join(f"{count} {side}" for side, count in sorted(counts.items())))


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------


def check_layers(block, settings, stage):
    with open(os.path.join(ROOT, "signoff", "pcp.limits.toml"), "rb") as handle:
        limit = layer_number(tomllib.load(handle)["routing"]["top_layer"])
    ranges = {"SIGNAL_LAYERS": settings["SIGNAL_LAYERS"]}
    if "CLOCK_TREE_LAYERS" in settings:
        ranges["CLOCK_TREE_LAYERS"] = settings["CLOCK_TREE_LAYERS"]
    kit_layers = os.path.join(ROOT, settings.get("KIT_DIR", "build/kit"), "layers.tcl")
    if check(os.path.exists(kit_layers), f"no kit layer set-up {kit_layers}"):
        with open(kit_layers) as handle:
            for line in handle:
                match = re.match(r"^\s*set_routing_layers\s+-signal\s+(\S+)\s+-clock\s+(\S+)", line)
                if match:
                    ranges["kit signal"] = match.group(1)
                    ranges["kit clock"] = match.group(2)
        check("kit signal" in ranges, "the kit layer set-up sets no routing layers")
    for name, value in ranges.items():
        low, high = (layer_number(layer) for layer in value.split("-"))
        check(1 <= low <= high <= limit, f"{name} {value} passes M{limit}")
    print("layers          " + ", ".join(f"{name} {value}" for name, value in ranges.items())
          + f", limit M{limit}")
    check(int(settings["PIN_LAYER_H"][1:]) <= limit and int(settings["PIN_LAYER_V"][1:]) <= limit,
          "pin layers pass the limit")
    above = 0
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                layer = decoder.getLayer()
                if layer is not None and re.match(r"^M\d+$", layer.getName()) \
                        and layer_number(layer.getName()) > limit:
                    above += 1
    if routed or stage == "final":
        print(f"wires           {routed} routed signal nets, {above} shapes above M{limit}")
    check(above == 0, f"{above} signal wire shapes above M{limit}")
    if stage == "final":
        check(routed > 0, "the final database holds no routed signal net")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------


def clock_root(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((candidate for candidate in net.getITerms() if candidate.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


def check_scan(block, settings, stage):
    flops = [inst for inst in block.getInsts() if re.match(r"^(SDF|DFF|DHL|DLL)", inst.getMaster().getName())]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    plain = [inst for inst in flops if re.match(r"^(DFF|DHL)", inst.getMaster().getName())]
    check(not plain, f"{len(plain)} flops have no scan twin, first {plain[0].getName() if plain else ''}")
    loose = [inst for inst in scan if driving_port(inst.findITerm("SE").getNet()) != "scan_en"]
    check(not loose, f"{len(loose)} scan flops have SE off scan_en")

    chains = int(settings["SCAN_CHAINS"])
    sync_first = settings["SYNC_FIRST_STAGE"]
    stitched = any(block.findBTerm(f"scan_in[{i}]") and block.findBTerm(f"scan_in[{i}]").getNet()
                   and any(it.getMTerm().getName() == "SI" or it.getInst().getMaster().getName().startswith("DLL")
                           for it in follow_buffers(block.findBTerm(f"scan_in[{i}]").getNet()))
                   for i in range(chains))
    if stage == "floorplan" and not stitched:
        print(f"scan            {len(scan)} scan flops, chains not stitched at this stage")
        return

    seen = set()
    lengths = []
    for index in range(chains):
        port = block.findBTerm(f"scan_in[{index}]")
        if not check(port is not None and port.getNet() is not None, f"scan_in[{index}] is missing"):
            continue
        net = port.getNet()
        length = 0
        domain = None
        last = None
        for _ in range(len(scan) + 16):
            sinks = [it for it in follow_buffers(net)
                     if it.getMTerm().getName() == "SI"
                     or (it.getInst().getMaster().getName().startswith("DLL") and it.getMTerm().getName() == "D")]
            outputs = [bterm.getName() for bterm in follow_buffer_ports(net)]
            if f"scan_out[{index}]" in outputs:
                break
            if not check(len(sinks) == 1, f"chain {index} forks or breaks after {length} flops"):
                break
            inst = sinks[0].getInst()
            if inst.getMaster().getName().startswith("DLL"):
                domain = None
                net = inst.findITerm("Q").getNet()
                continue
            root = clock_root(inst.findITerm("CLK"))
            check(domain is None or domain == root,
                  f"chain {index} passes from {domain} to {root} at {inst.getName()} without a lock-up latch")
            domain = root
            check(inst.getName() not in seen, f"flop {inst.getName()} is in two chains")
            seen.add(inst.getName())
            length += 1
            last = inst
            net = inst.findITerm("QN").getNet()
            if net is None:
                check(False, f"chain {index} ends at {inst.getName()} without reaching scan_out")
                break
        check(last is None or not wildcard(sync_first, last.getName()),
              f"chain {index} ends on the synchronizer stage {last.getName() if last else ''}")
        lengths.append(length)
    print(f"scan            {len(lengths)} chains of {', '.join(str(n) for n in lengths)} flops")
    check(len(seen) == len(scan), f"{len(scan) - len(seen)} scan flops are in no chain")
    check(lengths and max(lengths) - min(lengths) <= 1, "chains are not balanced")


def driving_port(net):
    """Input port behind a net, looking back through buffers."""
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((candidate for candidate in net.getITerms() if candidate.isOutputSignal()), None)
        if driver is None or not is_buffer(driver.getInst()):
            return None
        net = driver.getInst().findITerm("A").getNet()
    return None


def is_buffer(inst):
    return re.match(r"^(BUF|HB)", inst.getMaster().getName()) is not None


def follow_buffers(net):
    """Loads of a net, looking through buffers that repair inserted."""
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst) and inst.findITerm("Y") is not None and inst.findITerm("Y").getNet() is not None:
            loads.extend(follow_buffers(inst.findITerm("Y").getNet()))
        else:
            loads.append(iterm)
    return loads


def follow_buffer_ports(net):
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isOutputSignal() and is_buffer(inst) and inst.findITerm("Y").getNet() is not None:
            ports.extend(follow_buffer_ports(inst.findITerm("Y").getNet()))
    return ports


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main(arguments):
    stage = "place"
    if arguments and arguments[0] == "--stage":
        stage = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 1 or stage not in ("floorplan", "place", "final"):
        print("usage: check_floorplan.py [--stage floorplan|place|final] DATABASE")
        return 2
    settings = read_settings()
    database = odb.dbDatabase.create()
    if not os.path.exists(arguments[0]) or odb.read_db(database, arguments[0]) is None:
        print(f"FAIL: cannot read {arguments[0]}")
        return 1
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    print(f"check_floorplan: {arguments[0]} at stage {stage}")
    check_outline(block, settings, um, stage)
    check_macros(block, settings, um)
    check_register_block(block, settings, stage)
    check_pins(block, settings, um)
    check_layers(block, settings, stage)
    check_scan(block, settings, stage)

    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        print(f"FAIL: {len(misses)} floorplan or scan targets missed")
        return 1
    print("PASS: floorplan and scan targets met")
    return 0


sys.exit(main(sys.argv[1:]))
