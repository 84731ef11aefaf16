#!/usr/bin/env python3
"""Excerpt the worst setup and hold paths at SS and FF (functional mode)
from a sign-off run's timing reports, for the run records in runs/.

usage: runs/excerpt_paths.py SIGNOFF_DIR TITLE OUTPUT

SIGNOFF_DIR is a configuration's sign-off folder (build/signoff/NAME), whose
timing/func/CORNER/setup.rpt and hold.rpt hold OpenSTA path reports. The
worst path of each report is the one with the least slack. A report that is
missing, or a path without a slack line, stops the script with an error.
"""
import re
import sys
from pathlib import Path


def paths(report):
    """Split an OpenSTA report into (slack_ps, text) for each path."""
    text = report.read_text()
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        match = re.search(r"(?m)^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not match:
            sys.exit(f"excerpt_paths: no slack line in a path of {report}")
        found.append((float(match.group(1)) * 1000.0, block.rstrip() + "\n"))
    if not found:
        sys.exit(f"excerpt_paths: no path in {report}")
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    signoff, title, output = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    lines = [
        f"{title}, from the sign-off's timing reports",
        f"({signoff.name}: timing/func/CORNER/setup.rpt and hold.rpt); see runs/runs.rst.",
        "Written by runs/excerpt_paths.py.",
        "",
    ]
    for corner in ("SS", "FF"):
        for check in ("setup", "hold"):
            report = signoff / "timing" / "func" / corner / f"{check}.rpt"
            if not report.is_file():
                sys.exit(f"excerpt_paths: {report} is missing")
            found = paths(report)
            slack, text = min(found, key=lambda item: item[0])
            lines.append(
                f"--- {check} at {corner}, functional mode: worst of {len(found)} "
                f"reported paths, slack {slack:+.1f} ps ---"
            )
            lines.append(text)
    output.write_text("\n".join(lines))
    print(f"excerpt_paths: wrote {output}")


if __name__ == "__main__":
    main()
