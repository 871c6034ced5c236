#!/usr/bin/env python3
"""Hold the spare islands of a placed DEF to their contents, ties, places and reach, or, with the
list of an ECO's used spares, the free spares of an ECO layout."""

import argparse
import re
import sys
from collections import namedtuple
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import lef_files  # noqa: E402
from deflib import LayoutError, instance_pins, read_def, read_lef  # noqa: E402

RADIUS_UM = 25.0
LISTED_FAR_CELLS = 100
# the ECO stage's list of used spares gives places to 0.001 um or coarser
PLACE_TOLERANCE_UM = 0.0051
USED_COLUMNS = ["spare", "master", "x_um", "y_um", "function"]

Role = namedtuple("Role", "name master kind inputs tie")
Used = namedtuple("Used", "name master x y function")

# island contents, in map order
ROLES = [
    Role("nand2_0", "NAND2x1_ASAP7_75t_R", "nand2", ("A", "B"), "hi"),
    Role("nand2_1", "NAND2x1_ASAP7_75t_R", "nand2", ("A", "B"), "hi"),
    Role("nor2_0", "NOR2x1_ASAP7_75t_R", "nor2", ("A", "B"), "lo"),
    Role("nor2_1", "NOR2x1_ASAP7_75t_R", "nor2", ("A", "B"), "lo"),
    Role("inv_0", "INVx1_ASAP7_75t_R", "inv", ("A",), "lo"),
    Role("inv_1", "INVx1_ASAP7_75t_R", "inv", ("A",), "lo"),
    Role("aoi22", "AOI22x1_ASAP7_75t_R", "aoi22", ("A1", "A2", "B1", "B2"), "lo"),
    Role("oai22", "OAI22x1_ASAP7_75t_R", "oai22", ("A1", "A2", "B1", "B2"), "hi"),
    Role("xor2", "XOR2x1_ASAP7_75t_R", "xor2", ("A", "B"), "lo"),
    Role("buf", "BUFx2_ASAP7_75t_R", "buf", ("A",), "lo"),
    Role("flop", "SDFHx1_ASAP7_75t_L", "flop", ("D",), "lo"),
    Role("tielo", "TIELOx1_ASAP7_75t_R", None, (), None),
    Role("tiehi", "TIEHIx1_ASAP7_75t_R", None, (), None),
]
ROLE = {role.name: role for role in ROLES}
# Repair may size a spare flop within the chains' own kind, since the flop
# is left free for the tree builder.
FLOP_SIZES = ("SDFHx1_ASAP7_75t_L", "SDFHx2_ASAP7_75t_L", "SDFHx3_ASAP7_75t_L")
KINDS = ["nand2", "nor2", "inv", "aoi22", "oai22", "xor2", "buf", "flop"]
TIE_OUTPUTS = {"tielo": ("L", "lo"), "tiehi": ("H", "hi")}
FLOP_PINS = {"D", "CLK", "SE", "SI"}

SPARE_NAME = re.compile(r"^spare_i(\d{2})_(\w+)$")
MACRO_MASTER = re.compile(r"^(fakeram|fakeregfile)")
LEFT_OUT_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER_MASTER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
ROTATED = {"E", "W", "FE", "FW"}


def find_islands(design):
    islands = {}
    strays = []
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match is None or match.group(2) not in ROLE:
            strays.append(name)
            continue
        islands.setdefault(f"spare_i{match.group(1)}", {})[match.group(2)] = component
    return islands, sorted(strays)


def missing_roles(islands):
    return {island: [role.name for role in ROLES if role.name not in cells]
            for island, cells in sorted(islands.items())
            if len(cells) < len(ROLES)}


