#!/usr/bin/env python3
"""Cells and connections of a functional ECO, cut from a resynthesized netlist.

The fan-in cone of every changed register is followed back from its D pin to
the registers and ports that the layout already has. Every cell met on the
way is new, and every net that it reads from a register or port is taken from
the layout's register or port of the same name. The output is a table that
the ECO stage reads.
"""

import argparse
import gzip
import re
import sys

FLOP = re.compile(r"^(DFFHQN|SDFH|DFFLQN|DHLx|DLLx|ICG)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class ConeError(Exception):
    pass


def liberty_outputs(paths):
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    if not outputs:
        raise ConeError("no cells in the Liberty files")
    return outputs


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = set()
    for kind, body in re.findall(r"^\s*(input|output)\s+(.*?);", text, re.M):
        for name in body.split(","):
            name = name.strip()
            match = re.match(r"\[(\d+):(\d+)\]\s*(\w+)", name)
            if match:
                high, low, base = int(match.group(1)), int(match.group(2)), match.group(3)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{base}[{bit}]")
            elif name:
                ports.add(name)
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        pins = {pin: net.lstrip("\\").strip() for pin, net in PIN.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise ConeError(f"{path}: no instances")
    return ports, instances


def cones(ports, instances, outputs, targets):
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            raise ConeError(f"no Liberty cell {cell} ({name})")
        for pin, net in pins.items():
            if pin in outputs[cell]:
                drivers[net] = (name, pin)

    cells = []
    seen = set()
    leaves = {}
    stack = []
    for target in targets:
        cell, pins = instances[target]
        if "D" not in pins:
            raise ConeError(f"{target} has no D pin")
        stack.append(pins["D"])
    while stack:
        net = stack.pop()
        if net in leaves:
            continue
        if net not in drivers:
            if net in ports:
                leaves[net] = ("port", net, "")
                continue
            raise ConeError(f"net {net} has no driver and is no port")
        name, pin = drivers[net]
        cell, pins = instances[name]
        if FLOP.match(cell) or cell.startswith("fake"):
            leaves[net] = ("register", name, pin)
            continue
        if name in seen:
            continue
        seen.add(name)
        cells.append(name)
        for other, other_net in pins.items():
            if other not in outputs[cell]:
                stack.append(other_net)
    return cells, leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="the resynthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the layout that takes the ECO")
    parser.add_argument("--register", action="append", required=True,
                        help="pattern of a changed register (regular expression, whole name)")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--flop-map", required=True, help="plain flop to scan flop, as PLAIN=SCAN,...")
    parser.add_argument("--prefix", required=True, help="start of the names of new gates and nets")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        outputs = liberty_outputs(args.liberty)
        ports, instances = read_netlist(args.netlist)
        layout_ports, layout = read_netlist(args.layout)
        flop_map = dict(item.split("=") for item in args.flop_map.split(","))

        patterns = [re.compile(pattern + r"$") for pattern in args.register]
        registers = sorted(name for name, (cell, _) in instances.items()
                           if FLOP.match(cell) and not cell.startswith("ICG"))
        targets = [name for name in registers if any(p.match(name) for p in patterns)]
        if not targets:
            raise ConeError("no register matches the patterns")
        for pattern in patterns:
            if not any(pattern.match(name) for name in targets):
                raise ConeError(f"no register matches {pattern.pattern}")
        unlisted = [name for name in registers if name not in layout and name not in targets]
        if unlisted:
            raise ConeError(f"registers new to the layout but not listed: {unlisted[:10]}")
        gone = [name for name, (cell, _) in layout.items()
                if FLOP.match(cell) and not cell.startswith(("ICG", "DLL")) and name not in instances]
        if gone:
            raise ConeError(f"registers of the layout missing from the netlist: {gone[:10]}")

        cells, leaves = cones(ports, instances, outputs, targets)
        taken = [name for name in cells if args.prefix + name.strip("_") in layout]
        if taken:
            raise ConeError(f"names of new gates already in the layout: {taken[:10]}")
        for net, (kind, name, pin) in leaves.items():
            if kind == "port" and name not in layout_ports:
                raise ConeError(f"port {name} is not in the layout")
            if kind == "register" and name not in layout and name not in targets:
                raise ConeError(f"register {name} is not in the layout")

        rows = []
        new_nets = {}

        def source_of(net):
            if net in leaves:
                kind, name, pin = leaves[net]
                return kind, name + ("/" + pin if pin else "")
            if net not in new_nets:
                new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
            return "new", new_nets[net]

        for name in targets:
            cell, pins = instances[name]
            status = "existing" if name in layout else "new"
            master = cell
            if status == "new":
                match = re.match(r"^(\w+?)(_ASAP7_75t_\w+)$", cell)
                if not match or match.group(1) not in flop_map:
                    raise ConeError(f"no scan twin for {cell}")
                master = flop_map[match.group(1)] + match.group(2)
            kind, source = source_of(pins["D"])
            rows.append(("register", name, master, status, "D", kind, source))
        for name in sorted(cells):
            cell, pins = instances[name]
            for pin, net in sorted(pins.items()):
                kind, source = source_of(net)
                rows.append(("cell", args.prefix + name.strip("_"), cell, "new", pin, kind, source))
    except (ConeError, OSError, ValueError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write("kind\tinstance\tmaster\tstatus\tpin\tfrom\tname\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    new_registers = sum(1 for name in targets if name not in layout)
    print(f"eco_cones: {len(targets)} registers ({new_registers} new), {len(cells)} cells, "
          f"{len(new_nets)} new nets, {len(leaves)} nets from the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
