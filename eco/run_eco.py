#!/usr/bin/env python3
# Saturation change on release 1.1's routed database

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from run_stage import WORK_HOME, Flow  # noqa: E402

VARIANT = "saturated"
COPY = "build/eco/saturated"
BASE = os.path.join(WORK_HOME, "results", "asap7", "alic", "base")
RESULTS = os.path.join(WORK_HOME, "results", "asap7", "alic", VARIANT)
REPORTS = os.path.join(WORK_HOME, "reports", "asap7", "alic", VARIANT)
SPARES = "eco/saturated_spares.txt"
REROUTE = "eco/saturated_reroute.txt"
BASE_HASH = "eco/base_layers.sha256"

# Files the stage reads besides the base database
STAGE_FILES = [
    "eco/saturated.tcl", "eco/route.tcl", "eco/reroute.tcl", "eco/trace_nets.py", "eco/base_layers.py", BASE_HASH,
    SPARES, REROUTE,
    "flow/eco_route.tcl", "flow/eco_common.tcl", "flow/layout_image.py", "flow/config.mk",
]
FINAL_TARGETS = ["do-6_1_fill", "do-6_1_fill.sdc", "do-6_final.sdc", "do-6_report", "do-gds"]


def say(message):
    print(f"run_eco: {message}", flush=True)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stage_key():
    digest = hashlib.sha256()
    for tool in (["yosys", "-V"], ["openroad", "-version"]):
        digest.update(subprocess.run(tool, capture_output=True, text=True).stdout.encode())
    for path in [os.path.join(BASE, "6_final.odb"), os.path.join(BASE, "6_final.sdc"),
                 os.path.join(BASE, "6_final.v")] + STAGE_FILES:
        if not os.path.isfile(path):
            sys.exit(f"run_eco: FAIL {path} is missing")
        digest.update(path.encode() + b"\0" + file_digest(path).encode())
    return digest.hexdigest()


def layout(flow):
    os.makedirs(RESULTS, exist_ok=True)
    os.makedirs(REPORTS, exist_ok=True)

    # Stop unless the rebuilt base is release 1.1's layout
    say("checking the base layers against the release hash")
    os.environ["ALIC_CHECK_DB"] = os.path.join(BASE, "6_final.odb")
    os.environ["ALIC_BASE_HASH"] = BASE_HASH
    flow.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", "eco/base_layers.py"], "run_base_layers.log")

    # Trace the nets that the change connects to
    nets = os.path.join(RESULTS, "eco_nets.txt")
    flow.run(["python3", "eco/trace_nets.py", os.path.join(BASE, "6_final.v"), nets], "run_trace_nets.log")

    # Edit a copy of the base database, then route the changed nets with the rest held
    for suffix in ("odb", "sdc"):
        shutil.copyfile(os.path.join(BASE, f"6_final.{suffix}"), os.path.join(RESULTS, f"5_4_eco_base.{suffix}"))
    flow.run(flow.make + ["run", "RUN_SCRIPT=eco/saturated.tcl", "RUN_LOG_NAME_STEM=5_4_eco_saturated",
                          f"ALIC_ECO_NETS={nets}", f"ALIC_ECO_SPARES={SPARES}"], "run_eco_saturated.log")
    radii = flow.variables(["ALIC_ECO_RIP_RADII"])["ALIC_ECO_RIP_RADII"].split()
    for attempt, radius in enumerate(radii, 1):
        command = flow.make + ["run", "RUN_SCRIPT=eco/route.tcl", f"RUN_LOG_NAME_STEM=5_4_eco_route_{attempt}",
                               f"ALIC_ECO_RIP_RADIUS={radius}", "ALIC_ECO_OUTPUT=5_4_eco_extracted"]
        if flow.run(command, f"run_eco_route_{attempt}.log", stop=attempt == len(radii)):
            break

    clean_up(flow)

    # Take the routed database from before the route step's extraction
    shutil.copyfile(os.path.join(RESULTS, "5_4_eco_routed.odb"), os.path.join(RESULTS, "5_route.odb"))
    shutil.copyfile(os.path.join(RESULTS, "5_4_eco_edit.sdc"), os.path.join(RESULTS, "5_route.sdc"))

    # Fill, extract, stream out and draw, as the base's final stage does
    flow.run(flow.make + FINAL_TARGETS, "run_final.log")
    flow.run(["klayout", "-zz", "-r", "flow/layout_image.py", "-rd", f"def_path={RESULTS}/6_final.def",
              "-rd", f"image_path={REPORTS}/6_final.png"], "run_final_image.log")


def reroute_rounds():
    rounds = []
    with open(REROUTE) as file:
        for line in file:
            names = line.split("#")[0].split()
            if names:
                rounds.append(names)
    return rounds


def clean_up(flow):
    # Route each round's nets again on the routed block, with every other net held, keeping the first result aside
    for suffix in ("edit.odb", "edit.txt", "routed.odb"):
        shutil.copyfile(os.path.join(RESULTS, f"5_4_eco_{suffix}"), os.path.join(RESULTS, f"5_4_eco_first_{suffix}"))
    for number, names in enumerate(reroute_rounds(), 1):
        say(f"clean-up round {number}: {' '.join(names)}")
        flow.run(flow.make + ["run", "RUN_SCRIPT=eco/reroute.tcl", f"RUN_LOG_NAME_STEM=5_4_eco_reroute_{number}",
                              f"ALIC_ECO_REROUTE_NETS={' '.join(names)}"], f"run_eco_reroute_{number}.log")
        flow.run(flow.make + ["run", "RUN_SCRIPT=eco/route.tcl", f"RUN_LOG_NAME_STEM=5_4_eco_route_clean_up_{number}",
                              "ALIC_ECO_RIP_RADIUS=0", "ALIC_ECO_OUTPUT=5_4_eco_extracted"],
                 f"run_eco_route_clean_up_{number}.log")


def main():
    parser = argparse.ArgumentParser(description="Build the saturation change from the base's routed database.")
    parser.add_argument("--status", action="store_true", help="only print whether the stage is up to date")
    args = parser.parse_args()
    flow = Flow(VARIANT, os.path.join(COPY, "rtl"), [])
    key = stage_key()
    key_path = os.path.join(flow.key_dir, "eco")
    stored = open(key_path).read().strip() if os.path.exists(key_path) else ""
    if key == stored:
        say(f"the change's layout is up to date ({key[:12]})")
        return
    if args.status:
        say(f"the change's layout would be built ({key[:12]}, was {stored[:12] or 'none'})")
        return
    say(f"building the change's layout ({key[:12]}, was {stored[:12] or 'none'})")
    if os.path.exists(key_path):
        os.remove(key_path)
    start = time.time()
    layout(flow)
    os.makedirs(flow.key_dir, exist_ok=True)
    with open(key_path, "w") as file:
        file.write(key + "\n")
    say(f"done in {(time.time() - start) / 60:.1f} min")


if __name__ == "__main__":
    main()
