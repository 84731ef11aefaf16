# Floorplan check

import os
import re
import sys

import odb

ASPECT_TOLERANCE = 0.005
UTILIZATION_TOLERANCE = 0.01
CLOCK_CORNER_UM = 10.0
SLVT_SHARE_LIMIT = 0.35
CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]

# Pin edges by port name, the rest go south
PIN_SIDES = [
    ("west", r"fft_"),
    ("east", r"eq_"),
    ("north", r"(map|tim)_"),
]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"check_floorplan: FAIL {message}")
    return condition


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu**2


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer())
        elif decoder.getLayer() is not None:
            layers.add(decoder.getLayer())
        opcode = decoder.next()
    return layers


def clock_port(iterm, ports):
    # Walk back through buffers, inverters and clock gates to the port
    start = iterm.getNet()
    if start is None:
        return ""
    if start.getId() in ports:
        return ports[start.getId()]
    net = start
    port = ""
    for _ in range(64):
        bterms = net.getBTerms()
        if bterms:
            port = bterms[0].getName()
            break
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None:
            break
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None or source.getNet() is None:
            break
        net = source.getNet()
    ports[start.getId()] = port
    return port


def check_chains(block, path):
    print(f"check_floorplan: reading scan chains from {path}")
    if not check(os.path.isfile(path), f"no scan chain file {path}"):
        return
    chains = {}
    clocks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = re.fullmatch(r"(\d+) (\d+) (\S+) (\S+)", line.strip())
            if not check(fields, f"{path} line {number} is not 'chain position flop clock': {line.strip()}"):
                continue
            chain, position, flop, clock = int(fields[1]), int(fields[2]), fields[3], fields[4]
            chains.setdefault(chain, []).append((position, flop))
            clocks.setdefault(chain, set()).add(clock)

    # Check chain count, clocks and order
    check(sorted(chains) == list(range(len(CHAIN_CLOCKS))), f"chains {sorted(chains)}, not 0 to {len(CHAIN_CLOCKS) - 1}")
    for chain, entries in sorted(chains.items()):
        positions = [position for position, flop in entries]
        check(positions == list(range(len(entries))), f"chain {chain} positions do not run from 0 to {len(entries) - 1}")
        if chain < len(CHAIN_CLOCKS):
            check(clocks[chain] == {CHAIN_CLOCKS[chain]}, f"chain {chain} is on {sorted(clocks[chain])}, not {CHAIN_CLOCKS[chain]}")
        last = max(entries)[1]
        check("first_stage" not in last, f"chain {chain} ends on the synchronizer first stage {last}")
        print(f"check_floorplan: chain {chain} on {'/'.join(sorted(clocks[chain]))}, {len(entries)} flops")

    # Check that every scan flop is in exactly one chain, on its own clock
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    listed = {}
    for chain, entries in chains.items():
        for position, flop in entries:
            listed.setdefault(flop, []).append(chain)
    missing = sorted(set(scan_flops) - set(listed))
    unknown = sorted(set(listed) - set(scan_flops))
    repeated = sorted(flop for flop, found in listed.items() if len(found) > 1)
    check(not missing, f"{len(missing)} scan flops in no chain, e.g. {missing[:3]}")
    check(not unknown, f"{len(unknown)} chain entries that are no scan flop of the database, e.g. {unknown[:3]}")
    check(not repeated, f"{len(repeated)} scan flops in more than one chain, e.g. {repeated[:3]}")
    ports = {}
    wrong_clock = [
        flop for flop, found in listed.items()
        if flop in scan_flops and found[0] < len(CHAIN_CLOCKS)
        and clock_port(scan_flops[flop].findITerm("CLK"), ports) != CHAIN_CLOCKS[found[0]]
    ]
    check(not wrong_clock, f"{len(wrong_clock)} flops not clocked from their chain's clock port, e.g. {wrong_clock[:3]}")
    print(f"check_floorplan: {len(listed)} chain entries against {len(scan_flops)} scan flops")


