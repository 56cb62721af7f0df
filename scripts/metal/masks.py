#!/usr/bin/env python3
"""The masks that a metal-only change makes anew, from the two GDS files.

Every net that the change drew anew is listed in layers.py's report. Around
each of them, where its wires lay before and after, the two GDS files are
compared layer by layer: a layer whose drawn area differs there is a mask to
be made again. Outside those boxes the two layouts come from the same DEF
lines, which layers.py compares. Writes one line a layer with the area that
differs, and the nets whose boxes hold it; the cells' own layers, which the
layer map leaves out, are compared too and named by number. A net of the
report missing from a DEF stops it. Run with KLayout's Python.
"""
import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layers  # noqa: E402


def layer_names(path):
    names = {}
    text = open(path).read()
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(number), int(datatype))] = name
    if not names:
        raise ValueError(f"{path} has no layer map")
    return names


def net_box(entry, units, margin):
    shapes, _ = layers.shapes(entry)
    points = []
    for kind, layer, place in shapes:
        if kind == "wire":
            points += [(place[0], place[1]), (place[2], place[3])]
        elif place[0] is not None:
            points.append((place[0], place[1]))
    if not points:
        return None
    xs = [point[0] / units for point in points]
    ys = [point[1] / units for point in points]
    return db.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)


def main():
    parser = argparse.ArgumentParser(description="masks made anew by a metal-only change")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--final-gds", required=True)
    parser.add_argument("--layers", required=True, help="the report of layers.py")
    parser.add_argument("--map", required=True, help="the KLayout technology with the layer map")
    parser.add_argument("--units", type=float, default=1000.0)
    parser.add_argument("--margin", type=float, default=1.0, help="um around each net's wires")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = []
    for line in open(args.layers).read().splitlines()[1:]:
        if line.startswith("layer nets"):
            break
        names.append(line.split()[0])
    try:
        mapping = layer_names(args.map)
        before = layers.entries(args.start_def, "NETS")
        after = layers.entries(args.final_def, "NETS")
    except ValueError as error:
        print(f"masks: {error}", file=sys.stderr)
        return 1
    boxes = {}
    for name in names:
        if name not in after:
            print(f"masks: {name} is not in {args.final_def}", file=sys.stderr)
            return 1
        for entry in (before.get(name), after[name]):
            box = net_box(entry, args.units, args.margin) if entry else None
            if box is not None:
                boxes[name] = boxes[name] + box if name in boxes else box

    layouts = []
    for path in (args.start_gds, args.final_gds):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    dbu = layouts[0].dbu
    clip = db.Region()
    for box in boxes.values():
        clip.insert(box.to_itype(dbu))
    clip.merge()

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    # the cells' own layers, which the map leaves out, are compared by number
    for key in keys:
        mapping.setdefault(key, f"{key[0]}/{key[1]}")

    rows = []
    for key in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(*key)
            region = db.Region()
            if index is not None:
                for polygon in clip.each():
                    box = polygon.bbox()
                    region.insert(db.Region(layout.top_cell().begin_shapes_rec_touching(index, box)) & db.Region(box))
            region.merge()
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() * dbu * dbu
        if area > 0:
            holders = sorted(name for name, box in boxes.items()
                             if not (difference & db.Region(box.to_itype(dbu))).is_empty())
            rows.append((mapping[key], area, holders))

    with open(args.out, "w") as file:
        file.write(f"{len(boxes)} nets compared in {clip.count()} boxes of {clip.area() * dbu * dbu:.0f} um2\n")
        file.write("layer differing_um2 nets\n")
        for name, area, holders in rows:
            file.write(f"{name} {area:.4f} {len(holders)} {' '.join(holders)}\n")
    print(f"masks: {len(rows)} layers differ: {' '.join(row[0] for row in rows) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
