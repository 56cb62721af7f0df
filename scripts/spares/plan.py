#!/usr/bin/env python3
import argparse
import re
import statistics
import sys


def read_table(path, columns):
    rows = []
    with open(path) as file:
        header = file.readline().split()
        if header[: len(columns)] != columns:
            sys.exit(f"plan: {path} does not start with the columns {' '.join(columns)}")
        for number, line in enumerate(file, 2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != len(header):
                sys.exit(f"plan: {path} line {number} has {len(fields)} fields, not {len(header)}")
            rows.append(dict(zip(header, fields)))
    return rows


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = float(size.group(1)) * float(size.group(2))
    return sizes


def read_mix(path, sizes):
    mix = read_table(path, ["cell", "master", "count"])
    if not mix:
        sys.exit(f"plan: {path} lists no cell")
    area = 0.0
    for row in mix:
        if row["master"] not in sizes:
            sys.exit(f"plan: no LEF size for {row['master']}")
        area += sizes[row["master"]] * int(row["count"])
    return mix, area


def usual_slack(registers):
    slacks = [float(row["setup_slack_ps"]) for row in registers if row["setup_slack_ps"] != "none"]
    if not slacks:
        sys.exit("plan: no register has a setup slack")
    return statistics.median(slacks), len(slacks)


# unit of the design that a register belongs to, from its name
def unit_of(name):
    name = name.replace("\\", "")
    if "." in name:
        return name.split(".")[0]
    return "level"


def free_area(fill, pitch, core):
    x0, y0, x1, y1 = core
    columns = int((x1 - x0) / pitch) + 1
    rows = int((y1 - y0) / pitch) + 1
    free = [[0.0] * columns for _ in range(rows)]
    for row in fill:
        left, bottom, right, top = (float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
        column = int(((left + right) / 2 - x0) / pitch)
        line = int(((bottom + top) / 2 - y0) / pitch)
        if 0 <= column < columns and 0 <= line < rows:
            free[line][column] += (right - left) * (top - bottom)
    return free, columns, rows


def main():
    parser = argparse.ArgumentParser(description="places and count of a level's spare clusters")
    parser.add_argument("--name", required=True)
    parser.add_argument("--registers", required=True, help="survey's register list")
    parser.add_argument("--fill", required=True, help="survey's fill list")
    parser.add_argument("--core", required=True, help="survey's core box")
    parser.add_argument("--mix", required=True, help="cells of one cluster")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slack", action="store_true", help="print the usual setup slack and stop")
    parser.add_argument("--reach-um", type=float, help="longest distance from a register to a spare flip-flop")
    parser.add_argument("--spread-um", type=float, default=3.0, help="room for a cluster's cells around its place")
    parser.add_argument("--share", type=float, default=2.0, help="spare area as percent of standard-cell area")
    parser.add_argument("--cell-area", type=float, help="standard-cell area of the level in um2")
    parser.add_argument("--pitch-um", type=float, default=2.16, help="grid of the candidate places")
    parser.add_argument("--spacing", type=float, default=0.5, help="least distance between clusters as a share of the reach")
    parser.add_argument("--out", help="cluster table to write")
    parser.add_argument("--units", help="table of each unit's registers and their nearest clusters")
    args = parser.parse_args()

    registers = read_table(args.registers, ["instance", "master", "x_um", "y_um", "setup_slack_ps"])
    if not registers:
        sys.exit(f"plan: {args.registers} lists no register")
    slack, timed = usual_slack(registers)
    if args.slack:
        print(f"{slack:.1f}")
        return 0
    for option in ("reach_um", "cell_area", "out"):
        if getattr(args, option) is None:
            sys.exit(f"plan: --{option.replace('_', '-')} is needed to place clusters")

    sizes = read_lef_sizes(args.lef)
    mix, mix_area = read_mix(args.mix, sizes)
    core = [float(value) for value in open(args.core).read().split()]
    if len(core) != 4:
        sys.exit(f"plan: {args.core} does not hold a box")
    fill = read_table(args.fill, ["x0_um", "y0_um", "x1_um", "y1_um"])
    free, columns, rows = free_area(fill, args.pitch_um, core)

    # a place takes a cluster where the fill of its own and its neighbouring bins holds twice the cluster
    candidates = []
    for line in range(rows):
        for column in range(columns):
            room = sum(free[line + dy][column + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1)
                       if 0 <= line + dy < rows and 0 <= column + dx < columns)
            if room >= 2 * mix_area:
                candidates.append((core[0] + (column + 0.5) * args.pitch_um, core[1] + (line + 0.5) * args.pitch_um, room))
    if not candidates:
        sys.exit("plan: no place has room for a cluster")

    # registers each place covers, found through buckets of the covering radius
    radius = args.reach_um - args.spread_um
    points = [(float(row["x_um"]), float(row["y_um"])) for row in registers]
    buckets = {}
    for index, (x, y) in enumerate(points):
        buckets.setdefault((int(x // radius), int(y // radius)), []).append(index)
    covers = []
    for x, y, _ in candidates:
        found = []
        bx, by = int(x // radius), int(y // radius)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in buckets.get((bx + dx, by + dy), []):
                    px, py = points[index]
                    if abs(px - x) + abs(py - y) <= radius:
                        found.append(index)
        covers.append(found)

    # every register covered, fewest places first
    chosen = []
    covered = [0] * len(points)
    open_count = len(points)
    while open_count:
        best = max(range(len(candidates)), key=lambda index: (sum(1 for r in covers[index] if not covered[r]), candidates[index][2]))
        gain = sum(1 for r in covers[best] if not covered[r])
        if gain == 0:
            stranded = [registers[r]["instance"] for r in range(len(points)) if not covered[r]]
            sys.exit(f"plan: {len(stranded)} registers lie beyond the reach of any place, {stranded[0]} first")
        chosen.append(best)
        for r in covers[best]:
            if not covered[r]:
                open_count -= 1
            covered[r] += 1
    for_reach = len(chosen)

    # then as many more as the area share asks, where registers are densest and spares fewest
    wanted = max(for_reach, round(args.share / 100.0 * args.cell_area / mix_area))
    while len(chosen) < wanted:
        def weight(index):
            x, y, room = candidates[index]
            if any(abs(x - candidates[other][0]) + abs(y - candidates[other][1]) < args.spacing * args.reach_um for other in chosen):
                return (-1.0, 0.0)
            return (sum(1.0 / (1 + covered[r]) ** 2 for r in covers[index]), room)
        best = max(range(len(candidates)), key=weight)
        if weight(best)[0] <= 0:
            break
        chosen.append(best)
        for r in covers[best]:
            covered[r] += 1

    with open(args.out, "w") as file:
        file.write("cluster x_um y_um registers unit\n")
        for number, index in enumerate(sorted(chosen, key=lambda index: (candidates[index][1], candidates[index][0]))):
            x, y, _ = candidates[index]
            units = {}
            for r in covers[index]:
                unit = unit_of(registers[r]["instance"])
                units[unit] = units.get(unit, 0) + 1
            unit = max(units, key=units.get) if units else "none"
            file.write(f"c{number:02d} {x:.3f} {y:.3f} {len(covers[index])} {unit}\n")

    # each unit's registers by the cluster nearest to each
    nearest = {}
    for r, (px, py) in enumerate(points):
        distance, index = min((abs(px - candidates[index][0]) + abs(py - candidates[index][1]), index) for index in chosen)
        unit = unit_of(registers[r]["instance"])
        count, clusters, worst = nearest.get(unit, (0, set(), 0.0))
        nearest[unit] = (count + 1, clusters | {index}, max(worst, distance))
    if args.units:
        with open(args.units, "w") as file:
            file.write("unit registers clusters farthest_um\n")
            for unit in sorted(nearest):
                count, clusters, worst = nearest[unit]
                file.write(f"{unit} {count} {len(clusters)} {worst:.1f}\n")

    spare_area = len(chosen) * mix_area
    print(f"plan {args.name}: {len(chosen)} clusters ({for_reach} for the reach of {args.reach_um:g} um), "
          f"{len(chosen) * sum(int(row['count']) for row in mix)} cells, {spare_area:.1f} um2 of spares, "
          f"{100.0 * spare_area / (args.cell_area + spare_area):.2f}% of {args.cell_area + spare_area:.1f} um2; "
          f"usual setup slack {slack:.1f} ps over {timed} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