def main():
    results = os.environ["RESULTS_DIR"]
    placed_path = os.environ["ALIC_CHECK_DB"]
    die_size = [float(value) for value in os.environ["ALIC_DIE_SIZE"].split()]
    core_area = [float(value) for value in os.environ["ALIC_CORE_AREA"].split()]
    utilization_target = float(os.environ["ALIC_UTILIZATION"])
    aspect_target = float(os.environ["ALIC_ASPECT"])
    channel = float(os.environ["ALIC_MACRO_CHANNEL"])
    halo_x = float(os.environ["MACRO_ROWS_HALO_X"])
    halo_y = float(os.environ["MACRO_ROWS_HALO_Y"])

    print(f"check_floorplan: reading {placed_path}")
    block = read_block(placed_path)
    dbu = block.getDbUnitsPerMicron()
    tech = block.getDb().getTech()
    die = block.getDieArea()
    core = block.getCoreArea()
    um = lambda value: value / dbu

    # Check the fixed outline, die aspect and starting utilization
    aspect = die.dx() / die.dy()
    print(f"check_floorplan: die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, aspect {aspect:.4f}")
    expected_die = [0, 0] + [round(value * dbu) for value in die_size]
    found_die = [die.xMin(), die.yMin(), die.xMax(), die.yMax()]
    check(found_die == expected_die, f"die {[um(value) for value in found_die]} um, not {[um(value) for value in expected_die]}")
    expected_core = [round(value * dbu) for value in core_area]
    found_core = [core.xMin(), core.yMin(), core.xMax(), core.yMax()]
    check(found_core == expected_core, f"core {[um(value) for value in found_core]} um, not {[um(value) for value in expected_core]}")
    print(f"check_floorplan: core {um(core.xMin()):.3f} {um(core.yMin()):.3f} {um(core.xMax()):.3f} {um(core.yMax()):.3f} um")
    check(abs(aspect - aspect_target) <= ASPECT_TOLERANCE * aspect_target, f"die aspect {aspect:.4f}, not {aspect_target}")
    synthesized = read_block(os.path.join(results, "1_synth.odb"))
    start_area = sum(area_um2(inst.getMaster(), dbu) for inst in synthesized.getInsts())
    core_area = um(core.dx()) * um(core.dy())
    starting = start_area / core_area
    print(f"check_floorplan: starting utilization {starting:.4f} of the synthesized netlist")
    check(abs(starting - utilization_target) <= UTILIZATION_TOLERANCE, f"starting utilization {starting:.4f}, not {utilization_target}")

    # Measure placed utilization of the cells and macros, with taps and spares apart and fill left out
    placed = {"cells": 0.0, "taps": 0.0, "spares": 0.0}
    for inst in block.getInsts():
        kind = inst.getMaster().getType()
        if kind == "CORE_SPACER":
            continue
        part = "taps" if kind == "CORE_WELLTAP" else "spares" if inst.getName().startswith("spare_") else "cells"
        placed[part] += area_um2(inst.getMaster(), dbu)
    spare_count = sum(inst.getName().startswith("spare_") and "TIE" not in inst.getMaster().getName() for inst in block.getInsts())
    print(f"check_floorplan: placed utilization {placed['cells'] / core_area:.4f} of cells and macros with scan and repair, "
          f"taps {placed['taps'] / core_area:.4f}, spares {placed['spares'] / core_area:.4f} ({spare_count} spare cells and their ties)")

    # Check macro orientation, pin edge, grid, halo and channel
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    row_height = block.getRows()[0].getSite().getHeight()
    legalized = all((inst.getLocation()[1] - core.yMin()) % row_height == 0 for inst in cells)
    print(f"check_floorplan: cells {'are' if legalized else 'are not yet'} legalized")
    check(len(macros) == 6, f"{len(macros)} macros, not 6")
    grid = tech.getManufacturingGrid()
    for macro in macros:
        name = macro.getName()
        box = macro.getBBox()
        orient = macro.getOrient()
        check(orient in ("R0", "MY"), f"{name} is {orient}, not R0 or MY")
        check(macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
        check(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"{name} is off the manufacturing grid")
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
              f"{name} is outside the core")
        pin_x = [
            shape.xMin() + shape.xMax()
            for iterm in macro.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")
            for shape in [iterm.getBBox()]
        ]
        check(min(pin_x) > box.xMin() + box.xMax(), f"{name} has signal pins off its east edge")

        # Keep rows out of the halo, and cells too once they are legalized
        left, right = box.xMin() - halo_x * dbu, box.xMax() + halo_x * dbu
        bottom, top = box.yMin() - halo_y * dbu, box.yMax() + halo_y * dbu
        overlapping = lambda other: other.xMax() > left and other.xMin() < right and other.yMax() > bottom and other.yMin() < top
        rows = [row.getName() for row in block.getRows() if overlapping(row.getBBox())]
        check(not rows, f"{len(rows)} rows inside the halo of {name}")
        if legalized:
            intruders = [inst.getName() for inst in cells if overlapping(inst.getBBox())]
            check(not intruders, f"{len(intruders)} cells inside the halo of {name}, e.g. {intruders[:3]}")

        # Keep stacked macros apart, clear of each other's pins and halos
        stacked = [other for other in macros if other is not macro
                   and other.getBBox().xMin() < box.xMax() and box.xMin() < other.getBBox().xMax()
                   and box.yMax() <= other.getBBox().yMin()]
        if stacked:
            gap = um(min(other.getBBox().yMin() for other in stacked) - box.yMax())
            check(gap >= 2 * halo_y - 1e-6, f"{name} has a gap of {gap:.3f} um to the macro above it, less than {2 * halo_y:.3f} um")

        # Leave a pin channel east of every macro
        east = [other.getBBox().xMin() for other in macros
                if other.getBBox().xMin() >= box.xMax() and other.getBBox().yMin() < box.yMax() and box.yMin() < other.getBBox().yMax()]
        if east:
            gap = um(min(east) - box.xMax())
            check(gap >= channel - 1e-6, f"{name} has a pin channel of {gap:.3f} um, less than {channel} um")
    print(f"check_floorplan: {len(macros)} macros checked")

    # Check port edges, layers and the clock corner
    sides_seen = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not check(boxes, f"port {name} is not placed"):
            continue
        box = boxes[0]
        edges = {
            "west": box.xMin() <= die.xMin(),
            "east": box.xMax() >= die.xMax(),
            "south": box.yMin() <= die.yMin(),
            "north": box.yMax() >= die.yMax(),
        }
        side = next((side for side, pattern in PIN_SIDES if re.match(pattern, name)), "south")
        check(edges[side], f"port {name} is not on the {side} edge")
        level = box.getTechLayer().getRoutingLevel()
        check(1 <= level <= 7, f"port {name} is on {box.getTechLayer().getName()}, above M7")
        if name == "clk":
            check(um(box.xMin() - die.xMin()) <= CLOCK_CORNER_UM and edges["south"], f"clk is not at the southwest corner")
        sides_seen[side] = sides_seen.get(side, 0) + 1
    print(f"check_floorplan: ports checked by edge {sides_seen}")

    # Check signal layers and supply pins
    for setting in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        level = tech.findLayer(os.environ[setting]).getRoutingLevel()
        check(1 <= level <= 7, f"{setting} is {os.environ[setting]}, outside M1 to M7")
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if not check(net is not None, f"no {net_name} net"):
            continue
        layers = {wire.getTechLayer().getName() for swire in net.getSWires() for wire in swire.getWires() if not wire.isVia()}
        check({"M8", "M9"} <= layers, f"{net_name} has no M8/M9 mesh, only {sorted(layers)}")
        pins = {box.getTechLayer().getName() for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        check(pins == {"M9"}, f"{net_name} pins are on {sorted(pins)}, not M9")
    signal_layers = {
        wire.getTechLayer().getName()
        for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
        for swire in net.getSWires() for wire in swire.getWires()
    }
    check(all(tech.findLayer(layer).getRoutingLevel() <= 7 for layer in signal_layers), f"signal wires on {sorted(signal_layers)}")

    # Check routed signal wires
    routed = 0
    high = {}
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        routed += 1
        for layer in wire_layers(wire):
            if layer.getRoutingLevel() > 7:
                high.setdefault(layer.getName(), []).append(net.getName())
    if routed:
        print(f"check_floorplan: {routed} routed signal nets read")
    else:
        print("check_floorplan: no routed signal wires yet")
    for layer, nets in sorted(high.items()):
        check(False, f"{len(nets)} signal nets routed on {layer}, above M7, e.g. {nets[:3]}")

    # Check that only the reset synchronizers keep plain flops
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    unexpected = [name for name in plain if not re.search(r"reset_(core|ring)\.(first|second)_stage", name)]
    print(f"check_floorplan: {len(plain)} flops without scan")
    check(not unexpected, f"{len(unexpected)} plain flops outside the reset synchronizers, e.g. {unexpected[:3]}")

    # Check the SLVT share
    # Macros, taps, fill and decap are left out. Before routing this is the logic cell count of flow/report_place.tcl.
    logic = [
        inst.getMaster().getName() for inst in block.getInsts()
        if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")
    ]
    slvt = sum(name.endswith("_SL") for name in logic)
    share = slvt / len(logic) if logic else 1.0
    print(f"check_floorplan: SLVT share {100 * share:.1f}% ({slvt} of {len(logic)} logic cells)")
    check(logic and share <= SLVT_SHARE_LIMIT, f"SLVT share {100 * share:.1f}%, over {100 * SLVT_SHARE_LIMIT:.0f}%")

    # Check the scan chains
    if "ALIC_SCAN_CHAINS" in os.environ:
        check_chains(block, os.environ["ALIC_SCAN_CHAINS"])
    else:
        print("check_floorplan: scan chain check skipped, ALIC_SCAN_CHAINS is not set")

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} problems")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
