#!/usr/bin/env python3
import argparse
import re
import sys

PLACEMENT = re.compile(r"(\+\s*(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)")


def main():
    parser = argparse.ArgumentParser(description="shift every cell of some spare clusters")
    parser.add_argument("source", help="layout with spares")
    parser.add_argument("target", help="layout to write")
    parser.add_argument("--cluster", action="append", help="cluster to move (repeatable, c00 when not given)")
    parser.add_argument("--dx-um", type=float, default=200.0)
    parser.add_argument("--dy-um", type=float, default=0.0)
    args = parser.parse_args()

    units = None
    section = False
    moving = False
    moved = 0
    clusters = args.cluster or ["c00"]
    prefixes = tuple(f"spare_{cluster}_" for cluster in clusters)
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = True
            elif text.startswith("END COMPONENTS"):
                section = False
            elif section:
                if text.startswith("- "):
                    moving = text.split()[1].startswith(prefixes)
                if moving and PLACEMENT.search(line):
                    if units is None:
                        print(f"move_cluster: no UNITS before COMPONENTS in {args.source}", file=sys.stderr)
                        return 1
                    dx, dy = round(args.dx_um * units), round(args.dy_um * units)
                    line = PLACEMENT.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + dx}{m.group(3)}{int(m.group(4)) + dy}", line)
                    moved += 1
            target.write(line)
    if not moved:
        print(f"move_cluster: no placed cell of {', '.join(clusters)} in {args.source}", file=sys.stderr)
        return 1
    print(f"move_cluster: {moved} cells of {', '.join(clusters)} moved by ({args.dx_um:g}, {args.dy_um:g}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
