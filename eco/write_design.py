#!/usr/bin/env python3
# Design file of the patched copy

import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: write_design.py COPY_DIR")
    copy = sys.argv[1].rstrip("/")
    path = os.path.join(copy, "design.json")
    with open(path) as file:
        design = json.load(file)

    # Point every source, bench, case and model path into the copy
    design["files"] = [os.path.join(copy, name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [os.path.join(copy, name) for name in bench["files"]]
    bench["inc"] = [os.path.join(copy, name) for name in bench["inc"]]
    bench["data"] = [os.path.join(copy, name) for name in bench["data"]]
    design["model"] = os.path.join(copy, design["model"])

    # The bench runs from the project's root, so each run is told where the copy's cases are
    cases = os.path.join(copy, "tests", "cases")
    bench["plusargs"] = [f"{entry} +case_dir={cases}" for entry in bench["plusargs"]]

    for name in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.exists(name):
            sys.exit(f"write_design: {name} is missing")
    with open(path, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"write_design: {path} names {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs in {copy}")


main()
