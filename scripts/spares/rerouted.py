#!/usr/bin/env python3
import argparse
import re
import sys


# each net's routing as written in the DEF, from its first "+ ROUTED" on
def read_nets(path):
    text = open(path).read()
    match = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"rerouted: no NETS section in {path}")
    nets = {}
    for item in match.group(2).split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", item)
        if name:
            start = item.find("+ ROUTED")
            nets[name.group(1)] = item[start:] if start >= 0 else ""
    if len(nets) != int(match.group(1)):
        sys.exit(f"rerouted: {path} declares {match.group(1)} nets and lists {len(nets)}")
    return nets


def main():
    parser = argparse.ArgumentParser(description="nets of a start layout whose routing changed, and nets added")
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--out", required=True, help="list of the changed nets")
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    changed = sorted(name for name in start if name in final and start[name] != final[name])
    added = sorted(name for name in final if name not in start)
    removed = sorted(name for name in start if name not in final)
    with open(args.out, "w") as file:
        for name in changed:
            file.write(f"rerouted {name}\n")
        for name in added:
            file.write(f"added {name}\n")
        for name in removed:
            file.write(f"removed {name}\n")
    print(f"nets: {len(changed)} of the start's {len(start)} routed again, {len(added)} added, {len(removed)} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
