#!/usr/bin/env python3
"""Write hold items of a change list for every endpoint that a sign-off run
found under a hold margin."""

import argparse
import hashlib
import json
import math
import shlex
import sys
from pathlib import Path

CORNERS = ("FF", "SS")
MARGIN_PS = 6.0
# slack  side  role  port  slack_ns  pin  startpoint
SLACK_FIELDS = 7
# the timing DEF, the SPEF and the database, in the order of the list
LAYOUT_KINDS = ("def", "spef", "odb")


class RunError(Exception):
    pass


def read_report(run_dir):
    path = run_dir / "report.json"
    if not path.is_file():
        raise RunError(f"missing file {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise RunError(f"{path}: {error}") from error
    try:
        slack = report["checks"]["slack"]
        figures = report["figures"]
    except (KeyError, TypeError) as error:
        raise RunError(f"{path}: no slack check or figures ({error})") from error
    if slack.get("status") not in ("pass", "fail"):
        raise RunError(f"{path}: the slack check ended as {slack.get('status')}, so its slacks are not whole")
    return figures


def read_hold_slacks(path):
    """Hold slack in ns of each endpoint in one sta.tsv, and the file's worst."""
    if not path.is_file():
        raise RunError(f"missing file {path}")
    slacks = {}
    worst = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3 and fields[1] == "min":
                worst = parse_ns(fields[2], path, number)
            if fields[0] != "slack":
                continue
            if len(fields) != SLACK_FIELDS or fields[1] not in ("min", "max"):
                raise RunError(f"{path}:{number}: cannot read '{line.strip()}'")
            if fields[1] != "min":
                continue
            value = parse_ns(fields[4], path, number)
            pin = fields[5]
            if not pin:
                raise RunError(f"{path}:{number}: slack without an endpoint")
            slacks[pin] = min(value, slacks.get(pin, value))
    if worst is None:
        raise RunError(f"{path}: no worst hold slack, the run did not finish this file")
    if not slacks:
        raise RunError(f"{path}: no hold slacks")
    if not math.isclose(min(slacks.values()), worst, abs_tol=1e-6):
        raise RunError(f"{path}: worst hold slack {worst} ns, but the endpoints' least is {min(slacks.values())} ns")
    return slacks, worst


def parse_ns(text, path, number):
    try:
        value = float(text)
    except ValueError:
        raise RunError(f"{path}:{number}: '{text}' is not a slack") from None
    if not math.isfinite(value):
        raise RunError(f"{path}:{number}: slack {text} is not finite")
    return value


def collect(run_dir, corners):
    figures = read_report(run_dir)
    timing = run_dir / "timing"
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
    if not modes:
        raise RunError(f"{timing}: no modes")
    worst_of = {}
    for mode in modes:
        for corner in corners:
            figure = figures.get(f"hold_slack_{mode}_{corner}_ns")
            if figure is None:
                raise RunError(f"{run_dir}: corner {corner} of mode {mode} has no hold figure in report.json")
            slacks, worst = read_hold_slacks(timing / mode / corner / "sta.tsv")
            if not math.isclose(worst, figure, abs_tol=1e-6):
                raise RunError(f"{timing / mode / corner}: worst hold slack {worst} ns, report.json has {figure} ns")
            for pin, value in slacks.items():
                if pin not in worst_of or value < worst_of[pin][0]:
                    worst_of[pin] = (value, mode, corner)
    return worst_of


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layout_files(layout):
    stem = layout.with_suffix("") if layout.suffix[1:] in LAYOUT_KINDS else layout
    return [stem.with_name(f"{stem.name}.{kind}") for kind in LAYOUT_KINDS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run_dir", type=Path, help="output folder of a sign-off run")
    parser.add_argument("-o", "--output", type=Path, required=True, help="change list to write")
    parser.add_argument("--margin-ps", type=float, default=MARGIN_PS, help="hold margin in ps")
    parser.add_argument("--corner", action="append", help="corner to read; FF and SS by default")
    parser.add_argument("--layout", type=Path,
                        help="the run's layout, such as build/tern_cfl/6_final; the sums of its DEF, SPEF and "
                             "database, which the ECO stage reads, go into the list")
    args = parser.parse_args()

    corners = args.corner or list(CORNERS)
    try:
        worst_of = collect(args.run_dir, corners)
        layout_sums = [(path, file_sha256(path)) for path in layout_files(args.layout)] if args.layout else []
    except (RunError, OSError) as error:
        print(f"eco_changes: error: {error}")
        return 1

    short = sorted((value, pin, mode, corner) for pin, (value, mode, corner) in worst_of.items()
                   if value * 1000 < args.margin_ps)
    command = " ".join(shlex.quote(word) for word in ["scripts/eco_changes.py", *sys.argv[1:]])
    lines = [f"# generated by {command}",
             f"# endpoints under {args.margin_ps:g} ps of hold slack at {' or '.join(corners)} in {args.run_dir}",
             "# the sign-off slack, mode and corner of each follow it"]
    for path, digest in layout_sums:
        lines.append(f"# start layout {path} sha256 {digest}")
    margin = f"{args.margin_ps:g}"
    for value, pin, mode, corner in short:
        lines.append(f"hold {pin} {margin}  # {value * 1000:.1f} ps, {mode} {corner}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"eco_changes: {len(short)} of {len(worst_of)} endpoints under {margin} ps, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