def read_used(path):
    used = {}
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != USED_COLUMNS:
                raise LayoutError(f"{path}: columns are {' '.join(header)}, expected {' '.join(USED_COLUMNS)}")
            continue
        if len(fields) != len(USED_COLUMNS) or not fields[0] or not fields[4].strip():
            raise LayoutError(f"{path} line {number}: expected {len(USED_COLUMNS)} columns with a spare and a function")
        if fields[0] in used:
            raise LayoutError(f"{path} line {number}: {fields[0]} is listed twice")
        try:
            x, y = float(fields[2]), float(fields[3])
        except ValueError:
            raise LayoutError(f"{path} line {number}: place {fields[2]} {fields[3]} is not a number pair") from None
        used[fields[0]] = Used(fields[0], fields[1], x, y, fields[4].strip())
    if not used:
        raise LayoutError(f"{path} lists no used spares")
    return used


def used_mismatches(design, spares, used):
    problems = []
    for name, entry in sorted(used.items()):
        if name not in spares:
            problems.append(f"{name} is listed as used but is not a spare cell of the DEF")
            continue
        if ROLE[spares[name][1]].kind is None:
            problems.append(f"{name} is listed as used but is a tie cell")
            continue
        component = design.components[name]
        if component.master != entry.master:
            problems.append(f"{name} is listed as {entry.master}, the DEF has {component.master}")
        elif abs(component.x - entry.x) > PLACE_TOLERANCE_UM or abs(component.y - entry.y) > PLACE_TOLERANCE_UM:
            problems.append(f"{name} is listed at ({entry.x:.3f}, {entry.y:.3f}), "
                            f"the DEF has it at ({component.x:.3f}, {component.y:.3f})")
    return problems


def untied_inputs(name, island, role, pins):
    expected = f"{island}_{ROLE[role].tie}"
    nets = pins.get(name, {})
    return [f"{pin}={nets.get(pin) or 'no net'}" for pin in ROLE[role].inputs if nets.get(pin) != expected]


def check_library(library):
    for role in ROLES:
        master = library.masters.get(role.master)
        if master is None:
            raise LayoutError(f"no LEF for the spare master {role.master}")
        inputs = {pin for pin, direction in master.pins.items() if direction == "INPUT"}
        expected = FLOP_PINS if role.kind == "flop" else set(role.inputs)
        if inputs != expected:
            raise LayoutError(f"LEF inputs of {role.master} are {sorted(inputs)}, "
                              f"the spare table has {sorted(expected)}")


def rectangle(component, master, units):
    width, height = master.width, master.height
    if component.orient in ROTATED:
        width, height = height, width
    x = round(component.x * units)
    y = round(component.y * units)
    return (x, y, x + round(width * units), y + round(height * units))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def centre(box, units):
    return ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)


