#!/usr/bin/env python3
"""List the masks that differ between two GDS files of one block, layer by layer, with the kit's
layer names."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

COLUMNS = ["layer", "gds", "status", "xor_um2", "xor_box_um", "instances", "labels"]


class DiffError(Exception):
    pass


def kit_folder():
    home = os.environ.get("FLOW_HOME")
    return Path(home) / "platforms" / "asap7" / "KLayout" if home else None


# The properties file names a layer "19   / 0     M1 drawing"; the
# technology file's DEF layer map fills in the layers that it leaves unnamed.
def layer_names(properties, technology):
    names = {}
    try:
        root = ElementTree.parse(properties).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise DiffError(f"could not read the layer properties {properties}: {error}") from None
    for node in root.iter("properties"):
        source = re.match(r"^(\d+)/(\d+)", node.findtext("source") or "")
        label = re.match(r"^\s*\d+\s*/\s*\d+\s+(\S+)\s*(\S*)", node.findtext("name") or "")
        if source and label:
            purpose = label.group(2).lower()
            name = label.group(1) if purpose in ("", "drawing") else f"{label.group(1)}.{purpose}"
            names[(int(source.group(1)), int(source.group(2)))] = name
    try:
        text = Path(technology).read_text()
    except OSError as error:
        raise DiffError(f"could not read the technology file {technology}: {error}") from None
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        key = (int(layer), int(datatype))
        if key not in names:
            base, _, purpose = name.partition(".")
            names[key] = f"{base}.{purpose.lower()}" if purpose else base
    if not names:
        raise DiffError(f"no layer names in {properties} or {technology}")
    return names


def read_layout(path):
    if not Path(path).is_file():
        raise DiffError(f"missing file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise DiffError(f"could not read {path}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DiffError(f"{path} has {len(tops)} top cells, expected one")
    return layout


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


# geometry of one layer, in a worker
LAYOUTS = []


def load(paths):
    LAYOUTS[:] = [read_layout(path) for path in paths]


def labels(layout, index):
    if not any(not cell.shapes(index).is_empty() and any(True for _ in cell.shapes(index).each(db.Shapes.STexts))
               for cell in layout.each_cell()):
        return Counter()
    found = Counter()
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def compare_layer(key):
    try:
        store = db.DeepShapeStore()
        store.threads = 1
        regions = []
        texts = []
        for layout in LAYOUTS:
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
                texts.append(Counter())
                continue
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
            texts.append(labels(layout, index))
        difference = regions[0] ^ regions[1]
        unit = LAYOUTS[0].dbu
        box = difference.bbox()
        where = "-" if difference.is_empty() else \
            f"{box.left * unit:.3f},{box.bottom * unit:.3f},{box.right * unit:.3f},{box.top * unit:.3f}"
        moved_labels = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        return key, not difference.is_empty(), difference.area() * unit * unit, where, moved_labels, None
    except Exception as error:  # a layer that cannot be compared fails the run
        return key, None, None, None, None, f"{type(error).__name__}: {error}"


# instances, cell by cell
def instance_keys(layout, cell):
    keys = Counter()
    for instance in cell.each_inst():
        key = (instance.cell.name, str(instance.dcplx_trans))
        if instance.is_regular_array():
            key += (str(instance.da), str(instance.db), instance.na, instance.nb)
        keys[key] += 1
    return keys


def cell_layers(layout, keys):
    reached = {}
    for cell in layout.each_cell():
        reached[cell.name] = {key for key, index in keys.items() if not cell.begin_shapes_rec(index).at_end()}
    return reached


def compare_instances():
    before, after = LAYOUTS
    changed = Counter()
    only = []
    names_before = {cell.name: cell for cell in before.each_cell()}
    names_after = {cell.name: cell for cell in after.each_cell()}
    for name in sorted(set(names_before) | set(names_after)):
        if name not in names_before or name not in names_after:
            only.append(name)
            continue
        keys_before = instance_keys(before, names_before[name])
        keys_after = instance_keys(after, names_after[name])
        for key, count in ((keys_before - keys_after) + (keys_after - keys_before)).items():
            changed[key[0]] += count
    reached = cell_layers(before, layer_keys(before))
    for name, layers in cell_layers(after, layer_keys(after)).items():
        reached.setdefault(name, set()).update(layers)
    per_layer = Counter()
    for name, count in changed.items():
        for key in reached.get(name, ()):
            per_layer[key] += count
    return changed, per_layer, only


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the start layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("-o", "--output", help="write the table as TSV")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at once")
    folder = kit_folder()
    parser.add_argument("--properties", default=folder / "asap7.lyp" if folder else None,
                        help="the kit's KLayout layer properties (default: from FLOW_HOME)")
    parser.add_argument("--technology", default=folder / "asap7.lyt" if folder else None,
                        help="the kit's KLayout technology file (default: from FLOW_HOME)")
    parser.add_argument("--may-change", nargs="+", metavar="LAYER",
                        help="fail if a layer outside these (kit names, such as M2 V1) changes")
    args = parser.parse_args()
    start = time.monotonic()

    try:
        if args.properties is None or args.technology is None:
            raise DiffError("FLOW_HOME is not set and no layer properties or technology file is given")
        names = layer_names(args.properties, args.technology)
        before = read_layout(args.before)
        after = read_layout(args.after)
        if abs(before.dbu - after.dbu) > 1e-12:
            raise DiffError(f"database units differ: {before.dbu} and {after.dbu} um")
    except DiffError as error:
        print(f"FAIL mask_diff: {error}")
        return 1
    keys = sorted(set(layer_keys(before)) | set(layer_keys(after)))
    del before, after

    # Every worker reads both files and takes whole layers, and one of them
    # also compares the instances, so that no more than --jobs processes run.
    try:
        with ProcessPoolExecutor(max_workers=max(1, args.jobs), initializer=load,
                                 initargs=((args.before, args.after),)) as pool:
            instances = pool.submit(compare_instances)
            results = {result[0]: result for result in pool.map(compare_layer, keys)}
            changed_cells, instance_counts, single_cells = instances.result()
    except Exception as error:  # a worker that dies leaves the comparison incomplete
        print(f"FAIL mask_diff: the comparison stopped, {type(error).__name__}: {error}")
        print("mask_diff: FAIL no result")
        return 1

    rows = []
    failures = []
    unnamed = []
    for key in keys:
        _, differs, area, where, moved_labels, error = results[key]
        name = names.get(key)
        if name is None:
            unnamed.append(key)
            name = f"{key[0]}/{key[1]}"
        if error:
            failures.append(f"FAIL mask_diff: layer {name} ({key[0]}/{key[1]}) could not be compared: {error}")
            continue
        status = "changed" if differs or moved_labels else "unchanged"
        rows.append([name, f"{key[0]}/{key[1]}", status, f"{area:.6f}", where, str(instance_counts.get(key, 0)),
                     str(moved_labels)])

    widths = [max(len(column), *(len(row[i]) for row in rows)) if rows else len(column)
              for i, column in enumerate(COLUMNS)]
    for row in [COLUMNS, *rows]:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(f"instances: {sum(changed_cells.values())} differ, of cells "
          + (", ".join(f"{name} {count}" for name, count in changed_cells.most_common(6)) or "none"))
    if single_cells:
        print(f"cells in one file only: {', '.join(single_cells[:10])}")
    for name, gds, status, _, _, count, _ in rows:
        if status == "unchanged" and count != "0":
            print(f"note: {name} ({gds}) keeps its geometry although {count} instances that reach it differ")
    for key in unnamed:
        print(f"note: {key[0]}/{key[1]} has no name in the kit's layer tables")
    for line in failures:
        print(line)

    if args.output and not failures:
        lines = [f"# generated by scripts/mask_diff.py from {args.before} and {args.after}", "\t".join(COLUMNS)]
        lines += ["\t".join(row) for row in rows]
        Path(args.output).write_text("\n".join(lines) + "\n")

    changed = [row[0] for row in rows if row[2] == "changed"]
    print(f"time: {time.monotonic() - start:.0f} s")
    if failures:
        print(f"mask_diff: FAIL {len(failures)} of {len(keys)} layers could not be compared")
        return 1
    print(f"mask_diff: {len(changed)} of {len(keys)} layers change" + (f": {' '.join(changed)}" if changed else ""))
    if args.may_change is not None:
        held = [name for name in changed if name not in args.may_change]
        if held:
            print(f"summary: FAIL held layers changed: {' '.join(held)}; changed: {' '.join(changed)}")
            return 1
        print(f"summary: {len(changed)} of {len(keys)} layers changed, all among {' '.join(args.may_change)}: "
              + (" ".join(changed) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
