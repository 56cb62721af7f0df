#!/usr/bin/env python3
"""The cones that a functional ECO brings into a routed database.

Compares the netlist synthesized from the released RTL with the one from the
patched RTL. Every named cell that only the patched netlist holds is new, and
its input cones are traced back to registers, gates, macros and ports, which
the database holds under the same names. Registers whose clock comes from a
different gate are moved to it. Anything else that differs (a register added
or removed, a new cell without a name of its own) stops the ECO, since it
cannot be brought across by name, unless a later session of the ECO adds it
(--later).
"""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile|bsf_lane)")
BUFFER = re.compile(r"^(BUF|HB)")
GENERATED = re.compile(r"^_\d+_$")
# a cell's function, without its drive and flavor, which synthesis chooses afresh in every run
FUNCTION = re.compile(r"xp?\d+\w*$")


def parse(path):
    """ports and cells of a flat structural netlist"""
    text = open(path).read()
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[[^\]]+\]\s*)?([^;]+);", text, re.M):
        bus, names = match.group(1), [name.strip() for name in match.group(2).split(",")]
        for name in names:
            if bus:
                high, low = (int(value) for value in bus.strip()[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{index}]")
            else:
                inputs.add(name)
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:].strip()
            pins[pin] = net
        cells[name] = (master, pins)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return inputs, cells, drivers


def clock_source(cells, drivers, inputs, net, depth=8):
    """where a clock net comes from: a port, a named cell's output, or the
    structure of the unnamed cells in between, by their functions, since
    synthesis numbers and sizes those afresh in every run"""
    while net not in inputs and net in drivers and BUFFER.match(cells[drivers[net][0]][0]):
        net = cells[drivers[net][0]][1]["A"]
    if net in inputs:
        return ("port", net)
    if net not in drivers:
        return ("open", net)
    name, pin = drivers[net]
    master, pins = cells[name]
    if not GENERATED.match(name) or depth == 0:
        return ("pin", name, pin)
    return (FUNCTION.sub("", master),) + tuple((input_pin, clock_source(cells, drivers, inputs, input_net, depth - 1))
                             for input_pin, input_net in sorted(pins.items()) if input_pin not in OUTPUT_PINS)


def main():
    parser = argparse.ArgumentParser(description="cones of a functional ECO")
    parser.add_argument("--release", required=True, help="netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--out", required=True, help="Tcl lists for the ECO session")
    parser.add_argument("--later", action="append", default=[],
                        help="a register of the patched netlist that a later session adds by a script of its own")
    args = parser.parse_args()

    old_inputs, old_cells, old_drivers = parse(args.release)
    new_inputs, new_cells, new_drivers = parse(args.patched)
    problems = []
    if old_inputs != new_inputs:
        problems.append(f"the inputs differ: {sorted(old_inputs ^ new_inputs)[:8]}")

    def registers(cells):
        return {name for name, (master, _) in cells.items() if BOUNDARY.match(master) and not master.startswith("ICG")}

    later = set(args.later)
    missing = later - set(new_cells)
    if missing:
        problems.append(f"the patched netlist lacks {sorted(missing)}")
    added = registers(new_cells) - registers(old_cells) - later
    removed = registers(old_cells) - registers(new_cells)
    if added or removed:
        problems.append(f"registers added {sorted(added)[:8]}, removed {sorted(removed)[:8]}")

    # new cells with names of their own, and their cones
    roots = sorted(name for name in new_cells
                   if name not in old_cells and name not in later and not GENERATED.match(name))
    if not roots:
        problems.append("the patched netlist has no new named cell")
    cone = {}
    boundary = {}

    def trace(net):
        if net in new_inputs:
            boundary[net] = ("port", net)
            return
        if net not in new_drivers:
            problems.append(f"net {net} has no driver")
            return
        name, pin = new_drivers[net]
        master = new_cells[name][0]
        if BOUNDARY.match(master) or not GENERATED.match(name):
            if name not in old_cells:
                problems.append(f"{name} drives the cone but is not in the released netlist")
            boundary[net] = ("pin", name, pin)
            return
        if name in cone:
            return
        cone[name] = new_cells[name]
        for input_pin, input_net in new_cells[name][1].items():
            if input_pin not in OUTPUT_PINS:
                trace(input_net)

    gates = []
    for root in roots:
        master, pins = new_cells[root]
        if not master.startswith("ICG"):
            problems.append(f"{root} ({master}) is not a clock gate")
            continue
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and pin != "CLK":
                trace(net)
        gates.append(root)

    # registers whose clock comes from another gate now
    moves = []
    for name in sorted(registers(new_cells) & registers(old_cells)):
        new_pins = new_cells[name][1]
        if "CLK" not in new_pins:
            continue
        before = clock_source(old_cells, old_drivers, old_inputs, old_cells[name][1]["CLK"])
        after = clock_source(new_cells, new_drivers, new_inputs, new_pins["CLK"])
        if before == after:
            continue
        if after[0] == "pin" and after[1] in gates:
            gate_clock = clock_source(new_cells, new_drivers, new_inputs, new_cells[after[1]][1]["CLK"])
            if gate_clock != before:
                problems.append(f"{name}: gate {after[1]} hangs on {gate_clock}, the register was on {before}")
            moves.append((name, after[1]))
        else:
            problems.append(f"{name}: clock moved from {before} to {after}, not to a new gate")

    if problems:
        for problem in problems:
            print(f"cones: {problem}", file=sys.stderr)
        return 1

    def quoted(items):
        return " ".join("{" + " ".join(str(item) for item in entry) + "}" for entry in items)

    nets = {}

    def net_name(net):
        if net in boundary:
            return "{" + " ".join(boundary[net]) + "}"
        return "{net " + nets.setdefault(net, f"eco_net{len(nets)}") + "}"

    with open(args.out, "w") as out:
        out.write("# generated by scripts/eco/cones.py from the released and the patched netlists\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            master, pins = cone[name]
            connections = " ".join(f"{pin} {net_name(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{eco{name} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for gate in gates:
            master, pins = new_cells[gate]
            connections = " ".join(f"{pin} {net_name(net)}" for pin, net in sorted(pins.items()) if pin in ("ENA", "SE"))
            out.write(f"  {{{gate} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_moves {\n")
        for register, gate in moves:
            out.write(f"  {{{{{register}}} {gate}}}\n")
        out.write("}\n")
    print(f"cones: {len(gates)} new gates, {len(cone)} cells in their cones, "
          f"{len(boundary)} boundary signals, {len(moves)} registers moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
