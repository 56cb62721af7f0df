#!/usr/bin/env python3
"""The mask layers that a metal-only change draws anew.

Compares the routing of every net in two DEFs of one layout, the start and
the changed one. A net whose entry differs is routed again; for it, each wire
segment and via of either DEF is listed by layer, and a layer whose shapes
differ has changed. Writes one row a changed net (length before and after,
layers that changed) and the totals by layer. Fails on a net of one DEF that
the other lacks, on a special net that differs, and on an unread line.
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def entries(path, section_name):
    found = {}
    section = False
    name = None
    lines = []
    for line in open(path):
        if line.startswith(section_name + " "):
            section = True
            continue
        if line.startswith("END " + section_name):
            break
        if not section:
            continue
        if name is None:
            match = ENTRY.match(line)
            if not match:
                raise ValueError(f"{path}: unread line in {section_name}: {line.rstrip()}")
            name = match.group(1)
            lines = []
        lines.append(line)
        if line.rstrip().endswith(";"):
            found[name] = "".join(lines)
            name = None
    return found


def shapes(entry):
    """Wire segments (layer, points) and vias (name, point) of a regular net's routing."""
    text = entry.split("+ ROUTED", 1)
    result = []
    if len(text) < 2:
        return result, 0.0
    length = 0.0
    for part in re.split(r"\bNEW\b", text[1]):
        words = part.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        x = y = None
        rest = part[part.index(layer) + len(layer):]
        tokens = re.findall(r"\([^)]*\)|RECT|VIRTUAL|MASK\s+\d+|\S+", rest)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                nx = x if values[0] == "*" else int(values[0])
                ny = y if values[1] == "*" else int(values[1])
                if x is not None:
                    length += abs(nx - x) + abs(ny - y)
                    result.append(("wire", layer, (x, y, nx, ny)))
                x, y = nx, ny
                points.append((x, y))
            elif token == "RECT":
                result.append(("rect", layer, (x, y, tokens[index + 1])))
                index += 1
            elif token == "VIRTUAL":
                point = tokens[index + 1].strip("()").split()
                x = x if point[0] == "*" else int(point[0])
                y = y if point[1] == "*" else int(point[1])
                index += 1
            elif token.startswith("MASK") or token.startswith("+") or token in (";", "USE", "SIGNAL", "CLOCK"):
                pass
            else:
                result.append(("via", token, (x, y)))
            index += 1
    return result, length



def main():
    parser = argparse.ArgumentParser(description="layers drawn anew by a metal-only change")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--units", type=float, default=1000.0, help="DEF units a micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        before = entries(args.start, "NETS")
        after = entries(args.final, "NETS")
        special_before = entries(args.start, "SPECIALNETS")
        special_after = entries(args.final, "SPECIALNETS")
    except ValueError as error:
        print(f"layers: {error}", file=sys.stderr)
        return 1
    if special_before != special_after:
        print("layers: FAIL, the special nets differ", file=sys.stderr)
        return 1
    gone = sorted(set(before) - set(after))
    if gone:
        print(f"layers: FAIL, {len(gone)} nets of the start are missing: {' '.join(gone[:5])}", file=sys.stderr)
        return 1

    rows = []
    totals = {}
    for name in sorted(after):
        if name in before and before[name] == after[name]:
            continue
        old, old_length = shapes(before.get(name, ""))
        new, new_length = shapes(after[name])
        old_set = set(old)
        new_set = set(new)
        layers = sorted({shape[1] for shape in old_set ^ new_set})
        for layer in layers:
            totals[layer] = totals.get(layer, 0) + 1
        kind = "new" if name not in before else "again"
        rows.append((name, kind, old_length / args.units, new_length / args.units, layers))

    with open(args.out, "w") as file:
        file.write("net kind before_um after_um layers\n")
        for name, kind, old_length, new_length, layers in rows:
            file.write(f"{name} {kind} {old_length:.1f} {new_length:.1f} {','.join(layers) or '-'}\n")
        file.write("layer nets\n")
        for layer in sorted(totals):
            file.write(f"{layer} {totals[layer]}\n")
    changed = sorted(totals)
    print(f"layers: {len(rows)} nets differ ({sum(1 for row in rows if row[1] == 'new')} new), "
          f"shapes changed on {' '.join(changed) or 'no layer'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
