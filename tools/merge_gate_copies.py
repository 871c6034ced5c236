#!/usr/bin/env python3
"""Copy a flat netlist with each copy of a clock gate merged back into its gate.

The placement copies clock gates by bit slice (NAME_sK_N beside NAME). A
copy is merged only if it has its gate's cell and takes the same clock,
enable and test enable as the gate, or nets of one logic form; its registers
then take the gate's output net. Anything else stops the script.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
COPY = re.compile(r"^(.*)_s\d+_\d+$")
OUTPUTS = ("Y", "GCLK", "QN", "Q", "CON", "SN")
GATE_INPUTS = ("CLK", "ENA", "SE")


def plain(name):
    return name.strip().lstrip("\\")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.span())
        for pin in OUTPUTS:
            if pin in pins:
                driver[pins[pin]] = (cell, pins)

    # A net's form: the function of its driver over the forms of its inputs,
    # with buffers and pairs of inverters passed through, so that two nets
    # of one form carry one value. A register's output, and any net past a
    # few levels, stands for itself.
    def form(net, depth=0):
        cell, pins = driver.get(net, ("", {}))
        kind = re.sub(r"x\w*_ASAP7.*$", "", cell)
        if not cell or depth > 4 or "CLK" in pins:
            return net
        if kind in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            return form(pins["A"], depth)
        if kind == "INV":
            inner, inner_pins = driver.get(pins["A"], ("", {}))
            if inner.startswith("INV"):
                return form(inner_pins["A"], depth)
        inputs = tuple(sorted((pin, form(value, depth + 1)) for pin, value in pins.items()
                              if pin not in OUTPUTS))
        return (kind, inputs)

    renames = {}
    removed = []
    for name, (cell, pins, span) in instances.items():
        found = COPY.match(name)
        if not found or "GCLK" not in pins or found.group(1) not in instances:
            continue
        gate_cell, gate_pins, _ = instances[found.group(1)]
        if gate_cell != cell:
            sys.exit(f"merge_gate_copies: {name} is {cell}, its gate {found.group(1)} is {gate_cell}")
        for pin in GATE_INPUTS:
            if form(pins.get(pin)) != form(gate_pins.get(pin)):
                sys.exit(f"merge_gate_copies: {name} takes {pin} from {pins.get(pin)}, "
                         f"its gate {found.group(1)} from {gate_pins.get(pin)}")
        renames[pins["GCLK"]] = gate_pins["GCLK"]
        removed.append(span)
    if not removed:
        sys.exit(f"merge_gate_copies: no copy of a clock gate in {args.netlist}")

    for start, end in sorted(removed, reverse=True):
        text = text[:start] + text[end:]

    def rename(match):
        net = plain(match.group(2))
        if net not in renames:
            return match.group(0)
        new = renames[net]
        if not re.fullmatch(r"\w+", new):
            new = "\\" + new + " "
        return f".{match.group(1)}({new})"

    text = PIN.sub(rename, text)
    with open(args.output, "w") as out:
        out.write(text)
    print(f"merge_gate_copies: {len(removed)} copies of clock gates merged")


if __name__ == "__main__":
    main()
