#!/usr/bin/env python3
# Timing group order in the Liberty views
#
# The view writer gives an input that is checked against both clocks (ring_rst_n) its two timing groups in either
# order from one run to the next, while the rebuilt check compares groups in order. Each pin's timing groups are
# therefore sorted by related pin and timing type, in place.

import re
import sys


def take_block(lines, index):
    # One group from its opening line to its closing brace
    depth = 0
    block = []
    while True:
        block.append(lines[index])
        depth += lines[index].count("{") - lines[index].count("}")
        index += 1
        if depth == 0:
            return block, index


def sort_pin(block):
    # Split the pin's body into its timing groups and the rest, keeping the groups' first place
    body = block[1:-1]
    groups = []
    rest = []
    first = None
    index = 0
    while index < len(body):
        line = body[index]
        if line.strip().startswith("timing()") and line.rstrip().endswith("{"):
            group, index = take_block(body, index)
            if first is None:
                first = len(rest)
            groups.append(group)
            continue
        rest.append(line)
        index += 1
    if len(groups) < 2:
        return block, False

    def key(group):
        text = "".join(group)
        related = re.search(r'related_pin\s*:\s*"([^"]*)"', text)
        kind = re.search(r"timing_type\s*:\s*(\w+)", text)
        return (related.group(1) if related else "", kind.group(1) if kind else "", text)

    ordered = sorted(groups, key=key)
    lines = rest[:first] + [line for group in ordered for line in group] + rest[first:]
    return [block[0]] + lines + [block[-1]], ordered != groups


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: sort_timing.py LIBERTY...")
    for path in sys.argv[1:]:
        with open(path) as file:
            lines = file.readlines()
        output = []
        moved = 0
        index = 0
        while index < len(lines):
            line = lines[index]
            if line.strip().startswith("pin(") and line.rstrip().endswith("{"):
                block, index = take_block(lines, index)
                block, changed = sort_pin(block)
                moved += changed
                output.extend(block)
                continue
            output.append(line)
            index += 1
        if sorted(output) != sorted(lines):
            sys.exit(f"sort_timing: FAIL {path} would lose or gain lines")

        # Name the step in the library's comment
        for number, line in enumerate(output):
            found = re.match(r'(\s*comment\s*:\s*".*)(";\s*)$', line)
            if found:
                if "eco/sort_timing.py" not in line:
                    output[number] = f"{found.group(1)}, timing groups sorted by eco/sort_timing.py{found.group(2)}"
                break
        with open(path, "w") as file:
            file.writelines(output)
        print(f"sort_timing: {path}, timing groups reordered on {moved} pins")


main()
