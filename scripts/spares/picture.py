#!/usr/bin/env python3
import argparse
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
    for line in open(args.spares):
        fields = line.split()
        if len(fields) >= 5 and fields[1].startswith("spare_") and fields[2].startswith("SDFH"):
            clusters.setdefault(fields[0], []).append((float(fields[3]), float(fields[4])))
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
        parts.append(f'<rect x="{x(cx) - 5:.1f}" y="{y(cy) - 5:.1f}" width="10" height="10" fill="#d04020"/>')
    parts.append("</svg>")
    with open(args.out, "w") as file:
        file.write("\n".join(parts) + "\n")
    print(f"picture: {len(registers)} registers, {len(macros)} macros, {len(clusters)} clusters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
