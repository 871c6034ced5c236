#!/usr/bin/env python3
"""Draw a layout's spare islands over its macros and cells (fill, decap and
taps left out), as a PNG."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import lef_files  # noqa: E402
from deflib import LayoutError, read_def, read_lef  # noqa: E402

BACKGROUND = (255, 255, 255)
MACRO = (150, 150, 150)
CELL = (200, 200, 200)
SPARE = (210, 30, 30)
LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per micron")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        library = read_lef(lef_files())
    except LayoutError as error:
        sys.exit(f"spare_picture: {error}")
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
            master = library.masters.get(component.master)
            if master is None:
                sys.exit(f"spare_picture: no LEF for {component.master}")
            width_um, height_um = master.width, master.height
            if component.orient in ("E", "W", "FE", "FW"):
                width_um, height_um = height_um, width_um
            is_macro = master.cls.startswith("BLOCK")
            is_spare = name.startswith("spare_")
            if layer == "macro" and is_macro:
                fill(component.x, component.y, component.x + width_um, component.y + height_um, MACRO)
            elif layer == "cell" and not is_macro and not is_spare and not LEFT_OUT.match(component.master):
                fill(component.x, component.y, component.x + width_um, component.y + height_um, CELL)
            elif layer == "spare" and is_spare:
                # an island is 3 um wide, so each cell is drawn 1 um larger all round
                fill(component.x - 1, component.y - 1, component.x + width_um + 1, component.y + height_um + 1, SPARE)
                spares += 1
    if not spares:
        sys.exit(f"spare_picture: no spare cells in {args.def_file}")
    png(args.output, pixels, width, height)
    print(f"spare_picture: {spares} spare cells drawn in {args.output} ({width} x {height})")


if __name__ == "__main__":
    main()
