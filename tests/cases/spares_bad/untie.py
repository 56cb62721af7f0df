#!/usr/bin/env python3
import argparse
import re
import sys

NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
HEADER_END = re.compile(r"\s\+\s|;")


def net_headers(path):
    section = False
    net = None
    in_header = False
    with open(path) as file:
        for line in file:
            text = line.strip()
            if not section:
                section = re.match(r"^NETS\s+\d+\s*;", text) is not None
                continue
            if text.startswith("END NETS"):
                return
            if text.startswith("- "):
                words = text.split()
                net = (words[1], [])
                in_header = True
                text = " ".join(words[2:])
            if net is None:
                continue
            if in_header:
                cut = HEADER_END.search(" " + text + " ")
                header = text if cut is None else (" " + text)[: cut.start()]
                net[1].extend(NET_PIN.findall(header))
                in_header = cut is None
            if text.endswith(";"):
                yield net
                net = None


# the first spare pin that shares a net with a spare tie cell is an input in a good layout
def pick_pin(path):
    for name, pins in net_headers(path):
        if any(re.match(r"^spare_c\d\d_tie\d+$", inst) for inst, _ in pins):
            for inst, pin in pins:
                if inst.startswith("spare_") and not re.match(r"^spare_c\d\d_tie\d+$", inst):
                    return name, inst, pin
    return None


def main():
    parser = argparse.ArgumentParser(description="take one spare input off its tie net")
    parser.add_argument("source", help="layout with tied spares")
    parser.add_argument("target", help="layout to write")
    parser.add_argument("--pin", help="INSTANCE/PIN to untie, else the first spare input on a tie net")
    args = parser.parse_args()

    if args.pin:
        inst, _, pin = args.pin.rpartition("/")
        chosen = next(((name, i, p) for name, pins in net_headers(args.source) for i, p in pins
                       if (i, p) == (inst, pin)), None)
    else:
        chosen = pick_pin(args.source)
    if chosen is None:
        print(f"untie: no spare input on a tie net in {args.source}", file=sys.stderr)
        return 1
    net, inst, pin = chosen
    pair = re.compile(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)\s?")

    section = False
    inside = False
    done = False
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            text = line.strip()
            if text.startswith("NETS "):
                section = True
            elif text.startswith("END NETS"):
                section = False
            elif section and not done:
                if text.startswith("- "):
                    inside = text.split()[1] == net
                if inside and pair.search(line):
                    line = pair.sub("", line, count=1)
                    done = True
            target.write(line)
    if not done:
        print(f"untie: {inst}/{pin} not found on net {net}", file=sys.stderr)
        return 1
    print(f"untie: {inst}/{pin} taken off net {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
