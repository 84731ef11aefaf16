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


def tie_driven(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("TIELO")


def main():
    plan_path = os.environ["ALIC_SPARE_PLAN"]
    database_path = os.environ["ALIC_CHECK_DB"]
    netlist_path = os.environ["ALIC_NETLIST"]
    for path in (plan_path, database_path, netlist_path):
        if not os.path.isfile(path):
            sys.exit(f"check_spares: FAIL {path} is missing")

    # Read the plan, the database and the netlist
    plan = read_plan(plan_path)
    check(len(plan) > 0, f"no spare cell in {plan_path}")
    print(f"check_spares: {len(plan)} spare cells in {len({entry[0] for entry in plan.values()})} clusters planned in {plan_path}")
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
        if clock == "-":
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
