#!/usr/bin/env python3
"""The worst setup and hold path of each mode, as short excerpts of the sign-off timing reports.

Reads <timing>/<mode>/<corner>/setup.rpt and hold.rpt, as the sign-off command writes them, takes the
path with the least slack in each report, and prints the worst of the corners for each mode and check:
start and end points with their clocks, the path group, the first and last lines of the path and
the slack. A report that is missing, holds no path, or has a path without a slack line fails.
"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = ("setup", "hold")
KEPT_STEPS = 3


def paths(report):
    text = report.read_text()
    blocks = [block for block in re.split(r"(?m)^(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    found = []
    for block in blocks:
        match = re.search(r"(?m)^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not match:
            raise ValueError(f"{report}: a path without a slack line")
        found.append((float(match.group(1)), block))
    if not found:
        raise ValueError(f"{report}: no path")
    return found


def excerpt(block):
    lines = block.rstrip().splitlines()
    head = [line for line in lines[:8] if line.strip() and not line.startswith(("Fanout", "---"))]
    rule = [index for index, line in enumerate(lines) if line.startswith("---")]
    if len(rule) < 2:
        raise ValueError("a path without its table")
    steps = [line for line in lines[rule[0] + 1:] if re.search(r"[\^v] \S+ \(", line)]
    arrival = next(index for index, line in enumerate(lines) if "data arrival time" in line)
    data_steps = [line for line in lines[rule[0] + 1:arrival] if re.search(r"[\^v] \S+ \(", line)]
    kept = data_steps if len(data_steps) <= 2 * KEPT_STEPS else (
        data_steps[:KEPT_STEPS] + [f"   ... {len(data_steps) - 2 * KEPT_STEPS} steps left out ..."] + data_steps[-KEPT_STEPS:])
    tail = [line for line in lines[arrival:] if line.strip() and not line.startswith("---")]
    clock_steps = [index for index, line in enumerate(tail) if re.search(r"[\^v] \S+ \(", line)]
    if len(clock_steps) > 2 * KEPT_STEPS:
        first, last = clock_steps[KEPT_STEPS], clock_steps[-KEPT_STEPS]
        tail = tail[:first] + [f"   ... {last - first} clock steps left out ..."] + tail[last:]
    if not steps:
        raise ValueError("a path without steps")
    return head + [lines[rule[0] - 1], lines[rule[0]]] + kept + tail


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--run", required=True, help="the run's name, printed in the header")
    args = parser.parse_args()
    timing = Path(args.timing)
    out = [f"Worst setup and hold path of each mode, run {args.run}; written by scripts/path_excerpts.py from the",
           "sign-off timing reports (times in ns, capacitances in fF).", ""]
    try:
        for mode in MODES:
            for check in CHECKS:
                worst = None
                for corner in CORNERS:
                    report = timing / mode / corner / f"{check}.rpt"
                    if not report.is_file():
                        raise ValueError(f"no report {report}")
                    slack, block = min(paths(report), key=lambda item: item[0])
                    if worst is None or slack < worst[0]:
                        worst = (slack, corner, block)
                slack, corner, block = worst
                out.append(f"== {mode} {check}, worst at {corner}: slack {slack * 1000:+.1f} ps")
                out += excerpt(block)
                out.append("")
    except (ValueError, StopIteration) as error:
        print(f"FAIL {error}")
        print("path_excerpts: FAIL")
        return 1
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
