#!/usr/bin/env python3
"""Check the hand-off views of a block against its final DEF and against each other."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("fast", "typical", "slow")
MODES = {"func": {"clk": 969.7, "clk_reg": 5000.0}, "shift": {"clk": 10000.0, "clk_reg": 10000.0}}
SUPPLIES = {"VDD", "VSS"}


class ViewError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise ViewError(f"missing {path}")
    return path.read_text()


def def_outline(text):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and pins):
        raise ViewError("DEF without units, die area or pins")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    names = set(re.findall(r"^\s*- (\S+) \+ NET", pins.group(1), re.M))
    return (x1 - x0, y1 - y0), {name.replace("\\", "") for name in names}


def lef_outline(text, top):
    macro = re.search(rf"^MACRO {re.escape(top)}\b(.*?)^END {re.escape(top)}\b", text, re.S | re.M)
    if not macro:
        raise ViewError(f"LEF has no macro {top}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size or "CLASS BLOCK" not in body:
        raise ViewError("LEF macro without SIZE or CLASS BLOCK")
    names = set(re.findall(r"^\s*PIN (\S+)", body, re.M))
    return (float(size.group(1)), float(size.group(2))), names


PIN_HEADER = re.compile(r'^\s*(pg_pin|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*{', re.M)
BRACE = re.compile(r"[{}]")


def pin_groups(text, top):
    """Kind (pin or pg_pin) and text of each pin group of the cell, by name, found by brace counting."""
    start = re.search(rf'cell\s*\(\s*"?{re.escape(top)}"?\s*\)\s*{{', text)
    if not start:
        raise ViewError(f"Liberty has no cell {top}")
    groups = {}
    index = start.end()
    while header := PIN_HEADER.search(text, index):
        depth = 1
        for brace in BRACE.finditer(text, header.end()):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                break
        if depth:
            raise ViewError(f"pin {header.group(2)} is not closed")
        groups[header.group(2)] = (header.group(1), text[header.start():brace.end()])
        index = brace.end()
    return groups


def pin_group(groups, name):
    kind, group = groups.get(name, (None, None))
    if kind != "pin":
        raise ViewError(f"Liberty has no pin {name}")
    return group


def first_value(table):
    match = re.search(r'values\s*\(\s*"\s*([-\d.eE+]+)', table)
    if not match:
        raise ViewError("timing table without values")
    return float(match.group(1))


def clock_to_output(groups, outputs):
    """Least clock-to-output delay of clk over the outputs, first table entry."""
    least = None
    for name in outputs:
        group = pin_group(groups, name)
        for timing in re.finditer(r'timing\s*\(\s*\)\s*{(.*?)cell_rise\s*\([^)]*\)\s*{([^}]*)}', group, re.S):
            head = timing.group(1)
            if 'related_pin : "clk"' in head and "rising_edge" in head:
                value = first_value(timing.group(2))
                least = value if least is None else min(least, value)
    if least is None:
        raise ViewError("no clock-to-output arc from clk")
    return least


def minimum_period(groups):
    group = pin_group(groups, "clk")
    match = re.search(r"timing_type : minimum_period;.*?values\s*\(\s*\"([\d.]+)", group, re.S)
    if not match:
        raise ViewError("clk has no minimum_period")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view_dir")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    folder = Path(args.view_dir)
    top = args.top
    failures = []

    def check(ok, label, detail):
        print(f"{'ok  ' if ok else 'FAIL'} {label}: {detail}")
        if not ok:
            failures.append(label)

    try:
        die, def_pins = def_outline(read(folder / f"{top}.def"))
        size, lef_pins = lef_outline(read(folder / f"{top}.lef"), top)
        check(all(abs(a - b) < 0.001 for a, b in zip(size, die)), "LEF size",
              f"{size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")
        check(lef_pins == def_pins, "LEF pins",
              f"{len(lef_pins)} pins, DEF {len(def_pins)}, differing {sorted(lef_pins ^ def_pins)[:4]}")

        signals = def_pins - SUPPLIES
        outputs = sorted(name for name in signals if name.startswith(("rec_", "upd_ready", "reg_ack", "reg_rdata")))
        delays = {}
        for corner in CORNERS:
            text = read(folder / f"{top}_{corner}.lib")
            groups = pin_groups(text, top)
            lib_signals = {name for name, (kind, _) in groups.items() if kind == "pin"}
            check(lib_signals == signals, f"{corner} pins",
                  f"{len(lib_signals)} signal pins, DEF {len(signals)}, differing {sorted(lib_signals ^ signals)[:4]}")
            clocks = [name for name in ("clk", "clk_reg") if "clock : true" in pin_group(groups, name)]
            check(len(clocks) == 2, f"{corner} clocks", f"clock pins {clocks}")
            delays[corner] = clock_to_output(groups, outputs)
            if corner == "slow":
                period = minimum_period(groups)
                check(period <= MODES["func"]["clk"], "slow minimum period",
                      f"{period:.1f} ps against {MODES['func']['clk']} ps")
        # a model written with other corners loaded takes the slow delays
        ordered = delays["fast"] < delays["typical"] < delays["slow"]
        check(ordered, "corner order", "clock-to-output " + ", ".join(f"{c} {delays[c]:.1f} ps" for c in CORNERS))

        for mode, periods in MODES.items():
            text = read(folder / f"{top}_{mode}.sdc")
            found = {}
            for name, period in re.findall(r"create_clock -name (\S+) -period ([\d.]+)", text):
                found[name] = float(period)
            check(found == periods, f"{mode} constraints", f"clocks {found}")
    except (ViewError, OSError, ValueError) as error:
        print(f"FAIL could not check the views in {folder}: {error}")
        return 1

    if failures:
        print(f"view check: {len(failures)} failed ({', '.join(failures)})")
        return 1
    print("view check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
