#!/usr/bin/env python3
"""The DRC windows that a metal-only change crosses, and the draws that read them.

Sign-off's DRC runs its deck on a draw of the die's windows, a grid of
columns by rows, and leaves the GDS of each window it read in its drc folder.
This takes the wires and vias of the nets that the change drew anew (the nets
of layers.py's report), less those that the layout before the change has
already where it is given, finds the grid windows that they cross, and places
each window of each draw on the grid cell that its layers cover most. It lists
every crossed window with the draws that read it, and counts those that no
draw read. A draw folder without windows, a window that cannot be placed, or a net of
the report missing from the DEF stops it. Run with KLayout's Python.
"""
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layers  # noqa: E402


def window_cells(folder, width, height):
    """Grid cells of the windows that one draw read."""
    files = glob.glob(os.path.join(folder, "window*.gds"))
    if not files:
        raise ValueError(f"{folder} holds no window")
    cells = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        # The window is the grid cell that the extents of its layers cover most; rails and straps reach out of
        # it and are left out, and shapes that cross its edge are kept whole.
        extents = db.DBox()
        for index in layout.layer_indexes():
            extent = top.dbbox_per_layer(index)
            if not extent.empty() and extent.width() <= width * 1.5 and extent.height() <= height * 1.5:
                extents += extent
        if extents.empty():
            raise ValueError(f"{path} has no shape to place it by")
        best = None
        for column in range(int(extents.left // width), int(extents.right // width) + 1):
            for row in range(int(extents.bottom // height), int(extents.top // height) + 1):
                cell = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
                overlap = (cell & extents).area() if cell.overlaps(extents) else 0.0
                if best is None or overlap > best[0]:
                    best = (overlap, (column, row))
        cells.add(best[1])
    return cells


def main():
    parser = argparse.ArgumentParser(description="DRC windows crossed by a metal-only change")
    parser.add_argument("--def", dest="def_path", required=True, help="the changed layout")
    parser.add_argument("--start", help="the layout before the change; its shapes are left out")
    parser.add_argument("--layers", required=True, help="the report of layers.py")
    parser.add_argument("--draw", action="append", default=[], help="NAME=FOLDER of a sign-off run's drc folder")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("X_UM", "Y_UM"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--units", type=float, default=1000.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width = args.die[0] / args.grid[0]
    height = args.die[1] / args.grid[1]
    names = []
    for line in open(args.layers).read().splitlines()[1:]:
        if line.startswith("layer nets"):
            break
        names.append(line.split()[0])
    if not names:
        print(f"windows: no net in {args.layers}", file=sys.stderr)
        return 1
    entries = layers.entries(args.def_path, "NETS")
    before = layers.entries(args.start, "NETS") if args.start else {}
    crossed = {}
    for name in names:
        if name not in entries:
            print(f"windows: {name} is not in {args.def_path}", file=sys.stderr)
            return 1
        shapes, _ = layers.shapes(entries[name])
        kept = set(layers.shapes(before[name])[0]) if name in before else set()
        for kind, layer, place in shapes:
            if (kind, layer, place) in kept:
                continue
            if kind == "wire":
                x0, y0, x1, y1 = (value / args.units for value in place)
            else:
                x0 = x1 = place[0] / args.units
                y0 = y1 = place[1] / args.units
            for column in range(int(min(x0, x1) // width), int(max(x0, x1) // width) + 1):
                for row in range(int(min(y0, y1) // height), int(max(y0, y1) // height) + 1):
                    crossed.setdefault((column, row), set()).add(name)

    draws = []
    for item in args.draw:
        label, _, folder = item.partition("=")
        try:
            draws.append((label, window_cells(folder, width, height)))
        except ValueError as error:
            print(f"windows: {error}", file=sys.stderr)
            return 1

    unread = 0
    with open(args.out, "w") as file:
        file.write(f"window grid {args.grid[0]} x {args.grid[1]} of {width:.3f} x {height:.3f} um\n")
        file.write("column row x_um y_um nets read_by\n")
        for cell in sorted(crossed, key=lambda item: (item[1], item[0])):
            readers = [label for label, cells in draws if cell in cells]
            unread += not readers
            file.write(f"{cell[0]} {cell[1]} {cell[0] * width:.1f} {cell[1] * height:.1f} {len(crossed[cell])} "
                       f"{','.join(readers) or 'none'}\n")
        for label, cells in draws:
            file.write(f"draw {label}: {len(cells)} windows, {len(cells & set(crossed))} of them crossed\n")
        file.write(f"{len(crossed)} windows crossed, {len(crossed) - unread} read by a draw, {unread} by none\n")
    print(f"windows: {len(crossed)} windows crossed by {len(names)} nets, {len(crossed) - unread} read by a draw, "
          f"{unread} by none")
    return 0


if __name__ == "__main__":
    sys.exit(main())
