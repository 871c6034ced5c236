#!/usr/bin/env python3
"""Trace the scan chains of a netlist and compare their order with a chain file or another netlist."""

import argparse
import re
import sys

from scan_chains import CHAINS, ChainError, read_chains

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DLL")
LINK_CELL = re.compile(r"^(BUF|INV|HB\d)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    loads = {}
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.lstrip("\\").strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    if not cells:
        raise ChainError(f"{path}: no instances")
    return cells, loads


def reaches_chain(cells, loads, net, chain, depth=8):
    """Whether a net leads through link cells alone to a scan input or the chain's port."""
    if net == f"scan_out[{chain}]":
        return True
    if depth == 0:
        return False
    for name, pin in loads.get(net, []):
        cell = cells[name][0]
        if (SCAN_FLOP.match(cell) and pin == "SI") or (LATCH.match(cell) and pin == "D"):
            return True
        if LINK_CELL.match(cell) and pin == "A" and reaches_chain(cells, loads, cells[name][1].get("Y"), chain, depth - 1):
            return True
    return False


def trace(cells, loads, chain):
    """Elements of one chain from scan_in[chain], in order."""
    order = []
    net = f"scan_in[{chain}]"
    seen = set()
    while net != f"scan_out[{chain}]":
        if net in seen:
            raise ChainError(f"chain {chain} loops at {net}")
        seen.add(net)
        steps = []
        for name, pin in loads.get(net, []):
            cell = cells[name][0]
            if (SCAN_FLOP.match(cell) and pin == "SI") or (LATCH.match(cell) and pin == "D"):
                steps.append((name, "QN" if SCAN_FLOP.match(cell) else "Q", True))
            elif LINK_CELL.match(cell) and pin == "A" and reaches_chain(cells, loads, cells[name][1].get("Y"), chain):
                steps.append((name, "Y", False))
        if not steps:
            raise ChainError(f"chain {chain} ends at {net} after {len(order)} elements")
        if len(steps) > 1:
            raise ChainError(f"chain {chain} forks at {net} into {[step[0] for step in steps]}")
        name, pin, element = steps[0]
        if element:
            order.append(name)
        net = cells[name][1].get(pin)
        if net is None:
            raise ChainError(f"chain {chain}: {name} has no {pin}")
    return order


def chains_of(path):
    cells, loads = read_netlist(path)
    return {chain: trace(cells, loads, chain) for chain in range(CHAINS)}


def differ(first, second):
    return [chain for chain in range(CHAINS) if first[chain] != second[chain]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain file whose order the netlist must have")
    parser.add_argument("--same-as", help="netlist whose chains must be the same")
    args = parser.parse_args()

    try:
        traced = chains_of(args.netlist)
        compared = []
        if args.chains:
            rows = read_chains(args.chains)
            listed = {chain: [name for _, name, _ in sorted(rows[chain])] for chain in rows}
            wrong = differ(traced, listed)
            if wrong:
                raise ChainError(f"chains {' '.join(map(str, wrong))} of {CHAINS} differ from {args.chains}")
            compared.append("the chain file")
        if args.same_as:
            other = chains_of(args.same_as)
            wrong = differ(traced, other)
            if wrong:
                raise ChainError(f"chains {' '.join(map(str, wrong))} of {CHAINS} differ from {args.same_as}")
            compared.append(args.same_as)
        if not compared:
            raise ChainError("nothing to compare with")
    except (OSError, ChainError) as error:
        print(f"scan_order: {error}")
        print(f"summary: {error}")
        return 1
    lengths = sorted(len(order) for order in traced.values())
    print(f"summary: {CHAINS} chains of {lengths[0]} to {lengths[-1]} elements in the order of {' and '.join(compared)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
