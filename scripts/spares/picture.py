#!/usr/bin/env python3
import argparse
import os
import re
import sys


def read_blocks(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size and re.search(r"CLASS\s+BLOCK", body):
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="picture of a level's registers, macros and spare clusters")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEFs of the macros")
    parser.add_argument("--registers", required=True, help="survey's register list")
    parser.add_argument("--spares", required=True, help="spare list of the spare check")
    parser.add_argument("--out", required=True, help="SVG to write")
    parser.add_argument("--start", help="the layout before a metal-only change, whose new wires are drawn")
    parser.add_argument("--layers", help="the change's report of layers.py, naming the nets it drew anew")
    args = parser.parse_args()

    blocks = read_blocks(args.lef)
    units = 1000.0
    die = None
    macros = []
    with open(args.def_path) as file:
        for line in file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
            match = re.match(r"\s*-\s+\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match and match.group(1) in blocks:
                width, height = blocks[match.group(1)]
                if match.group(4) in ("R90", "R270", "MXR90", "MYR90"):
                    width, height = height, width
                macros.append((int(match.group(2)) / units, int(match.group(3)) / units, width, height))
            if line.startswith("END COMPONENTS"):
                break
    if die is None:
        sys.exit(f"picture: no DIEAREA in {args.def_path}")

    registers = []
    for line in list(open(args.registers))[1:]:
        fields = line.split()
        registers.append((float(fields[2]), float(fields[3])))
    clusters = {}
    used = set()
    for line in open(args.spares):
        fields = line.split()
        if len(fields) >= 5 and fields[1].startswith("spare_") and fields[2].startswith("SDFH"):
            clusters.setdefault(fields[0], []).append((float(fields[3]), float(fields[4])))
        if len(fields) >= 7 and fields[1].startswith("spare_") and fields[-1] == "used":
            used.add(fields[0])

    # the wires and vias that a metal-only change drew, which the layout before it lacks
    segments = []
    if args.start and args.layers:
        sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "metal"))
        import layers
        names = [line.split()[0] for line in open(args.layers).read().splitlines()[1:] if len(line.split()) > 3]
        before = layers.entries(args.start, "NETS")
        after = layers.entries(args.def_path, "NETS")
        for name in names:
            kept = set(layers.shapes(before[name])[0]) if name in before else set()
            for shape in layers.shapes(after[name])[0]:
                if shape[0] == "wire" and shape not in kept:
                    segments.append([value / units for value in shape[2]])
    if not registers or not clusters:
        sys.exit("picture: no register or no spare flip-flop to draw")

    width, height = die[2] - die[0], die[3] - die[1]
    scale = 1000.0 / width
    margin = 40

    def x(value):
        return margin + (value - die[0]) * scale

    def y(value):
        return margin + (die[3] - value) * scale

    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{1000 + 2 * margin:.0f}" height="{height * scale + 2 * margin:.0f}">',
             '<rect width="100%" height="100%" fill="white"/>',
             f'<rect x="{x(die[0]):.1f}" y="{y(die[3]):.1f}" width="{width * scale:.1f}" height="{height * scale:.1f}" fill="none" stroke="black"/>']
    for left, bottom, macro_width, macro_height in macros:
        parts.append(f'<rect x="{x(left):.1f}" y="{y(bottom + macro_height):.1f}" width="{macro_width * scale:.1f}" '
                     f'height="{macro_height * scale:.1f}" fill="#d8d8d8" stroke="#909090"/>')
    for px, py in registers:
        parts.append(f'<circle cx="{x(px):.1f}" cy="{y(py):.1f}" r="1.2" fill="#4a78b0"/>')
    for name, points in sorted(clusters.items()):
        cx = sum(point[0] for point in points) / len(points)
        cy = sum(point[1] for point in points) / len(points)
        stroke = ' stroke="black" stroke-width="2.5"' if name in used else ""
        parts.append(f'<rect x="{x(cx) - 5:.1f}" y="{y(cy) - 5:.1f}" width="10" height="10" fill="#d04020"{stroke}/>')
    # each wire as a filled bar, which the converter draws in its colour where it greys out thin lines
    for x0, y0, x1, y1 in segments:
        left, right = sorted((x(x0), x(x1)))
        top, bottom = sorted((y(y0), y(y1)))
        parts.append(f'<rect x="{left - 1.5:.1f}" y="{top - 1.5:.1f}" width="{right - left + 3:.1f}" '
                     f'height="{bottom - top + 3:.1f}" fill="#00b000"/>')
    parts.append("</svg>")
    with open(args.out, "w") as file:
        file.write("\n".join(parts) + "\n")
    print(f"picture: {len(registers)} registers, {len(macros)} macros, {len(clusters)} clusters, {len(used)} of them "
          f"with used spares, {len(segments)} new wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
