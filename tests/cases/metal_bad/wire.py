#!/usr/bin/env python3
import argparse
import os
import re
import sys

NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
HEADER_END = re.compile(r"\s\+\s|;")
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_\w+$")
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^HB\d")
PLACED = re.compile(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CASES = ("good", "tied", "stray", "spliced", "renamed")


def unescape(name):
    return name.replace("\\", "")


def read_pins(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                if not re.search(r"USE\s+(POWER|GROUND)", pin_body) and pin not in ("VDD", "VSS"):
                    pins[pin] = direction.group(1) if direction else None
            macros[macro] = pins
    return macros


def read_layout(path):
    components = {}
    nets = {}
    section = None
    pending = ""
    net = None
    in_header = False
    with open(path) as file:
        for line in file:
            text = line.strip()
            if section is None:
                if re.match(r"^(COMPONENTS|NETS)\s+\d+\s*;", text):
                    section = text.split()[0]
                continue
            if text == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS":
                pending = f"{pending} {text}" if pending else text
                if not pending.endswith(";"):
                    continue
                words = pending.split()
                place = PLACED.search(pending)
                components[words[1]] = (words[2], (int(place.group(1)), int(place.group(2))) if place else None)
                pending = ""
                continue
            if text.startswith("- "):
                words = text.split()
                net = (words[1], [])
                nets[words[1]] = net[1]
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
                net = None
    return components, nets


class Edit:
    def __init__(self):
        self.removed = {}
        self.added = {}
        self.new_nets = []
        self.renamed = {}

    def move(self, inst, pin, old, new):
        if old is not None:
            self.removed.setdefault(old, []).append((inst, pin))
        if new is not None:
            self.added.setdefault(new, []).append((inst, pin))


def main():
    parser = argparse.ArgumentParser(description="copies of a layout with spares wired into the function, each a case")
    parser.add_argument("source", help="routed layout with tied spares")
    parser.add_argument("out", help="folder for CASE.def and used_spares.txt")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cluster", default="c12")
    parser.add_argument("--case", action="append", choices=CASES, required=True)
    args = parser.parse_args()

    macros = read_pins(args.lef)
    components, nets = read_layout(args.source)
    net_of = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = name

    def master_pins(inst):
        return macros.get(components[inst][0], {})

    def driven(net):
        return any(inst in components and master_pins(inst).get(pin) == "OUTPUT" for inst, pin in nets.get(net, []))

    prefix = f"spare_{args.cluster}_"
    delay, flop, stray = prefix + "delay0", prefix + "flop0", prefix + "nand0"
    for name in (delay, flop, stray):
        if name not in components:
            sys.exit(f"wire: no {name} in {args.source}")

    # the register nearest the delay cell whose D is on a driven net
    x, y = components[delay][1]
    registers = sorted((abs(place[0] - x) + abs(place[1] - y), name) for name, (master, place) in components.items()
                       if place and FLOP.match(master) and not name.startswith("spare_"))
    register = next((name for _, name in registers if driven(net_of.get((name, "D"))) and net_of.get((name, "CLK"))), None)
    if register is None:
        sys.exit("wire: no register with a driven D pin")
    data, clock = net_of[(register, "D")], net_of[(register, "CLK")]
    spliced_net = f"{delay}_net"
    if spliced_net in nets:
        sys.exit(f"wire: net {spliced_net} is already in {args.source}")
    wired = [case for case in args.case if case in ("good", "tied", "stray")]
    if wired or "spliced" in args.case:
        print(f"wire: {delay} spliced between net {unescape(data)} and {unescape(register)}/D")
    if wired:
        print(f"wire: {flop} clocked from {unescape(clock)} with D on {unescape(data)}")

    def splice(edit):
        edit.move(delay, "A", net_of.get((delay, "A")), data)
        edit.move(register, "D", data, None)
        edit.new_nets.append((spliced_net, [(delay, "Y"), (register, "D")]))

    edits = {}
    for case in args.case:
        edit = edits[case] = Edit()
        if case in ("good", "tied", "stray", "spliced"):
            splice(edit)
        if case in ("good", "tied", "stray"):
            edit.move(flop, "CLK", net_of.get((flop, "CLK")), clock)
            if case != "tied":
                edit.move(flop, "D", net_of.get((flop, "D")), data)
        if case == "stray":
            edit.move(stray, "A", net_of.get((stray, "A")), data)
            print(f"wire: {stray}/A moved from {unescape(net_of.get((stray, 'A')))} to {unescape(data)}, not listed as used")
        if case == "tied":
            print(f"wire: {flop}/D left on {unescape(net_of.get((flop, 'D')))}, listed on {unescape(data)}")
        if case == "renamed":
            hold = next((name for name, (master, _) in sorted(components.items())
                         if HOLD_NAME.match(name) and DELAY_CELL.match(master)), None)
            if hold is None:
                sys.exit(f"wire: no hold delay cell in {args.source}")
            new = prefix + "delay9"
            if new in components:
                sys.exit(f"wire: {new} is already in {args.source}")
            edit.renamed[hold] = new
            print(f"wire: {hold} renamed {new}")

    # the list as the change writes it, every pin of each used spare as the good case leaves it
    os.makedirs(args.out, exist_ok=True)
    if wired:
        wiring = {(delay, "A"): data, (delay, "Y"): spliced_net, (flop, "CLK"): clock, (flop, "D"): data}
        with open(os.path.join(args.out, "used_spares.txt"), "w") as file:
            file.write("instance cluster master pin net\n")
            for name in (delay, flop):
                for pin in sorted(master_pins(name)):
                    net = wiring.get((name, pin), net_of.get((name, pin)))
                    file.write(f"{name} {args.cluster} {components[name][0]} {pin} {unescape(net) if net else '-'}\n")

    write(args.source, args.out, edits)
    return 0


def write(source, out, edits):
    targets = {case: open(os.path.join(out, f"{case}.def"), "w") for case in edits}
    pair_patterns = {}

    def pair(inst, pin):
        key = (inst, pin)
        if key not in pair_patterns:
            pair_patterns[key] = re.compile(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)\s?")
        return pair_patterns[key]

    def renamed(inst):
        key = (inst, None)
        if key not in pair_patterns:
            pair_patterns[key] = re.compile(r"\(\s*" + re.escape(inst) + r"\s+(\S+)\s*\)")
        return pair_patterns[key]

    done = {case: 0 for case in edits}
    section = None
    net = None
    in_header = False
    with open(source) as file:
        for line in file:
            text = line.strip()
            if section is None:
                if re.match(r"^(COMPONENTS|NETS)\s+\d+\s*;", text):
                    section = text.split()[0]
                if section == "NETS":
                    for case, target in targets.items():
                        count = int(text.split()[1]) + len(edits[case].new_nets)
                        target.write(re.sub(r"\d+", str(count), line, count=1))
                    continue
            elif text == f"END {section}":
                if section == "NETS":
                    for case, target in targets.items():
                        for name, pins in edits[case].new_nets:
                            target.write(f"    - {name} {' '.join(f'( {i} {p} )' for i, p in pins)} + USE SIGNAL ;\n")
                section = None
            elif section == "COMPONENTS":
                if text.startswith("- "):
                    name = text.split()[1]
                    for case, target in targets.items():
                        new = edits[case].renamed.get(name)
                        if new:
                            done[case] += 1
                            target.write(line.replace(f"- {name} ", f"- {new} ", 1))
                        else:
                            target.write(line)
                    continue
            elif section == "NETS":
                if text.startswith("- "):
                    net = text.split()[1]
                    in_header = True
                if in_header:
                    in_header = HEADER_END.search(" " + text + " ") is None
                    for case, target in targets.items():
                        edit = edits[case]
                        edited = line
                        for inst, pin in edit.removed.get(net, []):
                            edited, count = pair(inst, pin).subn("", edited, count=1)
                            done[case] += count
                        if text.startswith("- ") and net in edit.added:
                            extra = " ".join(f"( {i} {p} )" for i, p in edit.added[net])
                            edited = re.sub(r"^(\s*-\s+\S+)", lambda match: f"{match.group(1)} {extra}", edited, count=1)
                            done[case] += len(edit.added[net])
                        for old, new in edit.renamed.items():
                            edited, count = renamed(old).subn(lambda match: f"( {new} {match.group(1)} )", edited)
                            done[case] += count
                        target.write(edited)
                    continue
            for target in targets.values():
                target.write(line)

    for case, target in targets.items():
        target.close()
        edit = edits[case]
        expected = sum(map(len, edit.removed.values())) + sum(map(len, edit.added.values())) + 2 * len(edit.renamed)
        if done[case] < expected:
            sys.exit(f"wire: {case}: {done[case]} of {expected} edits made")


if __name__ == "__main__":
    sys.exit(main())
