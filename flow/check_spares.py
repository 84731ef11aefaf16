# Spare cell check

import os
import re
import sys

import odb

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"check_spares: FAIL {message}")


def read_plan(path):
    plan = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 7:
                sys.exit(f"check_spares: FAIL {path} line {number} unparsed: {line.strip()}")
            cluster, name, master, x, y, orient, clock = words
            plan[name] = (cluster, master, float(x), float(y), orient, clock)
    return plan


def read_netlist(path):
    # Instances as "MASTER NAME (", with escaped names ended by a space
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as file:
        for line in file:
            found = pattern.match(line)
            if found:
                instances[found.group(2).lstrip("\\")] = found.group(1)
    return instances


def read_used(path, plan):
    used = set()
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 1:
                sys.exit(f"check_spares: FAIL {path} line {number} unparsed: {line.strip()}")
            name = words[0]
            check(name in plan, f"{name} in {path} line {number} is not a planned spare cell")
            check(name not in used, f"{name} is listed twice in {path}")
            used.add(name)
    return used


def tie_driven(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("TIELO")


def drivers(net):
    cells = [other for other in net.getITerms() if other.isOutputSignal()]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    return cells, ports


def on_tie(iterm):
    cells, _ = drivers(iterm.getNet())
    return any(cell.getInst().getMaster().getName().startswith("TIELO") for cell in cells)


def load_count(iterm):
    net = iterm.getNet()
    if net is None:
        return 0
    cells = [other for other in net.getITerms() if other.isInputSignal() and other != iterm]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return len(cells) + len(ports)


def clock_source(iterm):
    # Walk from the clock pin to its port through buffers, inverters and clock gates
    net = iterm.getNet()
    seen = set()
    while net is not None:
        if net.getName() in seen:
            return None, f"its clock loops at {net.getName()}"
        seen.add(net.getName())
        cells, ports = drivers(net)
        if ports:
            return ports[0].getName(), ""
        if len(cells) != 1:
            return None, f"its clock net {net.getName()} has {len(cells)} drivers"
        inst = cells[0].getInst()
        master = inst.getMaster().getName()
        inputs = [other for other in inst.getITerms() if other.isInputSignal()]
        if len(inputs) == 1:
            net = inputs[0].getNet()
        elif master.startswith("ICG") and inst.findITerm("CLK") is not None:
            net = inst.findITerm("CLK").getNet()
        else:
            return None, f"its clock passes through {inst.getName()} ({master}), not a buffer, inverter or clock gate"
    return None, "its clock ends on an open pin"


def check_used(inst, clock):
    name = inst.getName()

    # Check that each input is driven and off the tie
    for iterm in inst.getITerms():
        if not iterm.isInputSignal():
            continue
        pin = f"{name}/{iterm.getMTerm().getName()}"
        if iterm.getNet() is None:
            check(False, f"{pin} is used but on no net")
            continue
        cells, ports = drivers(iterm.getNet())
        check(cells or ports, f"{pin} is used but its net {iterm.getNet().getName()} has no driver")
        check(not on_tie(iterm), f"{pin} is used but still on the tie cell")

    # Check that each output has a load
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            check(load_count(iterm) > 0, f"{name}/{iterm.getMTerm().getName()} is used but drives no load")

    # Check a logic spare's release, or a flop's clock port and chain
    if clock == "-":
        check(not inst.isDoNotTouch(), f"{name} is used but still dont_touch")
        return
    port, reason = clock_source(inst.findITerm("CLK"))
    check(port is not None, f"{name} is on no clock port: {reason}")
    check(port is None or port == clock, f"{name} is clocked from {port}, planned {clock}")
    check(inst.findITerm("SI").getNet() is not None and not tie_driven(inst.findITerm("SI")),
          f"{name} is not stitched into a scan chain")


def main():
    plan_path = os.environ["ALIC_SPARE_PLAN"]
    database_path = os.environ["ALIC_CHECK_DB"]
    netlist_path = os.environ["ALIC_NETLIST"]
    used_path = os.environ.get("ALIC_SPARE_USED", "")
    for path in (plan_path, database_path, netlist_path) + ((used_path,) if used_path else ()):
        if not os.path.isfile(path):
            sys.exit(f"check_spares: FAIL {path} is missing")

    # Read the plan, the database and the netlist
    plan = read_plan(plan_path)
    check(len(plan) > 0, f"no spare cell in {plan_path}")
    print(f"check_spares: {len(plan)} spare cells in {len({entry[0] for entry in plan.values()})} clusters planned in {plan_path}")

    # Read the used spares of a change
    # Without a list the output stays that of release 1.1, so the mode line comes only with one.
    used = set()
    if used_path:
        used = read_used(used_path, plan)
        print(f"check_spares: change mode, {len(used)} used spare cells listed in {used_path}, "
              f"{len(plan) - len(used & plan.keys())} held to the release rules")

    # Read the database and the netlist
    db = odb.dbDatabase.create()
    odb.read_db(db, database_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"check_spares: reading {database_path}")
    netlist = read_netlist(netlist_path)
    print(f"check_spares: {len(netlist)} instances in {netlist_path}")

    # Compare each spare with its plan
    placed = 0
    for name, (cluster, master, x, y, orient, clock) in sorted(plan.items()):
        inst = block.findInst(name)
        if inst is None:
            check(False, f"{name} is not in the database")
            continue
        found_master = inst.getMaster().getName()
        check(found_master == master, f"{name} is a {found_master}, planned {master}")
        found_x, found_y = (value / dbu for value in inst.getLocation())
        check(abs(found_x - x) < 0.0005 and abs(found_y - y) < 0.0005,
              f"{name} lies at ({found_x:.3f}, {found_y:.3f}), planned ({x:.3f}, {y:.3f})")
        check(inst.getOrient() == orient, f"{name} is turned {inst.getOrient()}, planned {orient}")
        check(inst.getPlacementStatus() == "FIRM", f"{name} is {inst.getPlacementStatus()}, not fixed")
        if name in used:
            check_used(inst, clock)
        elif clock == "-":
            check(inst.isDoNotTouch(), f"{name} is not dont_touch")
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            check(all(tie_driven(iterm) for iterm in inputs), f"{name} has an input that no tie cell holds")
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
            check(not outputs, f"{name} drives a net")
        else:
            check(tie_driven(inst.findITerm("D")), f"{name} has its D pin free of the tie cell")
            check(inst.findITerm("CLK").getNet() is not None, f"{name} has no clock")
            check(inst.findITerm("SI").getNet() is not None and not tie_driven(inst.findITerm("SI")),
                  f"{name} is not stitched into a scan chain")
        check(netlist.get(name) == master, f"{name} is {netlist.get(name, 'missing')} in the netlist, planned {master}")
        placed += 1

    # Look for spares that the plan does not hold
    extra = [inst.getName() for inst in block.getInsts()
             if inst.getName().startswith("spare_") and "_tie_" not in inst.getName() and inst.getName() not in plan]
    check(not extra, f"{len(extra)} spare cells outside the plan, e.g. {extra[:3]}")

    print(f"check_spares: {placed} of {len(plan)} planned spare cells in the database")
    if failures:
        print(f"check_spares: FAIL, {len(failures)} problems")
        sys.exit(1)
    print("check_spares: PASS")


main()
