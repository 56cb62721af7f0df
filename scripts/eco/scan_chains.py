#!/usr/bin/env python3
"""The chain table of the top after its ECO.

Takes the released top's chain table (reports/scan_chains.rpt) and the
registers that the ECO stitched into the top's own chains, one line
"CHAIN COUNT" each, and writes the table with those chains and the register
count lengthened. Any line of either file that it does not read stops it.
"""
import argparse
import re
import sys

ROW = re.compile(r"^(\d+)(\s+)(\d+)(\s+\d+\s+.*)$")
TOTAL = re.compile(r"^flops (\d+)(,.*)$")


def main():
    parser = argparse.ArgumentParser(description="chain table after the ECO")
    parser.add_argument("--release", required=True, help="the released chain table")
    parser.add_argument("--added", required=True, help="lines 'CHAIN COUNT' of registers the ECO stitched in")
    parser.add_argument("--out", required=True, help="the chain table to write")
    args = parser.parse_args()

    added = {}
    for line in open(args.added):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or not all(field.isdigit() for field in fields):
            print(f"scan_chains: unread line in {args.added}: {line.rstrip()}", file=sys.stderr)
            return 1
        added[int(fields[0])] = added.get(int(fields[0]), 0) + int(fields[1])

    lines = open(args.release).read().splitlines()
    if not lines or not lines[0].startswith("chain"):
        print(f"scan_chains: {args.release} has no chain table", file=sys.stderr)
        return 1
    out = [lines[0]]
    seen = set()
    totals = 0
    for line in lines[1:]:
        row = ROW.match(line)
        total = TOTAL.match(line)
        if row:
            chain = int(row.group(1))
            length = int(row.group(3)) + added.get(chain, 0)
            seen.add(chain)
            width = len(row.group(2)) + len(row.group(3))
            out.append(f"{row.group(1)}{str(length).rjust(width)}{row.group(4)}")
        elif total:
            totals += 1
            out.append(f"flops {int(total.group(1)) + sum(added.values())}{total.group(2)}")
        else:
            print(f"scan_chains: unread line in {args.release}: {line}", file=sys.stderr)
            return 1
    if set(added) - seen or totals != 1:
        print(f"scan_chains: chains {sorted(set(added) - seen)} are not in the table, or its total is missing",
              file=sys.stderr)
        return 1
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
