#!/usr/bin/env python3
"""Draw a layout's spare islands over its macros and cells (fill, decap and
taps left out), as a PNG. With an ECO's used spares and touched nets, draw
the area of the change beside the whole block instead, and with the start
layout as well, the wire that the change added in a colour per layer."""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import lef_files  # noqa: E402
from check_spares import read_used  # noqa: E402
from def_wires import DefError, read_net  # noqa: E402
from deflib import LayoutError, read_def, read_lef  # noqa: E402

BACKGROUND = (255, 255, 255)
MACRO = (150, 150, 150)
CELL = (200, 200, 200)
SPARE = (210, 30, 30)
LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ROTATED = ("E", "W", "FE", "FW")

# ECO picture
ECO_CELL = (222, 222, 222)
FREE_SPARE = (245, 170, 170)
USED_SPARE = (200, 0, 0)
NEW_NET = (0, 80, 235)
OLD_NET = (240, 130, 0)
TEXT = (0, 0, 0)
FRAME = (60, 60, 60)
PANEL_HEIGHT = 760
MARGIN_UM = 3.0
ZOOM_WIDTH = 500
ISLAND_WIDTH = 440
REACH_UM = 6.0
GAP = 24
LINE = 16

# ECO picture against the start layout
LAYER_COLOURS = {"M2": (0, 90, 230), "M3": (0, 160, 60), "M4": (235, 135, 0)}
WRONG_LAYER = (230, 0, 230)
OLD_WIRE = (175, 160, 140)
VIA_FRAME = (0, 0, 0)
METAL = re.compile(r"^M(\d+)$")
CUT = re.compile(r"^V(\d+)$")


def png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def outline(component, master):
    width_um, height_um = master.width, master.height
    if component.orient in ROTATED:
        width_um, height_um = height_um, width_um
    return component.x, component.y, component.x + width_um, component.y + height_um


