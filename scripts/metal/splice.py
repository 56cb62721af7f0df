#!/usr/bin/env python3
"""Routed nets spliced into a layout.

Takes the DEF of a layout whose touched nets have no wires, and the DEF of
the scratch database in which only those nets were routed, and writes the
layout with each touched net's entry taken from the scratch DEF. Every other
line is kept as it is. A touched net missing from either file, or an entry
that does not end, stops it.
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
PIN = re.compile(r"\(\s*\S+\s+\S+\s*\)")


def net_entries(path):
    """Each net of the NETS section, with the lines of its entry."""
    entries = {}
    section = False
    name = None
    lines = []
    for line in open(path):
        if line.startswith("NETS "):
            section = True
            continue
        if line.startswith("END NETS"):
            if name is not None:
                raise ValueError(f"{path}: the entry of {name} does not end")
            break
        if not section:
            continue
        if name is None:
            match = ENTRY.match(line)
            if not match:
                raise ValueError(f"{path}: unread line in NETS: {line.rstrip()}")
            name = match.group(1)
            lines = []
        lines.append(line)
        if line.rstrip().endswith(";"):
            entries[name] = lines
            name = None
    if not section:
        raise ValueError(f"{path}: no NETS section")
    return entries


def main():
    parser = argparse.ArgumentParser(description="splice routed nets into a layout")
    parser.add_argument("--base", required=True, help="the layout, touched nets without wires")
    parser.add_argument("--routed", required=True, help="the scratch layout with the touched nets routed")
    parser.add_argument("--nets", required=True, help="the touched nets, a header line and then one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = [line.split()[0] for line in open(args.nets).read().splitlines()[1:] if line.strip()]
    try:
        routed = net_entries(args.routed)
    except ValueError as error:
        print(f"splice: {error}", file=sys.stderr)
        return 1
    missing = [name for name in touched if name not in routed]
    if missing:
        print(f"splice: {len(missing)} touched nets are not in {args.routed}: {' '.join(missing[:5])}", file=sys.stderr)
        return 1
    unrouted = [name for name in touched if not any("ROUTED" in line for line in routed[name])
                and len(PIN.findall("".join(routed[name]).split("+")[0])) > 1]
    if unrouted:
        print(f"splice: {len(unrouted)} touched nets have no wires: {' '.join(unrouted[:5])}", file=sys.stderr)
        return 1

    out = []
    section = False
    name = None
    replaced = set()
    for line in open(args.base):
        if line.startswith("NETS "):
            section = True
        elif line.startswith("END NETS"):
            section = False
        elif section:
            if name is None:
                match = ENTRY.match(line)
                if not match:
                    print(f"splice: unread line in NETS of {args.base}: {line.rstrip()}", file=sys.stderr)
                    return 1
                name = match.group(1)
                if name in routed and name in touched:
                    out.extend(routed[name])
                    replaced.add(name)
            if name not in replaced:
                out.append(line)
            if line.rstrip().endswith(";"):
                name = None
            continue
        out.append(line)
    if replaced != set(touched):
        print(f"splice: {len(set(touched) - replaced)} touched nets are not in {args.base}", file=sys.stderr)
        return 1
    with open(args.out, "w") as file:
        file.writelines(out)
    print(f"splice: {len(replaced)} nets taken from {args.routed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
