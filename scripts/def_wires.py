#!/usr/bin/env python3
"""Compare the nets, special nets and components of two DEF files of one design."""

import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
FILL_MASTERS = r"^(FILLER|DECAP)"
SHOWN = 20


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def statements(handle, path):
    """Yields (section, words) for each statement, with section None outside
    COMPONENTS, NETS and SPECIALNETS."""
    section = None
    buffer = []
    start = 0
    for number, line in enumerate(handle, start=1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if not buffer and stripped.split()[0] == "END":
            if section and stripped.split()[1:2] == [section]:
                yield section, ["END"]
                section = None
            elif section:
                raise DefError(f"{path}:{number}: '{stripped}' inside {section}")
            continue
        if not buffer:
            start = number
        buffer.append(stripped)
        if not stripped.endswith(";"):
            continue
        words = " ".join(buffer).split()
        buffer = []
        if section is None and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
            yield section, ["BEGIN"]
            continue
        if section is not None and words[0] != "-":
            raise DefError(f"{path}:{start}: cannot read '{' '.join(words)[:80]}' in {section}")
        yield section, words
    if buffer or section:
        raise DefError(f"{path}: ends inside {section or 'a statement'}")


def read_net(words, path):
    """Connections, attributes and the digest and count of the wire segments."""
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise DefError(f"{path}: net {name} has a connection that cannot be read")
        connections.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    attributes = []
    segments = []
    current = None
    for word in words[index:]:
        if current is None and word in WIRING:
            attributes.append(word)
            current = []
            continue
        if current is None:
            attributes.append(word)
        elif word == "NEW":
            segments.append(" ".join(current))
            current = []
        else:
            current.append(word)
    if current:
        segments.append(" ".join(current).rstrip(" ;"))
    if attributes and attributes[-1] == ";":
        attributes.pop()
    digest = hashlib.sha1("\n".join(sorted(segments)).encode()).hexdigest()
    return name, (tuple(sorted(connections)), tuple(attributes), digest, len(segments), tuple(sorted(segments)))


def read_component(words, path):
    name = unescape(words[1])
    if len(words) < 4:
        raise DefError(f"{path}: component {name} has no master")
    text = " ".join(words)
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    where = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
    return name, (words[2], where)


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise DefError(f"missing file {path}")
    found = {"COMPONENTS": {}, "NETS": {}, "SPECIALNETS": {}}
    seen = set()
    with open(path) as handle:
        for section, words in statements(handle, path):
            if section is None or words[0] in ("BEGIN", "END"):
                if words and words[0] == "BEGIN":
                    seen.add(section)
                continue
            if section == "COMPONENTS":
                name, value = read_component(words, path)
            else:
                name, value = read_net(words, path)
            if name in found[section]:
                raise DefError(f"{path}: {section} lists {name} twice")
            found[section][name] = value
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            raise DefError(f"{path}: no {section} section")
    return found


def compare_nets(old, new):
    changed = {}
    for name in sorted(old.keys() & new.keys()):
        before, after = old[name], new[name]
        what = []
        if before[0] != after[0]:
            what.append("pins")
        if before[1] != after[1]:
            what.append("attributes")
        if before[2] != after[2]:
            what.append("wires")
        if what:
            changed[name] = what
    added = sorted(new.keys() - old.keys())
    removed = sorted(old.keys() - new.keys())
    return changed, added, removed


def compare_components(old, new, fill):
    added = sorted(new.keys() - old.keys())
    removed = sorted(old.keys() - new.keys())
    moved = sorted(name for name in old.keys() & new.keys() if old[name][1] != new[name][1])
    resized = sorted(name for name in old.keys() & new.keys() if old[name][0] != new[name][0])

    def split(names, table):
        cells = [name for name in names if not fill.search(table[name][0])]
        return cells, len(names) - len(cells)

    return {"added": split(added, new), "removed": split(removed, old),
            "moved": split(moved, new), "resized": split(resized, new)}


def piece_names(piece):
    """The layer and via names of a routing piece, without its points and
    the RECT and MASK keywords."""
    names = []
    for word in piece.split():
        if word in ("(", ")", "*", "RECT", "MASK", ";") or re.fullmatch(r"-?\d+", word):
            continue
        names.append(word)
    return names


def moved_layers(before, after):
    """Names in the routing pieces that a net lost or gained."""
    old, new = Counter(before[4]), Counter(after[4])
    names = set()
    for piece in list((old - new).elements()) + list((new - old).elements()):
        names.update(piece_names(piece))
    return names


def read_allowed(path):
    path = Path(path)
    if not path.is_file():
        raise DefError(f"missing file {path}")
    names = set()
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if len(line.split()) != 1:
            raise DefError(f"{path}: cannot read '{line}', one net name a line")
        names.add(unescape(line))
    return names


def listing(label, names, extra=""):
    for name in names[:SHOWN]:
        print(f"{label}: {name}{extra}")
    if len(names) > SHOWN:
        print(f"{label}: ... and {len(names) - SHOWN} more")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF before the change")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--allowed", help="nets that may change, one a line; any other change fails")
    parser.add_argument("--neighbours-on", nargs="+", metavar="NAME", default=[],
                        help="layers and vias on which a net outside the list may change its wire alone, "
                             "as the router moves a neighbour")
    parser.add_argument("--fill", default=FILL_MASTERS, help="masters counted as fill (regular expression)")
    args = parser.parse_args()

    try:
        before = read_def(args.before)
        after = read_def(args.after)
        allowed = read_allowed(args.allowed) if args.allowed else None
    except (DefError, OSError, ValueError) as error:
        print(f"def_wires: error: {error}")
        return 2

    changed, added, removed = compare_nets(before["NETS"], after["NETS"])
    special, special_added, special_removed = compare_nets(before["SPECIALNETS"], after["SPECIALNETS"])
    components = compare_components(before["COMPONENTS"], after["COMPONENTS"], re.compile(args.fill))
    wired = [name for name, what in changed.items() if "wires" in what]

    print(f"nets: {len(before['NETS'])} before, {len(after['NETS'])} after")
    print(f"nets changed: {len(changed)} ({len(wired)} with other wires), added: {len(added)}, "
          f"removed: {len(removed)}, unchanged: {len(before['NETS']) - len(changed) - len(removed)}")
    print(f"special nets changed: {len(special)}, added: {len(special_added)}, removed: {len(special_removed)}")
    for kind in ("added", "removed", "moved", "resized"):
        cells, fill = components[kind]
        print(f"components {kind}: {len(cells)} cells, {fill} fill")
    listing("changed net", [f"{name} ({', '.join(changed[name])})" for name in changed])
    listing("added net", added)
    listing("removed net", removed)
    listing("changed special net", [f"{name} ({', '.join(special[name])})" for name in special])
    for kind in ("added", "removed", "moved", "resized"):
        table = after if kind != "removed" else before
        listing(f"{kind} component", [f"{name} {table['COMPONENTS'][name][0]}" for name in components[kind][0]])

    if allowed is None:
        return 0
    unknown = sorted(name for name in allowed if name not in before["NETS"] and name not in after["NETS"])
    if unknown:
        listing("allowed net in neither DEF", unknown)
        print(f"def_wires: FAIL {len(unknown)} allowed nets are in neither DEF")
        return 1
    outside = sorted(name for name in list(changed) + added + removed if name not in allowed)
    neighbours = []
    if args.neighbours_on:
        for name in outside:
            if changed.get(name) == ["wires"]:
                names = moved_layers(before["NETS"][name], after["NETS"][name])
                if names <= set(args.neighbours_on):
                    neighbours.append(f"{name} ({', '.join(sorted(names))})")
        moved = {entry.split()[0] for entry in neighbours}
        outside = [name for name in outside if name not in moved]
        listing("moved neighbour", neighbours)
    listing("changed outside the allowed list", outside)
    bad_special = sorted(special) + special_added + special_removed
    if outside or bad_special:
        print(f"def_wires: FAIL {len(outside)} nets outside the {len(allowed)} allowed ones changed, "
              f"{len(bad_special)} special nets changed")
        return 1
    unchanged = len(before["NETS"]) - len(changed) - len(removed)
    moved_text = f" and {len(neighbours)} neighbours moved on {' '.join(args.neighbours_on)}" if args.neighbours_on else ""
    print(f"def_wires: PASS every change is on the {len(allowed)} allowed nets{moved_text}, {unchanged} nets unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
