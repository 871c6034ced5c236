#!/usr/bin/env python3
"""Hold the gate copies of each bit slice to one clock net in a layout's DEF."""

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from deflib import LayoutError, read_def  # noqa: E402

COLUMNS = ["gate", "copy", "bus", "slice", "registers", "x", "y"]


def read_copies(path):
    """Copies of the sliced buses, by group and slice.

    A bus whose registers stand behind more than one copy was sliced; a
    narrow bus behind a single gate is left on the tree.
    """
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or list(rows[0].keys()) != COLUMNS:
        raise LayoutError(f"{path}: expected the columns {' '.join(COLUMNS)}")
    by_bus = defaultdict(list)
    for row in rows:
        by_bus[row["bus"]].append(row)
    slices = defaultdict(list)
    for bus, members in by_bus.items():
        if len(members) < 2:
            continue
        for row in members:
            group = "emit" if row["gate"].startswith("u_emit.") else "pipeline"
            slices[(group, int(row["slice"]))].append((row["copy"].replace("\\", ""), bus))
    if not slices:
        raise LayoutError(f"{path}: no sliced bus")
    return slices


def clock_nets(design):
    """The net on each instance's CLK pin."""
    nets = {}
    for name, connections in design.nets.items():
        for instance, pin in connections:
            if pin == "CLK":
                nets[instance] = name
    return nets


def check(design, slices):
    nets = clock_nets(design)
    failures = []
    copies = 0
    for key in sorted(slices):
        members = slices[key]
        on = defaultdict(list)
        for copy, bus in members:
            if copy not in design.components:
                failures.append(f"{key[0]} slice {key[1]}: copy {copy} is not in the layout")
                continue
            if copy not in nets:
                failures.append(f"{key[0]} slice {key[1]}: copy {copy} has no clock net")
                continue
            on[nets[copy]].append(copy)
            copies += 1
        if len(on) > 1:
            parts = "; ".join(f"{net}: {', '.join(sorted(names))}" for net, names in sorted(on.items()))
            failures.append(f"{key[0]} slice {key[1]}: copies on {len(on)} nets ({parts})")
        elif on:
            print(f"{key[0]} slice {key[1]}: {len(members)} copies on {next(iter(on))}")
    return copies, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--copies", required=True, help="gate copies of the placement (place.gate_copies.tsv)")
    args = parser.parse_args()
    try:
        design = read_def(args.def_file)
        slices = read_copies(args.copies)
    except (LayoutError, OSError) as error:
        print(f"FAIL slices: {error}")
        print("summary: could not be read")
        return 1
    copies, failures = check(design, slices)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"summary: {len(failures)} of {len(slices)} slices not on one clock net")
        return 1
    print(f"summary: {len(slices)} slices, {copies} copies, each slice on one clock net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