def block_picture(design, library, args):
    x0, y0, x1, y1 = design.die
    width = int((x1 - x0) * args.scale) + 1
    height = int((y1 - y0) * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(left, bottom, right, top, colour):
        for y in range(max(0, int((bottom - y0) * args.scale)), min(height, int((top - y0) * args.scale) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int((left - x0) * args.scale)), min(width, int((right - x0) * args.scale) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    spares = 0
    for layer in ("macro", "cell", "spare"):
        for name, component in design.components.items():
            master = library.masters[component.master]
            left, bottom, right, top = outline(component, master)
            is_macro = master.cls.startswith("BLOCK")
            is_spare = name.startswith("spare_")
            if layer == "macro" and is_macro:
                fill(left, bottom, right, top, MACRO)
            elif layer == "cell" and not is_macro and not is_spare and not LEFT_OUT.match(component.master):
                fill(left, bottom, right, top, CELL)
            elif layer == "spare" and is_spare:
                # an island is 3 um wide, so each cell is drawn 1 um larger all round
                fill(left - 1, bottom - 1, right + 1, top + 1, SPARE)
                spares += 1
    if not spares:
        sys.exit(f"spare_picture: no spare cells in {args.def_file}")
    png(args.output, pixels, width, height)
    print(f"spare_picture: {spares} spare cells drawn in {args.output} ({width} x {height})")


def read_touched(path):
    touched = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["net", "reason"]:
        raise LayoutError(f"{path}: columns are not net, reason")
    for line in lines[1:]:
        if line.strip():
            net, _, reason = line.partition("\t")
            touched[net] = reason
    if not touched:
        raise LayoutError(f"{path} lists no nets")
    return touched


def read_wires(path, nets, units, vias):
    """Routing pieces of the named nets, split at NEW as def_wires.py splits
    them, each with its shapes."""
    wires = {}
    statement = None
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            if statement is None and stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                if name in nets:
                    statement = []
            if statement is not None:
                statement.append(stripped)
                if stripped.endswith(";"):
                    name, net = read_net(" ".join(statement).split(), path)
                    wires[name] = [(piece, piece_shapes(piece, units, vias)) for piece in net[4]]
                    statement = None
    return wires


# A piece comes back as segments and patches (layer, x0, y0, x1, y1) and vias
# (name, x, y), in um. A wire that runs on through a via continues on the
# via's other metal.
def piece_shapes(piece, units, vias):
    words = piece.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    segments, patches, points = [], [], []
    last = None
    virtual = False
    index = 1
    while index < len(words):
        word = words[index]
        if word == "+":
            break
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            if last is not None and not virtual:
                segments.append((layer, last[0], last[1], x, y))
            last, virtual = (x, y), False
            index = end
        elif word == "RECT" and last is not None:
            end = words.index(")", index)
            left, bottom, right, top = (int(v) / units for v in words[index + 2:end])
            patches.append((layer, last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
            index = end
        elif word == "MASK":
            index += 1
        elif word == "VIRTUAL":
            virtual = True
        elif last is not None and re.match(r"^[A-Za-z]", word):
            points.append((word, last[0], last[1]))
            if word in vias:
                lower, upper, _ = vias[word]
                layer = upper if layer == lower else lower
        index += 1
    return segments, patches, points


def net_shapes(pieces):
    segments, vias = [], []
    for _, (piece_segments, patches, points) in pieces:
        segments += piece_segments + patches
        vias += points
    return segments, vias


# Vias come from the technology LEF and the DEF's VIAS section, as
# name -> (lower metal, upper metal, cut).
def read_vias(lef_paths, def_path):
    layers = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["VIA"] and len(words) > 1:
                name = words[1]
                layers[name] = []
            elif name and words[:1] == ["LAYER"]:
                layers[name].append(words[1])
            elif name and words[:2] == ["END", name]:
                name = None
    with open(def_path) as handle:
        inside = False
        for line in handle:
            words = line.split()
            if not inside:
                inside = words[:1] == ["VIAS"]
                if words[:1] == ["NETS"]:
                    break
                continue
            if words[:2] == ["END", "VIAS"]:
                break
            if words[:1] == ["-"]:
                text = line.split("+ LAYERS", 1)[-1] if "+ LAYERS" in line else line
                layers[words[1]] = re.findall(r"\b([MV]\d+)\b", text)
    vias = {}
    for name, names in layers.items():
        metals = sorted({layer for layer in names if METAL.match(layer)}, key=lambda layer: int(layer[1:]))
        cuts = [layer for layer in names if CUT.match(layer)]
        if len(metals) == 2 and cuts:
            vias[name] = (metals[0], metals[1], cuts[0])
    return vias


def def_units(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS")


def layer_colour(layer):
    return LAYER_COLOURS.get(layer, WRONG_LAYER)


def length(segments):
    return sum(abs(x1 - x0) + abs(y1 - y0) for _, x0, y0, x1, y1 in segments)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(BACKGROUND * (width * height))

    def box(self, left, top, right, bottom, colour):
        left, right = max(0, int(left)), min(self.width - 1, int(right))
        top, bottom = max(0, int(top)), min(self.height - 1, int(bottom))
        if left > right:
            return
        span = bytes(colour) * (right - left + 1)
        for row in range(top, bottom + 1):
            start = (row * self.width + left) * 3
            self.pixels[start:start + len(span)] = span

    def frame(self, left, top, right, bottom, colour, width=1):
        self.box(left, top, right, top + width - 1, colour)
        self.box(left, bottom - width + 1, right, bottom, colour)
        self.box(left, top, left + width - 1, bottom, colour)
        self.box(right - width + 1, top, right, bottom, colour)

    def line(self, start, end, colour):
        steps = int(max(abs(end[0] - start[0]), abs(end[1] - start[1]))) + 1
        for step in range(steps + 1):
            x = round(start[0] + (end[0] - start[0]) * step / steps)
            y = round(start[1] + (end[1] - start[1]) * step / steps)
            self.box(x, y, x, y, colour)

    # The kit's tools bring a stroke font; the picture reads only its glyph
    # outlines, so the font is imported only here.
    def text(self, left, top, string, colour=TEXT, height=11):
        import klayout.db as db
        generator = db.TextGenerator.default_generator()
        subpixels = 8
        region = generator.text(string.upper(), generator.dheight() / (height * subpixels))
        box = region.bbox()
        columns = box.width() // subpixels + 1
        rows = box.height() // subpixels + 1
        grid = region.rasterize(db.Point(box.left, box.bottom), db.Vector(subpixels, subpixels), columns, rows)
        for row in range(rows):
            for column in range(columns):
                if grid[row][column] > subpixels * subpixels * 0.3:
                    self.box(left + column, top + rows - 1 - row, left + column, top + rows - 1 - row, colour)
        return columns

    def write(self, path):
        png(path, self.pixels, self.width, self.height)


class Panel:
    def __init__(self, canvas, left, top, area, scale):
        self.canvas = canvas
        self.left = left
        self.top = top
        self.area = area
        self.scale = scale
        self.width = int((area[2] - area[0]) * scale) + 1
        self.height = int((area[3] - area[1]) * scale) + 1

    def point(self, x, y):
        return (self.left + (x - self.area[0]) * self.scale,
                self.top + self.height - 1 - (y - self.area[1]) * self.scale)

    def visible(self, left, bottom, right, top):
        return right >= self.area[0] and left <= self.area[2] and top >= self.area[1] and bottom <= self.area[3]

    def fill(self, left, bottom, right, top, colour, grow=0):
        if not self.visible(left, bottom, right, top):
            return
        left, bottom = max(left, self.area[0]), max(bottom, self.area[1])
        right, top = min(right, self.area[2]), min(top, self.area[3])
        x0, y0 = self.point(left, top)
        x1, y1 = self.point(right, bottom)
        self.canvas.box(x0 - grow, y0 - grow, x1 + grow, y1 + grow, colour)

    def wire(self, left, bottom, right, top, colour, width):
        half = width / self.scale / 2
        self.fill(min(left, right) - half, min(bottom, top) - half, max(left, right) + half, max(bottom, top) + half,
                  colour)

    def border(self):
        self.canvas.frame(self.left - 1, self.top - 1, self.left + self.width, self.top + self.height, FRAME)


def tech_lef_files():
    folder = Path(lef_files()[0]).parent
    files = sorted(folder.glob("*tech*.lef"))
    if not files:
        raise LayoutError(f"no technology LEF in {folder}")
    return files


def start_units(path, units):
    start = def_units(path)
    if start != units:
        raise LayoutError(f"{path} has {start} DEF units a micron, the ECO layout {units}")
    return units


# A piece counts as kept when the start layout has the same piece on any
# touched net, because a pin that changes nets takes its old wire along.
def split_pieces(touched, pieces, start):
    pool = Counter(piece for net in start for piece, _ in start[net])
    added, kept = [], []
    for net in touched:
        for piece, shapes in pieces.get(net, []):
            if pool[piece]:
                pool[piece] -= 1
                kept.append(shapes)
            else:
                added.append(shapes)
    return added, kept


def added_layers(added, vias):
    lengths, cuts = Counter(), Counter()
    layers = set()
    for segments, patches, points in added:
        for segment in segments:
            lengths[segment[0]] += length([segment])
        layers.update(shape[0] for shape in segments + patches)
        layers.update(vias[name][1] for name, _, _ in points)
        cuts.update(vias[name][2] for name, _, _ in points)
    wrong = sorted(layers - set(LAYER_COLOURS), key=rank)
    return lengths, cuts, wrong


# higher metal over lower, any wrong layer on top
def rank(layer):
    match = METAL.match(layer)
    return layer not in LAYER_COLOURS, int(match.group(1)) if match else 0, layer


def draw_change(panel, added, kept, vias, wire_width, via_width):
    for segments, patches, _ in kept:
        for _, left, bottom, right, top in segments + patches:
            panel.wire(left, bottom, right, top, OLD_WIRE, 1)

    shapes = sorted((shape for segments, patches, _ in added for shape in segments + patches),
                    key=lambda shape: rank(shape[0]))
    for layer, left, bottom, right, top in shapes:
        panel.wire(left, bottom, right, top, layer_colour(layer), wire_width)
    points = sorted((point for _, _, points in added for point in points), key=lambda point: rank(vias[point[0]][1]))
    for name, x, y in points if via_width else ():
        panel.wire(x, y, x, y, VIA_FRAME, via_width + 2)
        panel.wire(x, y, x, y, layer_colour(vias[name][1]), via_width)


def eco_picture(design, library, args):
    try:
        used = read_used(args.used) if args.used else {}
        touched = read_touched(args.nets) if args.nets else {}
    except (LayoutError, OSError) as error:
        sys.exit(f"spare_picture: {error}")
    missing = sorted(name for name in used if name not in design.components)
    if missing:
        sys.exit(f"spare_picture: used spares not in {args.def_file}: {', '.join(missing)}")
    try:
        vias = read_vias(tech_lef_files(), args.def_file) if args.start else {}
        pieces = read_wires(args.def_file, set(touched), design.units, vias)
        start = read_wires(args.start, set(touched), start_units(args.start, design.units), vias) \
            if args.start else {}
    except (LayoutError, DefError, OSError) as error:
        sys.exit(f"spare_picture: {error}")
    wires = {net: net_shapes(net_pieces) for net, net_pieces in pieces.items()}
    missing = sorted(net for net in touched if not wires.get(net, ([], []))[0])
    if missing:
        sys.exit(f"spare_picture: touched nets without wires in {args.def_file}: {', '.join(missing)}")
    added, kept = split_pieces(touched, pieces, start) if args.start else ([], [])
    if args.start:
        if not kept:
            sys.exit(f"spare_picture: no wire of the touched nets is the same in {args.start}, "
                     f"so it cannot be the start of {args.def_file}")
        unknown = sorted({name for _, _, points in added for name, _, _ in points} - set(vias))
        if unknown:
            sys.exit(f"spare_picture: vias not defined in the LEF or {args.def_file}: {', '.join(unknown)}")

    boxes = {name: outline(component, library.masters[component.master])
             for name, component in design.components.items()}
    near = [boxes[name] for name in used]
    if args.start:
        near += [(min(s[1], s[3]), min(s[2], s[4]), max(s[1], s[3]), max(s[2], s[4]))
                 for segments, patches, _ in added for s in segments + patches]
    else:
        near += [(min(s[1], s[3]), min(s[2], s[4]), max(s[1], s[3]), max(s[2], s[4]))
                 for net, reason in touched.items() if reason.startswith("new") or not used for s in wires[net][0]]
    if not near:
        sys.exit("spare_picture: nothing to draw, give --used or --nets")
    die = design.die
    zoom = tuple(args.zoom) if args.zoom else \
        (max(die[0], min(b[0] for b in near) - MARGIN_UM), max(die[1], min(b[1] for b in near) - MARGIN_UM),
         min(die[2], max(b[2] for b in near) + MARGIN_UM), min(die[3], max(b[3] for b in near) + MARGIN_UM))

    # islands that give spares, most used first, each shown close up
    islands = {}
    for name in used:
        islands.setdefault(name[:len("spare_iNN")], []).append(name)
    order = sorted(islands, key=lambda island: (-len(islands[island]), island))
    close_ups = []
    for island in order:
        cells = [box for name, box in boxes.items() if name.startswith(island + "_")]
        close_ups.append((island, (min(b[0] for b in cells) - 0.4, min(b[1] for b in cells) - 0.4,
                                   max(b[2] for b in cells) + 0.4, max(b[3] for b in cells) + 0.4)))
    numbers = {name: index for index, name in enumerate(used, 1)}

    # The added wire crowds round the busiest island, so it gets a panel of
    # its own: the island and the vias and patches within reach of it.
    detail = None
    if args.start and close_ups:
        island, area = close_ups[0]
        reach = (area[0] - REACH_UM, area[1] - REACH_UM, area[2] + REACH_UM, area[3] + REACH_UM)
        ends = [(x, y, x, y) for _, _, points in added for _, x, y in points]
        ends += [(min(s[1], s[3]), min(s[2], s[4]), max(s[1], s[3]), max(s[2], s[4]))
                 for _, patches, _ in added for s in patches]
        ends = [box for box in ends if box[2] >= reach[0] and box[0] <= reach[2]
                and box[3] >= reach[1] and box[1] <= reach[3]] + [area]
        detail = (island, (min(b[0] for b in ends) - 0.6, min(b[1] for b in ends) - 0.6,
                           max(b[2] for b in ends) + 0.6, max(b[3] for b in ends) + 0.6))

    # the block, the change and the islands side by side
    title_height = 3 * LINE
    block_scale = PANEL_HEIGHT / (die[3] - die[1])
    zoom_scale = min(PANEL_HEIGHT / (zoom[3] - zoom[1]), ZOOM_WIDTH / (zoom[2] - zoom[0]))
    block_width = int((die[2] - die[0]) * block_scale) + 1
    zoom_width = int((zoom[2] - zoom[0]) * zoom_scale) + 1
    legend_rows = 2 if args.start else 1
    detail_width = ZOOM_WIDTH + GAP if detail else 0
    canvas = Canvas(GAP + block_width + GAP + zoom_width + GAP + ISLAND_WIDTH + GAP + detail_width,
                    title_height + GAP + PANEL_HEIGHT + (legend_rows + 1) * LINE + GAP)
    block = Panel(canvas, GAP, title_height + GAP, die, block_scale)
    change = Panel(canvas, 2 * GAP + block_width, title_height + GAP, zoom, zoom_scale)
    panels = [(block, 2, 0, 1), (change, 3, 6, 0)]
    top = title_height + GAP
    for island, area in close_ups:
        if top + LINE > title_height + GAP + PANEL_HEIGHT - LINE * (len(used) + 1):
            break
        panel = Panel(canvas, change.left + change.width + GAP, top + LINE, area,
                      ISLAND_WIDTH / (area[2] - area[0]))
        canvas.text(panel.left, top, f"{island} close up, {len(islands[island])} used")
        panels.append((panel, 3, 6, 0))
        top = panel.top + panel.height + GAP
    detail_panel = None
    if detail:
        island, area = detail
        top = title_height + GAP
        scale = min(ZOOM_WIDTH / (area[2] - area[0]), (PANEL_HEIGHT - LINE) / (area[3] - area[1]))
        panel = Panel(canvas, change.left + change.width + GAP + ISLAND_WIDTH + GAP, top + LINE, area, scale)
        canvas.text(panel.left, top, f"added wire near {island}, x {area[0]:.0f} to {area[2]:.0f} um, "
                    f"y {area[1]:.0f} to {area[3]:.0f} um")
        panels.append((panel, 3, 6, 0))
        detail_panel = panel

    for panel, wire_width, via_width, grow in panels:
        for name, component in design.components.items():
            master = library.masters[component.master]
            if master.cls.startswith("BLOCK"):
                panel.fill(*boxes[name], MACRO)
            elif not LEFT_OUT.match(component.master) and not name.startswith("spare_"):
                panel.fill(*boxes[name], ECO_CELL)
        for name in design.components:
            if name.startswith("spare_"):
                panel.fill(*boxes[name], USED_SPARE if name in used else FREE_SPARE, grow=grow)
        if args.start:
            draw_change(panel, added, kept, vias, wire_width, via_width)
        else:
            for net, reason in sorted(touched.items(), key=lambda item: item[1].startswith("new")):
                colour = NEW_NET if reason.startswith("new") else OLD_NET
                segments, points = wires[net]
                for _, left, bottom, right, top in segments:
                    panel.wire(left, bottom, right, top, colour, wire_width)
                for _, x, y in points if via_width else ():
                    panel.wire(x, y, x, y, colour, via_width)
        if panel is block:
            for name in used:
                panel.fill(*boxes[name], USED_SPARE, grow=2)
        panel.border()

    # island names in the change panel, spare numbers close up
    for island, area in close_ups:
        x, y = change.point(area[2], area[3])
        if change.visible(*area):
            x = min(x, change.left + change.width - 40)
            y = max(y, change.top + 20)
            canvas.box(x + 3, y - 17, x + 36, y - 1, BACKGROUND)
            width = canvas.text(x + 6, y - 14, island.removeprefix("spare_"), height=10)
            canvas.frame(x + 3, y - 17, x + width + 8, y - 1, TEXT)
    for panel, *_ in panels[2:]:
        for name, number in numbers.items() if panel is not detail_panel else ():
            if panel.visible(*boxes[name]):
                box = boxes[name]
                x, y = panel.point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                label = str(number)
                canvas.box(x - 4 * len(label) - 2, y - 7, x + 4 * len(label) + 1, y + 6, BACKGROUND)
                canvas.text(x - 4 * len(label), y - 5, label, height=10)
    left, bottom = block.point(zoom[0], zoom[1])
    right, top = block.point(zoom[2], zoom[3])
    canvas.frame(left - 2, top - 2, right + 2, bottom + 2, TEXT, 2)
    if detail:
        left, bottom = change.point(detail[1][0], detail[1][1])
        right, top = change.point(detail[1][2], detail[1][3])
        canvas.frame(left - 1, top - 1, right + 1, bottom + 1, TEXT)

    # the used spares by number and function
    row = title_height + GAP + PANEL_HEIGHT - LINE * len(used)
    column = change.left + change.width + GAP
    for name, number in numbers.items():
        canvas.text(column + (8 if number < 10 else 0), row, str(number), height=10)
        canvas.text(column + 26, row, used[name].function.split()[-1], height=10)
        canvas.text(column + 130, row, name.removeprefix("spare_"), height=10)
        row += LINE

    # title and legend
    title = args.title or f"{Path(args.def_file).name}: {len(used)} spares used, {len(touched)} nets touched"
    if args.start:
        title += f", drawn from {args.def_file}, added wire against {args.start}"
    canvas.text(GAP, GAP // 2, title, height=13)
    canvas.text(GAP, GAP // 2 + LINE + 6, f"whole block, {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um", height=10)
    canvas.text(change.left, GAP // 2 + LINE + 6,
                f"change, x {zoom[0]:.0f} to {zoom[2]:.0f} um, y {zoom[1]:.0f} to {zoom[3]:.0f} um", height=10)
    row = title_height + GAP + PANEL_HEIGHT + LINE
    column = GAP
    if args.start:
        lengths, cuts, wrong = added_layers(added, vias)
        entries = [(USED_SPARE, "used spare"), (FREE_SPARE, "free spare")]
        entries += [(colour, f"added {layer}, {lengths.get(layer, 0):.1f} um")
                    for layer, colour in LAYER_COLOURS.items()]
        entries.append((WRONG_LAYER, "added M1 or M5 and above: " +
                        (", ".join(f"{layer} {lengths.get(layer, 0):.1f} um" for layer in wrong) or "none")))
        entries.append((None, "added via, in the colour of its upper metal: " +
                        (", ".join(f"{cut} {count}" for cut, count in sorted(cuts.items())) or "none")))
        entries += [(OLD_WIRE, "kept wire of a touched net"), (ECO_CELL, "cell"), (MACRO, "macro")]
    else:
        entries = [(USED_SPARE, "used spare"), (FREE_SPARE, "free spare"), (NEW_NET, "new net"),
                   (OLD_NET, "net that gains or loses a pin"), (ECO_CELL, "cell"), (MACRO, "macro")]
    for colour, text in entries:
        if column + 20 + Canvas(1, 1).text(0, 0, text, height=10) > canvas.width - GAP:
            row += LINE + 4
            column = GAP
        if colour is None:
            canvas.box(column + 2, row, column + 13, row + 11, VIA_FRAME)
            canvas.box(column + 4, row + 2, column + 11, row + 9, LAYER_COLOURS["M3"])
        else:
            canvas.box(column, row, column + 14, row + 11, colour)
        column += 20 + canvas.text(column + 20, row, text, height=10) + 24
    canvas.write(args.output)
    print(f"spare_picture: {len(used)} used spares and {len(touched)} nets drawn in {args.output} "
          f"({canvas.width} x {canvas.height}), change at ({zoom[0]:.1f}, {zoom[1]:.1f}) to "
          f"({zoom[2]:.1f}, {zoom[3]:.1f}) um")
    if args.start:
        wire = ", ".join(f"{layer} {lengths[layer]:.2f} um" for layer in sorted(lengths, key=rank))
        via = ", ".join(f"{cut} {count}" for cut, count in sorted(cuts.items())) or "none"
        print(f"spare_picture: added wire {wire}, vias {via}, off M2 to M4: {', '.join(wrong) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per micron")
    parser.add_argument("--used", metavar="FILE", help="an ECO's used spares (spare, master, x_um, y_um, function)")
    parser.add_argument("--nets", metavar="FILE", help="an ECO's touched nets (net, reason)")
    parser.add_argument("--zoom", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="area of the change panel, um (default: the used spares and new nets)")
    parser.add_argument("--title", help="title of the ECO picture")
    parser.add_argument("--start", metavar="DEF",
                        help="the ECO's start layout; the wire that the change added is drawn in a colour per layer")
    args = parser.parse_args()
    if args.start and not args.nets:
        parser.error("--start needs --nets")

    try:
        design = read_def(args.def_file)
        library = read_lef(lef_files())
    except LayoutError as error:
        sys.exit(f"spare_picture: {error}")
    unknown = sorted({component.master for component in design.components.values()} - set(library.masters))
    if unknown:
        sys.exit(f"spare_picture: no LEF for {unknown[0]}")
    if args.used or args.nets:
        eco_picture(design, library, args)
    else:
        block_picture(design, library, args)


if __name__ == "__main__":
    main()