class Checker:
    def __init__(self, design, library, radius, clock="clk", used=None):
        self.design = design
        self.used = used or {}
        self.far_cells = 0
        self.library = library
        self.radius = radius
        self.units = design.units
        self.failures = []
        self.counts = {}
        self.pins = instance_pins(design)
        self.tree_built = "CLOCK" in design.net_uses.values()
        self.clock = clock
        self.islands, self.strays = find_islands(design)
        self.spares = {cell.name: (island, role) for island, cells in self.islands.items()
                       for role, cell in cells.items()}
        self.boxes = {}
        for name, component in design.components.items():
            master = library.masters.get(component.master)
            if master is None:
                raise LayoutError(f"no LEF for {component.master} ({name})")
            if component.status in ("PLACED", "FIXED", "COVER"):
                self.boxes[name] = rectangle(component, master, self.units)

    def fail(self, group, text):
        self.failures.append(f"FAIL {group}: {text}")
        self.counts[group] = self.counts.get(group, 0) + 1

    def net_of(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)

    # contents and masters
    def check_contents(self):
        for name in self.strays:
            self.fail("island", f"{name} does not follow spare_iNN_<role>")
        for island, roles in missing_roles(self.islands).items():
            self.fail("island", f"{island} not whole, without {', '.join(roles)}")
        for name, (island, role) in sorted(self.spares.items()):
            master = self.design.components[name].master
            if master != ROLE[role].master and not (role == "flop" and master in FLOP_SIZES):
                self.fail("master", f"{name} is {master}, expected {ROLE[role].master}")

    # ties, clock and chain
    def tie_nets(self):
        nets = set()
        for island in self.islands:
            nets.update((f"{island}_lo", f"{island}_hi"))
        return nets

    def is_tied(self, net):
        if net in self.tie_nets():
            return True
        return any(instance != "PIN" and TIE_MASTER.match(self.design.components[instance].master)
                   for instance, _ in self.design.nets.get(net, []) if instance in self.design.components)

    def others_on(self, net, instance):
        return [c for c in self.design.nets.get(net, []) if c[0] != instance]

    def check_ties(self):
        tie_nets = self.tie_nets()
        for island, cells in sorted(self.islands.items()):
            for role, (pin, level) in TIE_OUTPUTS.items():
                if role in cells:
                    net = self.net_of(cells[role].name, pin)
                    if net != f"{island}_{level}":
                        self.fail("tie", f"{cells[role].name} {pin} drives {net or 'no net'}, "
                                         f"expected {island}_{level}")
            for level in ("lo", "hi"):
                strangers = [f"{instance} {pin}" for instance, pin in self.design.nets.get(f"{island}_{level}", [])
                             if not instance.startswith(f"{island}_") and instance not in self.used]
                if strangers:
                    self.fail("tie", f"{island}_{level} also reaches {', '.join(strangers[:3])}")
            for role, cell in sorted(cells.items()):
                spec = ROLE[role]
                if spec.kind is None:
                    continue
                if cell.name in self.used:
                    self.check_used(cell.name, island, role, tie_nets)
                    continue
                expected = f"{island}_{spec.tie}"
                for pin in spec.inputs:
                    net = self.net_of(cell.name, pin)
                    if net != expected:
                        self.fail("tie", f"{cell.name} {pin} is on {net or 'no net'}, expected {expected}")
                if spec.kind == "flop":
                    self.check_flop(cell.name, tie_nets)
                    continue
                net = self.net_of(cell.name, "Y")
                if net and self.others_on(net, cell.name):
                    self.fail("output", f"{cell.name} Y drives {net}")

    # A used spare may take any net on its inputs and output, but one whose
    # inputs all stay on their tie net serves nothing and marks a stale list.
    def check_used(self, name, island, role, tie_nets):
        if not untied_inputs(name, island, role, self.pins):
            self.fail("used", f"{name} is listed as used ({self.used[name].function}) "
                              f"but every input is still on {island}_{ROLE[role].tie}")
        if ROLE[role].kind == "flop":
            self.check_flop(name, tie_nets)

    def check_flop(self, name, tie_nets):
        clock = self.net_of(name, "CLK")
        problem = self.clock_problem(clock)
        if problem:
            self.fail("flop", f"{name} CLK is on {clock or 'no net'}, {problem}")
        enable = self.net_of(name, "SE")
        if enable is None or enable in tie_nets:
            self.fail("flop", f"{name} SE is on {enable or 'no net'}, expected the scan enable")
        for pin in ("SI", "QN"):
            net = self.net_of(name, pin)
            if net is None or not self.others_on(net, name) or self.is_tied(net):
                self.fail("flop", f"{name} {pin} is on {net or 'no net'}, not in a scan chain")

    # The clock is traced back through buffers and inverters to a block pin,
    # and a clock gate on the way marks a gated clock. Before the tree is
    # built the flop takes the port's own net, which need not carry USE CLOCK,
    # and the mark is asked for only on other nets and once some net has it.
    def clock_problem(self, net):
        if net is None:
            return "expected a clock"
        driver = self.driver_of(net)
        if driver is not None and driver[0] == "PIN" and driver[1] == self.clock:
            return None
        if self.tree_built and self.design.net_uses.get(net) != "CLOCK":
            return "not a USE CLOCK net"
        for _ in range(64):
            driver = self.driver_of(net)
            if driver is None:
                return "a net without a driver"
            instance, pin = driver
            if instance == "PIN":
                return None if pin == self.clock else f"traced to the block pin {pin}, not {self.clock}"
            master = self.design.components[instance].master
            if pin == "GCLK" or CLOCK_GATE_MASTER.match(master):
                return f"gated by {instance}"
            inputs = [p for p, d in self.library.masters[master].pins.items() if d == "INPUT"]
            if not BUFFER_MASTER.match(master) or len(inputs) != 1:
                return f"driven by {instance} ({master})"
            net = self.net_of(instance, inputs[0])
            if net is None:
                return f"{instance} has no input net"
        return "no block pin within 64 stages"

    def driver_of(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                block_pin = self.design.pins.get(pin)
                if block_pin is None or block_pin.direction != "OUTPUT":
                    return instance, pin
                continue
            component = self.design.components.get(instance)
            if component and self.library.masters[component.master].pins.get(pin) == "OUTPUT":
                return instance, pin
        return None

    # places
    def check_places(self):
        rows = {}
        for row in self.design.site_rows:
            rows.setdefault(round(row.y * self.units), []).append(row)
        core = [round(v * self.units) for v in self.design.core()]
        macros = self.macro_boxes()

        for name in sorted(self.spares):
            component = self.design.components[name]
            if component.status != "FIXED":
                self.fail("place", f"{name} is {component.status or 'unplaced'}, expected FIXED")
                if name not in self.boxes:
                    continue
            box = self.boxes[name]
            at = f"({box[0] / self.units:.3f}, {box[1] / self.units:.3f}) {component.orient}"
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                self.fail("place", f"{name} at {at} is outside the core")
            problem = self.site_problem(component, box, rows.get(box[1], []))
            if problem:
                self.fail("place", f"{name} at {at} {problem}")
            for macro, macro_box, halo in macros:
                if overlap(box, macro_box):
                    self.fail("place", f"{name} at {at} lies on macro {macro}{' or its halo' if halo else ''}")
        self.check_overlaps(macros)

    def site_problem(self, component, box, rows):
        if not rows:
            return "is on no row"
        master = self.library.masters[component.master]
        for row in sorted(rows, key=lambda r: r.x):
            start = round(row.x * self.units)
            step = round(row.step_x * self.units)
            end = start + step * row.count_x
            if not start <= box[0] < end:
                continue
            if (box[0] - start) % step:
                return f"is off the site grid of row {row.name} (origin {row.x:.3f}, step {row.step_x:.3f})"
            if component.orient != row.orient:
                return f"is {component.orient} in row {row.name}, which is {row.orient}"
            if master.site and master.site != row.site:
                return f"needs site {master.site}, row {row.name} has {row.site}"
            if box[2] > self.row_run_end(rows, row):
                return f"runs past the end of row {row.name}"
            site = self.library.sites.get(row.site)
            if site and abs(master.height - site[1]) > 1e-6:
                return f"is {master.height} um high, site {row.site} is {site[1]} um"
            return None
        return "is on no row's span"

    def row_run_end(self, rows, first):
        end = round((first.x + first.step_x * first.count_x) * self.units)
        for row in sorted(rows, key=lambda r: r.x):
            if round(row.x * self.units) == end and row.orient == first.orient and row.step_x == first.step_x:
                end = round((row.x + row.step_x * row.count_x) * self.units)
        return end

    def macro_boxes(self):
        macros = []
        for name, component in self.design.components.items():
            master = self.library.masters[component.master]
            if name not in self.boxes or not (MACRO_MASTER.match(component.master) or master.cls.startswith("BLOCK")):
                continue
            box = self.boxes[name]
            if component.halo:
                left, bottom, right, top = (round(v * self.units) for v in component.halo)
                box = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
            macros.append((name, box, bool(component.halo)))
        return macros

    # Spares are few, so they go into coarse buckets and every placed cell is
    # looked up against them, which keeps the pass linear in the cell count.
    def check_overlaps(self, macros):
        bucket = 4 * self.units
        grid = {}
        for name in self.spares:
            if name in self.boxes:
                for key in self.buckets(self.boxes[name], bucket):
                    grid.setdefault(key, []).append(name)
        macro_names = {name for name, _, _ in macros}
        seen = set()
        for name, box in self.boxes.items():
            if name in macro_names:
                continue
            for key in self.buckets(box, bucket):
                for spare in grid.get(key, ()):
                    pair = tuple(sorted((name, spare)))
                    if spare == name or pair in seen or not overlap(box, self.boxes[spare]):
                        continue
                    seen.add(pair)
                    other = pair[1] if pair[0] == spare else pair[0]
                    master = self.design.components[other].master
                    self.fail("place", f"{spare} overlaps {other} ({master})")

    @staticmethod
    def buckets(box, size):
        for i in range(box[0] // size, (box[2] - 1) // size + 1):
            for j in range(box[1] // size, (box[3] - 1) // size + 1):
                yield (i, j)

    # reach
    def logic_cells(self):
        block_nets = {pin.net for pin in self.design.pins.values() if pin.net}
        block_nets.update(net for net, connections in self.design.nets.items()
                          if any(instance == "PIN" for instance, _ in connections))
        cells = []
        unplaced = []
        for name, component in self.design.components.items():
            master = self.library.masters[component.master]
            if not master.cls.startswith("CORE") or name.startswith("spare_") \
                    or LEFT_OUT_MASTER.match(component.master) or CLOCK_GATE_MASTER.match(component.master):
                continue
            pins = self.pins.get(name, {})
            outputs = [net for pin, net in pins.items() if master.pins.get(pin) == "OUTPUT"]
            if any(self.design.net_uses.get(net) == "CLOCK" for net in outputs):
                continue
            if BUFFER_MASTER.match(component.master) and any(net in block_nets for net in pins.values()):
                continue
            if name not in self.boxes:
                unplaced.append(name)
                continue
            cells.append((name, centre(self.boxes[name], self.units)))
        if unplaced:
            self.fail("reach", f"{len(unplaced)} logic cells are not placed, such as {', '.join(sorted(unplaced)[:3])}")
        return cells

    # On an ECO layout the used spares leave gaps in the lattice, so the reach
    # of the free spares is reported and not held.
    def check_reach(self, held=True):
        cells = self.logic_cells()
        if not cells:
            self.fail("reach", "no placed logic cells to check")
        grids = {kind: NearestGrid(self.radius) for kind in KINDS}
        for name, (island, role) in self.spares.items():
            if name in self.boxes and ROLE[role].kind and name not in self.used:
                grids[ROLE[role].kind].add(centre(self.boxes[name], self.units))
        worst = {kind: (0.0, None) for kind in KINDS}
        far = []
        for name, point in cells:
            misses = []
            for kind in KINDS:
                distance = grids[kind].nearest(point)
                if distance > worst[kind][0]:
                    worst[kind] = (distance, name)
                if distance > self.radius + 1e-9:
                    misses.append(f"{kind} {distance:.2f} um" if distance < float("inf") else f"no {kind}")
            if misses:
                far.append((name, point, misses))
        self.far_cells = len(far)
        if not held:
            return len(cells), worst
        for name, point, misses in sorted(far)[:LISTED_FAR_CELLS]:
            master = self.design.components[name].master
            self.fail("reach", f"{name} ({master}) at ({point[0]:.2f}, {point[1]:.2f}) is beyond "
                               f"{self.radius:g} um of a spare: {', '.join(misses)}")
        if len(far) > LISTED_FAR_CELLS:
            self.failures.append(f"FAIL reach: {len(far) - LISTED_FAR_CELLS} more logic cells beyond "
                                 f"{self.radius:g} um, not listed")
            self.counts["reach"] += len(far) - LISTED_FAR_CELLS
        return len(cells), worst


class NearestGrid:
    """Nearest point by Manhattan distance, searched ring by ring over square buckets."""

    def __init__(self, size):
        self.size = max(size, 1.0)
        self.buckets = {}
        self.bounds = None

    def add(self, point):
        key = (int(point[0] // self.size), int(point[1] // self.size))
        self.buckets.setdefault(key, []).append(point)
        self.bounds = None

    def nearest(self, point):
        if not self.buckets:
            return float("inf")
        if self.bounds is None:
            self.bounds = (min(i for i, _ in self.buckets), max(i for i, _ in self.buckets),
                           min(j for _, j in self.buckets), max(j for _, j in self.buckets))
        bx = int(point[0] // self.size)
        by = int(point[1] // self.size)
        low_i, high_i, low_j, high_j = self.bounds
        reach = max(bx - low_i, high_i - bx, by - low_j, high_j - by)
        best = float("inf")
        for ring in range(reach + 1):
            # points in this ring and beyond are more than (ring - 1) * size away
            if best <= (ring - 1) * self.size:
                break
            for i in range(bx - ring, bx + ring + 1):
                step = 1 if abs(i - bx) == ring else 2 * ring
                for j in range(by - ring, by + ring + 1, max(step, 1)):
                    for x, y in self.buckets.get((i, j), ()):
                        distance = abs(x - point[0]) + abs(y - point[1])
                        if distance < best:
                            best = distance
        return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", help="LEF files (default: the kit's cell and macro LEFs)")
    parser.add_argument("--radius", type=float, default=RADIUS_UM, help="largest distance to a spare of each kind, um")
    parser.add_argument("--clock", default="clk", help="the block pin of the spare flops' clock")
    parser.add_argument("--used", metavar="FILE",
                        help="spares that an ECO has used (spare, master, x_um, y_um, function), on an ECO layout")
    args = parser.parse_args()

    used = {}
    if args.used:
        try:
            used = read_used(args.used)
        except (LayoutError, OSError, UnicodeDecodeError) as error:
            print(f"FAIL could not read the used spares in {args.used}: {error}")
            print(f"summary: FAIL could not read the used spares, {error}")
            return 1

    try:
        design = read_def(args.def_file)
        library = read_lef(args.lef or lef_files())
        check_library(library)
        checker = Checker(design, library, args.radius, args.clock, used)
    except (LayoutError, OSError, ValueError, IndexError, UnicodeDecodeError) as error:
        print(f"FAIL could not check spares in {args.def_file}: {error}")
        print(f"summary: FAIL could not read the layout, {error}")
        return 1

    if not checker.spares and not checker.strays:
        checker.fail("island", "no spare cells in the DEF")
        logic = len(checker.logic_cells())
        for line in checker.failures:
            print(line)
        print(f"spread: 0 islands, 0 spare cells, {logic} logic cells, no distances")
        print(f"summary: FAIL no spare cells, {logic} logic cells uncovered")
        return 1

    checker.check_contents()
    for problem in used_mismatches(design, checker.spares, used):
        checker.fail("used", problem)
    checker.check_ties()
    checker.check_places()
    logic, worst = checker.check_reach(held=not used)
    for line in checker.failures:
        print(line)

    spread = ", ".join(f"{kind} {distance:.2f}" if distance < float("inf") else f"{kind} none"
                       for kind, (distance, _) in worst.items())
    largest = max(worst.items(), key=lambda item: item[1][0])
    free = "free " if used else ""
    print(f"spread: {len(checker.islands)} islands, {len(checker.spares)} spare cells, {logic} logic cells checked, "
          f"largest distance to the nearest {free}spare (um): {spread}")
    kind, (distance, _) = largest
    if used:
        print(f"reach: {checker.far_cells} logic cells lie beyond {args.radius:g} um of a free spare of some kind, "
              f"{len(used)} spares used")
        reach = f"{distance:.2f} um ({kind})" if distance < float("inf") else f"none, no free {kind}"
        figures = (f"{len(checker.islands)} islands, {len(checker.spares)} spare cells, {len(used)} used, "
                   f"{logic} logic cells, reach of free spares {reach} (reported, not held on an ECO layout)")
    else:
        reach = f"worst {distance:.2f} um to a {kind}" if distance < float("inf") else f"no {kind} at all"
        figures = (f"{len(checker.islands)} islands, {len(checker.spares)} spare cells, {logic} logic cells, "
                   f"{reach} (limit {args.radius:g} um)")
    if checker.counts:
        groups = ", ".join(f"{count} {group}" for group, count in sorted(checker.counts.items()))
        print(f"summary: FAIL {sum(checker.counts.values())} failures ({groups}), {figures}")
        return 1
    print(f"summary: PASS {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
