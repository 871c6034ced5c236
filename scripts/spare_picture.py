#!/usr/bin/env python3
"""Draw a layout's spare islands over its macros and cells (fill, decap and
taps left out), as a PNG. With an ECO's used spares and touched nets, draw
the area of the change beside the whole block instead."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import lef_files  # noqa: E402
from check_spares import read_used  # noqa: E402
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
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
PANEL_HEIGHT = 760
MARGIN_UM = 3.0
ZOOM_WIDTH = 500
ISLAND_WIDTH = 440
GAP = 24
LINE = 16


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


# Segments come back as (layer, x0, y0, x1, y1) and vias as (layer, x, y)
# points, in um; patches (RECT) are kept as segments of their box.
def read_wires(path, nets, units):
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
                    statement = [name]
            if statement is not None:
                statement.append(stripped)
                if stripped.endswith(";"):
                    wires[statement[0]] = net_shapes(" ".join(statement[1:]), units)
                    statement = None
    return wires


def net_shapes(text, units):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    segments, vias = [], []
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in WIRING and index > 0 and words[index - 1] == "+" or word == "NEW":
            layer, last = words[index + 1], None
            index += 2
            continue
        if word == "+":
            layer = None
        elif layer is None:
            pass
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            if last is not None:
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = end
        elif word == "RECT" and last is not None:
            end = words.index(")", index)
            left, bottom, right, top = (int(v) / units for v in words[index + 2:end])
            segments.append((layer, last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
            index = end
        elif word == "MASK":
            index += 1
        elif last is not None and re.match(r"^[A-Za-z]", word):
            vias.append((layer, last[0], last[1]))
        index += 1
    return segments, vias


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


def eco_picture(design, library, args):
    try:
        used = read_used(args.used) if args.used else {}
        touched = read_touched(args.nets) if args.nets else {}
    except (LayoutError, OSError) as error:
        sys.exit(f"spare_picture: {error}")
    missing = sorted(name for name in used if name not in design.components)
    if missing:
        sys.exit(f"spare_picture: used spares not in {args.def_file}: {', '.join(missing)}")
    wires = read_wires(args.def_file, set(touched), design.units)
    missing = sorted(net for net in touched if not wires.get(net, ([], []))[0])
    if missing:
        sys.exit(f"spare_picture: touched nets without wires in {args.def_file}: {', '.join(missing)}")

    boxes = {name: outline(component, library.masters[component.master])
             for name, component in design.components.items()}
    near = [boxes[name] for name in used]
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

    # the block, the change and the islands side by side
    title_height = 3 * LINE
    block_scale = PANEL_HEIGHT / (die[3] - die[1])
    zoom_scale = min(PANEL_HEIGHT / (zoom[3] - zoom[1]), ZOOM_WIDTH / (zoom[2] - zoom[0]))
    block_width = int((die[2] - die[0]) * block_scale) + 1
    zoom_width = int((zoom[2] - zoom[0]) * zoom_scale) + 1
    canvas = Canvas(GAP + block_width + GAP + zoom_width + GAP + ISLAND_WIDTH + GAP,
                    title_height + GAP + PANEL_HEIGHT + 2 * LINE + GAP)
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
        for net, reason in sorted(touched.items(), key=lambda item: item[1].startswith("new")):
            colour = NEW_NET if reason.startswith("new") else OLD_NET
            segments, vias = wires[net]
            for _, left, bottom, right, top in segments:
                panel.wire(left, bottom, right, top, colour, wire_width)
            for _, x, y in vias if via_width else ():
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
        for name, number in numbers.items():
            if panel.visible(*boxes[name]):
                box = boxes[name]
                x, y = panel.point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                label = str(number)
                canvas.box(x - 4 * len(label) - 2, y - 7, x + 4 * len(label) + 1, y + 6, BACKGROUND)
                canvas.text(x - 4 * len(label), y - 5, label, height=10)
    left, bottom = block.point(zoom[0], zoom[1])
    right, top = block.point(zoom[2], zoom[3])
    canvas.frame(left - 2, top - 2, right + 2, bottom + 2, TEXT, 2)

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
    canvas.text(GAP, GAP // 2, title, height=13)
    canvas.text(GAP, GAP // 2 + LINE + 6, f"whole block, {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um", height=10)
    canvas.text(change.left, GAP // 2 + LINE + 6,
                f"change, x {zoom[0]:.0f} to {zoom[2]:.0f} um, y {zoom[1]:.0f} to {zoom[3]:.0f} um", height=10)
    row = title_height + GAP + PANEL_HEIGHT + LINE
    column = GAP
    for colour, text in ((USED_SPARE, "used spare"), (FREE_SPARE, "free spare"), (NEW_NET, "new net"),
                         (OLD_NET, "net that gains or loses a pin"), (ECO_CELL, "cell"), (MACRO, "macro")):
        canvas.box(column, row, column + 14, row + 11, colour)
        column += 20 + canvas.text(column + 20, row, text, height=10) + 24
    canvas.write(args.output)
    print(f"spare_picture: {len(used)} used spares and {len(touched)} nets drawn in {args.output} "
          f"({canvas.width} x {canvas.height}), change at ({zoom[0]:.1f}, {zoom[1]:.1f}) to "
          f"({zoom[2]:.1f}, {zoom[3]:.1f}) um")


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
    args = parser.parse_args()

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
