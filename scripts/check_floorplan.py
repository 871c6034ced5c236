#!/usr/bin/env python3
"""Hold a placed or routed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from deflib import LayoutError, read_def, read_lef_sizes  # noqa: E402

# floorplan targets of the plan
ASPECT_RATIO = 1.3
ASPECT_TOLERANCE = 0.05
UTILIZATION_PCT = {"base": 44.0, "revb": 48.0}
UTILIZATION_TOLERANCE_PCT = 1.0
PIN_BAND_UM = (90.0, 176.0)
ROW_HEIGHT_UM = 0.27
PIN_TRACK_PITCH_UM = 0.048
SIDES = [
    ("upd_", "west"),
    ("rec_", "east"),
    ("crd_", "east"),
    ("reg_", "north"),
    ("clk", "south"),
    ("rst_", "south"),
    ("scan_", "south"),
    ("test_", "south"),
]
NORTH_ORIENTS = {"N", "FN"}
SOUTH_ORIENTS = {"S", "FS"}
SLOT_MACRO = "fakeram7_256x256"
LIST_MACRO = "fakeregfile_128x64"
CHAINS = 8
CHAIN_SPREAD = 0.02
TOP_SIGNAL_LAYER = 7
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q"}
SYNC_FIRST = re.compile(r"sync\w*[./]capture")


class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, ok, label, detail):
        state = "ok  " if ok else "FAIL"
        self.lines.append(f"{state} {label}: {detail}")
        if not ok:
            self.failures.append(label)


def lef_files():
    platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef"
    files = sorted(Path(platform).glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    files.append(Path(platform) / f"{SLOT_MACRO}.lef")
    files.append(Path(platform) / f"{LIST_MACRO}.lef")
    return files


def check_outline(design, report):
    x0, y0, x1, y1 = design.core()
    width = x1 - x0
    height = y1 - y0
    ratio = height / width
    report.check(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE, "outline",
                 f"core {width:.2f} x {height:.2f} um, height/width {ratio:.3f} (target {ASPECT_RATIO})")


# A later revision gives the north neighbour a strip: the core keeps its
# west, south and east edges, and the north edge moves south by whole rows,
# at least far enough to raise utilization from the base revision's target
# to this one's.
def check_strip(design, base, revision, report):
    x0, y0, x1, y1 = design.core()
    bx0, by0, bx1, by1 = base.core()
    kept = all(abs(a - b) < 0.001 for a, b in ((x0, bx0), (y0, by0), (x1, bx1)))
    strip = by1 - y1
    needed = (by1 - by0) * (1 - UTILIZATION_PCT["base"] / UTILIZATION_PCT[revision])
    rows = strip / ROW_HEIGHT_UM
    whole = abs(rows - round(rows)) < 0.001
    report.check(kept and whole and strip >= needed - 0.0005, "outline",
                 f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, north edge {strip:.2f} um ({rows:.2f} rows) south of "
                 f"the base revision's, at least {needed:.2f} um needed, other edges {'kept' if kept else 'moved'}")


def check_base_pins(design, base, report):
    moved = []
    reordered = []
    for edge in ("west", "east", "south", "north"):
        names = sorted((p for p in base.pins.values() if p.use not in ("POWER", "GROUND")
                        and edge_of(base, p) == edge), key=lambda p: (p.x, p.y))
        for pin in names:
            if pin.name not in design.pins:
                moved.append(f"{pin.name} missing")
                continue
            new = design.pins[pin.name]
            same_x = abs(new.x - pin.x) < 0.001
            same_y = abs(new.y - pin.y) < 0.001
            if edge == "north":
                if not same_x or edge_of(design, new) != "north":
                    moved.append(f"{pin.name} off the north edge or moved along it")
            elif not (same_x and same_y):
                moved.append(f"{pin.name} moved by ({new.x - pin.x:.3f}, {new.y - pin.y:.3f})")
        present = [p.name for p in names if p.name in design.pins]
        now = [p.name for p in sorted((design.pins[n] for n in present), key=lambda p: (p.x, p.y))]
        if now != present:
            reordered.append(edge)
    report.check(not moved and not reordered, "pins against the base revision",
                 f"{len(moved)} moved {moved[:3]}, order changed on {reordered or 'no edge'}")


def check_base_macros(design, base, report):
    strip = base.core()[3] - design.core()[3]
    middle = (base.core()[1] + base.core()[3]) / 2
    problems = []
    for name, old in base.components.items():
        if old.master not in (SLOT_MACRO, LIST_MACRO):
            continue
        new = design.components.get(name)
        if new is None:
            problems.append(f"{name} missing")
            continue
        north = old.master == SLOT_MACRO and old.y > middle
        # The north row moves with the edge, and on by less than one track
        # if its M4 pins need it, so that they stay on the tracks that they
        # use in the base revision.
        if north:
            tracks = math.ceil((strip - 0.0005) / PIN_TRACK_PITCH_UM)
            expected_y = old.y - tracks * PIN_TRACK_PITCH_UM
        else:
            expected_y = old.y
        if abs(new.x - old.x) > 0.001 or abs(new.y - expected_y) > 0.001 or new.orient != old.orient:
            problems.append(f"{name} at ({new.x:.3f}, {new.y:.3f}) {new.orient}, expected ({old.x:.3f}, "
                            f"{expected_y:.3f}) {old.orient}")
    report.check(not problems, "macros against the base revision",
                 "; ".join(problems[:4]) or "north row moved with the north edge onto its pin tracks, others kept")


def check_utilization(design, sizes, revision, final, report):
    x0, y0, x1, y1 = design.core()
    core_area = (x1 - x0) * (y1 - y0)
    used = 0.0
    for component in design.components.values():
        if component.master not in sizes:
            report.check(False, "utilization", f"no LEF size for {component.master}")
            return
        width, height, cls = sizes[component.master]
        if component.master.startswith(("FILLER", "DECAP")):
            continue
        used += width * height
    percent = 100.0 * used / core_area
    target = UTILIZATION_PCT[revision]
    if final:
        ok = abs(percent - target) <= UTILIZATION_TOLERANCE_PCT
        bound = f"{target} +- {UTILIZATION_TOLERANCE_PCT}"
    else:
        ok = percent <= target
        bound = f"at most {target} before the tree and repair"
    report.check(ok, "utilization", f"{percent:.2f}% of the core ({bound})")


def edge_of(design, pin):
    dx0, dy0, dx1, dy1 = design.die
    distances = {
        "west": abs(pin.x - dx0),
        "east": abs(dx1 - pin.x),
        "south": abs(pin.y - dy0),
        "north": abs(dy1 - pin.y),
    }
    return min(distances, key=distances.get)


def check_pins(design, report):
    x0, y0, x1, y1 = design.core()
    wrong = []
    outside_band = []
    unknown = []
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        side = next((s for prefix, s in SIDES if pin.name.startswith(prefix)), None)
        if side is None:
            unknown.append(pin.name)
            continue
        if edge_of(design, pin) != side:
            wrong.append(f"{pin.name} on {edge_of(design, pin)}")
        if side in ("west", "east"):
            height = pin.y - y0
            if not PIN_BAND_UM[0] <= height <= PIN_BAND_UM[1]:
                outside_band.append(f"{pin.name} at {height:.1f}")
    report.check(not unknown, "pin names", f"{len(unknown)} pins with no side {unknown[:4]}")
    report.check(not wrong, "pin sides", f"{len(wrong)} pins on the wrong edge {wrong[:4]}")
    report.check(not outside_band, "pin band",
                 f"{len(outside_band)} west/east pins outside {PIN_BAND_UM} um above the core {outside_band[:4]}")


def macro_box(component, sizes):
    width, height, _ = sizes[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def check_macros(design, sizes, report):
    x0, y0, x1, y1 = design.core()
    middle = (y0 + y1) / 2
    slots = [c for c in design.components.values() if c.master == SLOT_MACRO]
    lists = [c for c in design.components.values() if c.master == LIST_MACRO]
    report.check(len(slots) == 8 and len(lists) == 2, "macro count",
                 f"{len(slots)} {SLOT_MACRO}, {len(lists)} {LIST_MACRO}")
    problems = []
    for component in slots:
        box = macro_box(component, sizes)
        north = box[1] > middle
        allowed = NORTH_ORIENTS if north else SOUTH_ORIENTS
        if component.orient not in allowed:
            problems.append(f"{component.name} {component.orient}")
        edge_gap = (y1 - box[3]) if north else (box[1] - y0)
        if edge_gap > 0.5:
            problems.append(f"{component.name} {edge_gap:.2f} um off its core edge")
    for row in (True, False):
        members = sorted((c for c in slots if (macro_box(c, sizes)[1] > middle) == row), key=lambda c: c.x)
        for left, right in zip(members[0::2], members[1::2]):
            if bank_of(left.name) != bank_of(right.name):
                problems.append(f"{left.name} and {right.name} are neighbours from different banks")
            facing = {True: ("FN", "N"), False: ("S", "FS")}[row]
            if (left.orient, right.orient) != facing:
                problems.append(f"{left.name} {left.orient} / {right.name} {right.orient} do not face their channel")
    centre_x = (x0 + x1) / 2
    band_bottom = max((macro_box(c, sizes)[3] for c in slots if macro_box(c, sizes)[1] <= middle), default=y0)
    band_top = min((macro_box(c, sizes)[1] for c in slots if macro_box(c, sizes)[1] > middle), default=y1)
    for component in lists:
        box = macro_box(component, sizes)
        if box[0] < centre_x:
            problems.append(f"{component.name} west of centre")
        if box[1] < band_bottom or box[3] > band_top:
            problems.append(f"{component.name} outside the middle band")
        if component.orient in ("E", "W", "FE", "FW"):
            problems.append(f"{component.name} rotated")
    report.check(not problems, "macros", "; ".join(problems[:6]) or "rows, orientation, banks and list macros as planned")


def bank_of(name):
    match = re.search(r"u_bank\W*(\d)", name)
    return match.group(1) if match else name


def check_keepouts(design, sizes, halo_um, report):
    macros = [c for c in design.components.values() if c.master in (SLOT_MACRO, LIST_MACRO)]
    boxes = []
    for component in macros:
        box = macro_box(component, sizes)
        margin = component.halo or (halo_um,) * 4
        boxes.append((component.name, box[0] - margin[0], box[1] - margin[1], box[2] + margin[2], box[3] + margin[3]))
    inside = []
    for component in design.components.values():
        if component.master in (SLOT_MACRO, LIST_MACRO) or not component.status:
            continue
        if component.master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        for name, bx0, by0, bx1, by1 in boxes:
            if bx0 < component.x < bx1 and by0 < component.y < by1:
                inside.append(f"{component.name} in {name}")
                break
    report.check(not inside, "keep-outs", f"{len(inside)} cells inside a macro's {halo_um} um keep-out {inside[:3]}")


def flow_halo(flow_dir):
    settings = " ".join(p.read_text() for p in sorted(Path(flow_dir).rglob("*.tcl")))
    match = re.search(r"set macro_halo\s+([\d.]+)", settings)
    if match is None:
        raise LayoutError("no macro_halo in the flow settings")
    return float(match.group(1))


def build_pin_map(design):
    pin_net = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    return pin_net


def follow_scan(design, pin_net, start_net):
    chain = []
    seen = set()
    net = start_net
    while True:
        step = next_element(design, pin_net, net, set())
        if step is None:
            return chain, "no next element"
        kind, name = step
        if kind == "port":
            return chain, name
        if name in seen:
            return chain, "loop"
        seen.add(name)
        chain.append(name)
        component = design.components[name]
        out_pin = "QN" if SCAN_FLOP.match(component.master) else "Q"
        net = pin_net.get((name, out_pin))
        if net is None:
            return chain, f"{name} has no {out_pin} net"


def next_element(design, pin_net, net, visited):
    if net in visited:
        return None
    visited.add(net)
    found = []
    for instance, pin in design.nets.get(net, []):
        if instance == "PIN" and pin.startswith("scan_out"):
            found.append(("port", pin))
            continue
        component = design.components.get(instance)
        if component is None:
            continue
        if SCAN_FLOP.match(component.master) and pin == "SI":
            found.append(("cell", instance))
        elif LOCKUP.match(component.master) and pin == "D":
            found.append(("cell", instance))
    if len(found) == 1:
        return found[0]
    if len(found) > 1:
        return None
    for instance, pin in design.nets.get(net, []):
        component = design.components.get(instance)
        if component and PASS_CELLS.match(component.master) and pin == "A":
            step = next_element(design, pin_net, pin_net.get((instance, "Y")), visited)
            if step:
                return step
    return None


# The clock port above a pin and the first clock gate on the way, "ungated"
# where there is none, or (None, None) where the trace reaches no port.
def clock_source(design, pin_net, instance, pin="CLK", gate="ungated", depth=0):
    net = pin_net.get((instance, pin))
    if net is None or depth > 64:
        return None, None
    for driver, driver_pin in design.nets.get(net, []):
        if driver == "PIN":
            if driver_pin in ("clk", "clk_reg"):
                return driver_pin, gate
            continue
        if driver_pin not in OUTPUT_PINS:
            continue
        master = design.components[driver].master
        if master.startswith("ICG"):
            return clock_source(design, pin_net, driver, "CLK", driver if gate == "ungated" else gate, depth + 1)
        if PASS_CELLS.match(master):
            return clock_source(design, pin_net, driver, "A", gate, depth + 1)
    return None, None


def link_kind(before, after):
    if "ungated" in (before, after):
        return "ungated"
    return "within" if before == after else "across"


def check_chains(design, report):
    pin_net = build_pin_map(design)
    scan_flops = {n for n, c in design.components.items() if SCAN_FLOP.match(c.master)}
    plain_flops = [n for n, c in design.components.items() if re.match(r"^DFF", c.master)]
    report.check(not plain_flops, "scan swap", f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops {plain_flops[:3]}")
    lengths = []
    covered = set()
    problems = []
    gate_of = {}
    links = {"within": 0, "across": 0, "ungated": 0}
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        if port not in design.pins:
            problems.append(f"no port {port}")
            continue
        start = design.pins[port].net
        chain, end = follow_scan(design, pin_net, start)
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end} after {len(chain)} cells")
        flops = [n for n in chain if n in scan_flops]
        lengths.append(len(flops))
        covered.update(flops)
        if flops and SYNC_FIRST.search(flops[-1]):
            problems.append(f"chain {index} ends on synchronizer stage {flops[-1]}")
        sources = [clock_source(design, pin_net, n) for n in chain]
        domains = [domain for domain, _ in sources]
        for position in range(1, len(chain)):
            before, after = domains[position - 1], domains[position]
            behind_latch = LOCKUP.match(design.components[chain[position - 1]].master)
            if before and after and before != after and not behind_latch:
                problems.append(f"chain {index} changes clock at {chain[position]} with no lockup latch")

        # With scan_en at 1 no clock passes a clock gate in the timer, so the
        # chain ends and both sides of a lockup latch must be ungated flops.
        for name, (_, gate) in zip(chain, sources):
            gate_of[name] = gate
        ends = [("starts on", flops[:1]), ("ends on", flops[-1:])]
        for position, name in enumerate(chain):
            if LOCKUP.match(design.components[name].master):
                ends.append((f"enters {name} from", chain[max(0, position - 1):position]))
                ends.append((f"leaves {name} into", chain[position + 1:position + 2]))
        for what, names in ends:
            if not names:
                problems.append(f"chain {index} {what} no flop")
            elif gate_of[names[0]] != "ungated":
                gate = gate_of[names[0]]
                problems.append(f"chain {index} {what} {names[0]}, "
                                + (f"gated by {gate}" if gate else "with no clock port above it"))
        for before, after in zip(flops, flops[1:]):
            links[link_kind(gate_of[before], gate_of[after])] += 1
    missing = len(scan_flops - covered)
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(1, max(lengths))
        problems += [] if spread <= CHAIN_SPREAD else [f"lengths {min(lengths)} to {max(lengths)}"]
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    untraced = [n for n, gate in gate_of.items() if gate is None]
    if untraced:
        problems.append(f"{len(untraced)} chain elements with no clock port above them {untraced[:3]}")

    # Chains that run through whole gate groups change gate about once per
    # group, and the group split where a chain ends adds at most two.
    gated_groups = len({gate for gate in gate_of.values() if gate not in (None, "ungated")})
    bound = gated_groups + 2 * CHAINS
    if links["across"] > bound:
        problems.append(f"{links['across']} links across clock gates, more than {bound} "
                        f"({gated_groups} gate groups and two per chain)")
    figures = (f"links {links['within']} within one gate, {links['across']} across gates (at most {bound}), "
               f"{links['ungated']} with an ungated end")
    summary = f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops" if lengths else "no chains"
    report.check(not problems, "chains", "; ".join(problems[:6] + [figures]) if problems else f"{summary}; {figures}")


def check_layers(design, flow_dir, report):
    high = []
    for net, layers in design.net_layers.items():
        for layer in layers:
            number = re.match(r"M(\d+)", layer)
            if number and int(number.group(1)) > TOP_SIGNAL_LAYER:
                high.append(f"{net} on {layer}")
    report.check(not high, "signal layers", f"{len(high)} signal nets above M{TOP_SIGNAL_LAYER} {high[:3]}")
    settings = " ".join(p.read_text() for p in sorted(Path(flow_dir).rglob("*.tcl")))
    match = re.search(r"set_routing_layers\s+(?:-\w+\s+\S+\s+)*-signal\s+(\S+)", settings)
    if match is None:
        report.check(False, "routing layer setting", "no set_routing_layers -signal in the flow")
        return
    value = match.group(1).strip("\"{}")
    top = value.split("-")[-1]
    report.check(top in (f"M{TOP_SIGNAL_LAYER}", "$::env(MAX_ROUTING_LAYER)"), "routing layer setting",
                 f"set_routing_layers -signal {value}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--revision", choices=sorted(UTILIZATION_PCT), default="base")
    parser.add_argument("--final", action="store_true", help="hold utilization to its sign-off value")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--no-chains", action="store_true", help="before stitching")
    parser.add_argument("--base", help="DEF of the base revision, for a later revision")
    args = parser.parse_args()

    report = Report()
    try:
        design = read_def(args.def_file)
        sizes = read_lef_sizes(lef_files())
        base = None
        if args.revision != "base":
            if not args.base:
                raise ValueError(f"revision {args.revision} needs the base revision's DEF (--base)")
            base = read_def(args.base)
        if base is None:
            check_outline(design, report)
        else:
            check_strip(design, base, args.revision, report)
        check_utilization(design, sizes, args.revision, args.final, report)
        check_pins(design, report)
        if base is not None:
            check_base_pins(design, base, report)
            check_base_macros(design, base, report)
        check_macros(design, sizes, report)
        check_keepouts(design, sizes, flow_halo(args.flow), report)
        if not args.no_chains:
            check_chains(design, report)
        check_layers(design, args.flow, report)
    except (LayoutError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL could not check {args.def_file}: {error!r}")
        return 1
    print("\n".join(report.lines))
    if report.failures:
        print(f"floorplan check: {len(report.failures)} failed ({', '.join(report.failures)})")
        return 1
    print("floorplan check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
