#!/usr/bin/env python3
"""Hold the clock arrivals written by clock_arrivals.tcl to the clock targets."""

import argparse
import re
import statistics
import sys

MAX_INSERTION_PS = 320.0
MACRO_LEAD_PS = (50.0, 150.0)
SLOT_MACRO = "fakeram7_256x256"
SLOT_MACROS = 8
CLOCKS = ("clk", "clk_reg")
UNITS_PS = {"ps": 1.0, "ns": 1000.0}

SINK = re.compile(r"^sink (flop|latch|macro) (\S+) (-?[\d.]+) (-?[\d.]+) (\S+)$")
CLOCK = re.compile(r"^clock (\S+) period ([\d.]+) propagated ([01])$")
END = re.compile(r"^end (\S+) sinks (\d+)$")
HEADER = re.compile(r"^(design|source|parasitics|corner|unit) (.+)$")


class ReportError(Exception):
    pass


def read_report(path):
    header = {}
    clocks = {}
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, start=1):
            line = raw.strip()
            if not line:
                continue
            where = f"{path}:{number}"
            sink = SINK.match(line)
            if sink:
                if current is None:
                    raise ReportError(f"{where}: sink outside a clock section")
                kind, master, early, late, pin = sink.groups()
                current["sinks"].append({"kind": kind, "master": master, "early": float(early),
                                         "late": float(late), "pin": pin})
                continue
            clock = CLOCK.match(line)
            if clock:
                if current is not None:
                    raise ReportError(f"{where}: clock {clock.group(1)} opens inside {current['name']}")
                name = clock.group(1)
                if name in clocks:
                    raise ReportError(f"{where}: clock {name} appears twice")
                current = {"name": name, "period": float(clock.group(2)),
                           "propagated": clock.group(3) == "1", "sinks": [], "closed": False}
                clocks[name] = current
                continue
            end = END.match(line)
            if end:
                if current is None or end.group(1) != current["name"]:
                    raise ReportError(f"{where}: end of {end.group(1)} without its clock line")
                if int(end.group(2)) != len(current["sinks"]):
                    raise ReportError(f"{where}: {end.group(1)} closes with {end.group(2)} sinks, "
                                      f"{len(current['sinks'])} were listed")
                current["closed"] = True
                current = None
                continue
            field = HEADER.match(line)
            if field and current is None:
                header[field.group(1)] = field.group(2)
                continue
            raise ReportError(f"{where}: cannot read '{line}'")
    if current is not None:
        raise ReportError(f"{path}: clock {current['name']} has no end line")

    missing = [key for key in ("design", "source", "parasitics", "corner", "unit") if key not in header]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)} line")
    if header["unit"] not in UNITS_PS:
        raise ReportError(f"{path}: unit {header['unit']} is neither ps nor ns")
    scale = UNITS_PS[header["unit"]]
    for name in CLOCKS:
        if name not in clocks:
            raise ReportError(f"{path}: no section for clock {name}")
    for section in clocks.values():
        for sink in section["sinks"]:
            sink["early"] *= scale
            sink["late"] *= scale
    return header, clocks


def check(header, clocks):
    failures = []
    lines = []

    if header["corner"] != "SS":
        failures.append(f"corner {header['corner']}, not SS")
    for name in CLOCKS:
        if not clocks[name]["propagated"]:
            failures.append(f"{name} is ideal, so its arrivals are no measure of a tree")

    main = clocks["clk"]["sinks"]
    flops = [s for s in main if s["kind"] == "flop"]
    macros = [s for s in main if s["kind"] == "macro"]
    slots = [s for s in macros if s["master"] == SLOT_MACRO]
    if not flops:
        raise ReportError("no flops on clk")
    if len(slots) != SLOT_MACROS:
        failures.append(f"{len(slots)} {SLOT_MACRO} clock pins on clk, expected {SLOT_MACROS}")

    # insertion delay
    latest = max(main, key=lambda s: s["late"])
    late_flops = [s["late"] for s in flops]
    lines.append(f"clk flops: {len(flops)}, arrival {min(late_flops):.1f} to {max(late_flops):.1f} ps, "
                 f"mean {statistics.mean(late_flops):.1f} ps")
    lines.append(f"clk latest sink: {latest['pin']} ({latest['kind']}) at {latest['late']:.1f} ps "
                 f"(limit {MAX_INSERTION_PS:.0f})")
    if latest["late"] > MAX_INSERTION_PS:
        failures.append(f"insertion delay {latest['late']:.1f} ps at {latest['pin']}, above {MAX_INSERTION_PS:.0f}")

    # macro lead
    mean_flop = statistics.mean(late_flops)
    leads = []
    for sink in sorted(macros, key=lambda s: s["pin"]):
        lead = mean_flop - sink["late"]
        judged = sink["master"] == SLOT_MACRO
        inside = MACRO_LEAD_PS[0] <= lead <= MACRO_LEAD_PS[1]
        mark = ("ok" if inside else "FAIL") if judged else "--"
        lines.append(f"  {mark:4} {sink['pin']:40} arrival {sink['late']:7.1f} ps  lead {lead:7.1f} ps")
        if judged:
            leads.append(lead)
            if not inside:
                failures.append(f"{sink['pin']} leads the flops by {lead:.1f} ps, outside "
                                f"{MACRO_LEAD_PS[0]:.0f} to {MACRO_LEAD_PS[1]:.0f}")

    register = clocks["clk_reg"]["sinks"]
    if register:
        lines.append(f"clk_reg sinks: {len(register)}, arrival {min(s['late'] for s in register):.1f} to "
                     f"{max(s['late'] for s in register):.1f} ps")

    lead_text = f"{min(leads):.1f} to {max(leads):.1f} ps" if leads else "none"
    summary = (f"clk insertion max {latest['late']:.1f} ps (limit {MAX_INSERTION_PS:.0f}), slot macro lead "
               f"{lead_text} (limits {MACRO_LEAD_PS[0]:.0f} to {MACRO_LEAD_PS[1]:.0f}), {len(flops)} flops, "
               f"parasitics: {header['parasitics']}")
    return failures, lines, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        header, clocks = read_report(args.report)
        failures, lines, summary = check(header, clocks)
    except (OSError, ReportError, ValueError) as error:
        print(f"FAIL could not check the clock arrivals: {error}")
        print(f"summary: no figures, {error}")
        return 1
    print(f"source: {header['source']}")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"summary: {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
