#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

TREE_NOTE = "# needs ::clock_tree_built set to 1 and /opt/signoff/sdc.tcl, because the port budgets follow the clock tree\n"
TREE_WORDS = re.compile(r"clock_tree_built|at_mean_arrival|mean_clock_arrival|signoff/sdc\.tcl")
DRIVING_CELL = re.compile(r"^\s*set_driving_cell\b")


def drop_driving_cells(lines):
    kept = []
    dropped = 0
    continued = False
    for line in lines:
        if continued or DRIVING_CELL.match(line):
            if not continued:
                dropped += 1
            continued = line.rstrip("\n").endswith("\\")
            continue
        kept.append(line)
    return kept, dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--no-driving-cell", action="store_true")
    args = parser.parse_args()

    source = Path(args.source)
    if not source.is_file():
        sys.exit(f"views_sdc: {source} is missing")
    lines = source.read_text().splitlines(keepends=True)
    if not lines:
        sys.exit(f"views_sdc: {source} is empty")

    # write_timing_model adds the clock port's driving cell into every arc of the model
    if args.no_driving_cell:
        lines, dropped = drop_driving_cells(lines)
        if dropped == 0:
            sys.exit(f"views_sdc: {source} has no set_driving_cell to drop")
        left = [line for line in lines if "set_driving_cell" in line.split("#")[0]]
        if left:
            sys.exit(f"views_sdc: set_driving_cell still in the result: {left[0].strip()}")
        print(f"views_sdc: dropped {dropped} set_driving_cell from {source}")

    if any(TREE_WORDS.search(line) for line in lines):
        lines.insert(0, TREE_NOTE)

    target = Path(args.target)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
