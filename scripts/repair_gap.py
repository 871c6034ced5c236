#!/usr/bin/env python3
"""Compare the hold slack that a repair stage saw at each endpoint with sign-off's."""

import argparse
import csv
import math
import sys
from pathlib import Path

# flow scene -> sign-off mode and corner
SCENES = {"fast": ("func", "FF"), "slow": ("func", "SS"), "shift_fast": ("shift", "FF"), "shift_slow": ("shift", "SS")}
PERCENTILES = (50, 90, 99, 99.9, 100)


class GapError(Exception):
    pass


def read_stage(path):
    slacks = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames != ["scene", "endpoint", "slack_ps"]:
            raise GapError(f"{path}: unexpected columns {rows.fieldnames}")
        for line, row in enumerate(rows, start=2):
            if row["scene"] not in SCENES:
                raise GapError(f"{path}:{line}: unknown scene {row['scene']}")
            try:
                slacks[(row["scene"], row["endpoint"])] = float(row["slack_ps"])
            except (TypeError, ValueError):
                raise GapError(f"{path}:{line}: cannot read {row}") from None
    if not slacks:
        raise GapError(f"{path}: no endpoints")
    return slacks


def read_signoff(path):
    """Hold slack by endpoint from sign-off's table of one mode and corner, in ps."""
    slacks = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) < 7:
                raise GapError(f"{path}:{line_number}: cannot read {line.strip()}")
            if fields[2] not in ("hold", "output hold"):
                continue
            try:
                slacks[fields[5].replace("\\", "")] = float(fields[4]) * 1000.0
            except ValueError:
                raise GapError(f"{path}:{line_number}: cannot read {line.strip()}") from None
    if not slacks:
        raise GapError(f"{path}: no hold slack rows")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, math.ceil(share / 100.0 * len(ordered)) - 1))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage_file", help="reports/STAGE.hold_endpoints.tsv of the flow")
    parser.add_argument("signoff_timing", help="sign-off's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--near", type=float, default=20.0,
                        help="also give the gap over endpoints that the stage saw below this slack, in ps")
    args = parser.parse_args()

    try:
        stage = read_stage(args.stage_file)
        print("scene\tendpoints\tmatched\tset\tcount\t" + "\t".join(f"p{p:g}" for p in PERCENTILES))
        for scene, (mode, corner) in SCENES.items():
            signoff = read_signoff(Path(args.signoff_timing) / mode / corner / "sta.tsv")
            pairs = [(slack, signoff[end]) for (name, end), slack in stage.items() if name == scene and end in signoff]
            total = sum(1 for name, _ in stage if name == scene)
            if not pairs:
                raise GapError(f"scene {scene}: no endpoint matches sign-off's")
            for label, chosen in (("all", pairs), (f"below {args.near:g}", [p for p in pairs if p[0] < args.near])):
                gaps = [flow - reference for flow, reference in chosen]
                figures = "\t".join(f"{percentile(gaps, p):.2f}" for p in PERCENTILES) if gaps else "\t".join("-" for _ in PERCENTILES)
                print(f"{scene}\t{total}\t{len(pairs)}\t{label}\t{len(gaps)}\t{figures}")
    except (OSError, GapError) as error:
        print(f"repair_gap: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
