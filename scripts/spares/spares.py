#!/usr/bin/env python3
import argparse
import re
import sys

SPARE_NAME = re.compile(r"^spare_(c\d\d)_(\w+)$")
TIE_CELL = re.compile(r"^tie\d+$")
TIE_MASTERS = ("TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R")
SPARE_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_\w+$")
NOT_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

SECTION_START = re.compile(r"^([A-Z]+)\s+(\d+)\s*;$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])\b")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
HEADER_END = re.compile(r"\s\+\s|;")
PLACE_WORD = re.compile(r"\+\s*(PLACED|FIXED|COVER)\b")


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        skipping = False
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]

                # property definitions carry lines that start with MACRO
                if skipping:
                    skipping = not (key == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
                    continue
                if macro is None:
                    if key == "PROPERTYDEFINITIONS":
                        skipping = True
                    elif key == "MACRO" and len(words) > 1:
                        name = words[1]
                        macro = {"class": None, "size": None, "pins": {}}
                        macros[name] = macro
                    continue

                if pin is not None:
                    if key == "END" and words[1:2] == [pin_name]:
                        pin = None
                    elif key == "DIRECTION" and len(words) > 1:
                        pin["direction"] = words[1]
                    elif key == "USE" and len(words) > 1:
                        pin["use"] = words[1]
                    continue

                if key == "END" and words[1:2] == [name]:
                    macro = None
                elif key == "CLASS" and len(words) > 1:
                    macro["class"] = words[1]
                elif key == "SIZE":
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise LayoutError(f"{path}:{number}: unread SIZE of {name}")
                elif key == "PIN" and len(words) > 1:
                    pin_name = words[1]
                    pin = {"direction": None, "use": None}
                    macro["pins"][pin_name] = pin
        if macro is not None or skipping:
            raise LayoutError(f"{path}: ends inside a MACRO or PROPERTYDEFINITIONS")

    for macro in macros.values():
        signals = {}
        for pin_name, pin in macro["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["direction"] == "OUTPUT":
                signals[pin_name] = "output"
            elif pin["direction"] == "INPUT" or pin["use"] == "CLOCK":
                signals[pin_name] = "input"
            else:
                signals[pin_name] = pin["direction"] or "unknown"
        macro["pins"] = signals
    return macros


def read_def(path):
    layout = {"units": None, "masters": {}, "cells": {}, "registers": {}, "nets": {}, "pin_nets": {}}
    read = set()
    section = None
    declared = 0
    statements = 0
    pending = ""
    net = None
    in_header = False

    with open(path) as file:
        for number, line in enumerate(file, 1):

            # other sections are passed over to their end
            if section is not None and section not in ("COMPONENTS", "NETS"):
                if line.startswith("END ") and line.split()[1:2] == [section]:
                    section = None
                continue

            text = line.strip()
            if not text or text.startswith("#"):
                continue

            if section is None:
                words = text.split()
                start = SECTION_START.match(text)
                if start:
                    section, declared, statements = start.group(1), int(start.group(2)), 0
                elif words[0] == "PROPERTYDEFINITIONS":
                    section = "PROPERTYDEFINITIONS"
                elif words[0] == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                        raise LayoutError(f"{path}:{number}: unread UNITS line")
                    layout["units"] = int(words[3])
                elif words[:2] == ["END", "DESIGN"]:
                    read.add("DESIGN")
                continue

            if text.startswith("END ") and text.split()[1:2] == [section]:
                if pending or (section == "NETS" and net is not None):
                    raise LayoutError(f"{path}:{number}: {section} ends inside a statement")
                if statements != declared:
                    raise LayoutError(f"{path}: {section} declares {declared} entries but holds {statements}")
                read.add(section)
                section = None
                continue

            if section == "COMPONENTS":
                if pending:
                    text = pending + " " + text
                if not text.endswith(";"):
                    pending = text
                    continue
                pending = ""
                statements += 1
                add_component(layout, text, path, number)
                continue

            # a net's pins come before its first '+' and the routing after it is not read
            if text.startswith("- "):
                if net is not None:
                    raise LayoutError(f"{path}:{number}: net {net[0]} has no closing ';'")
                words = text.split()
                net = (unescape(words[1]), [])
                statements += 1
                in_header = True
                text = " ".join(words[2:])
            elif net is None:
                raise LayoutError(f"{path}:{number}: unread line in NETS: {text[:80]}")
            if in_header:
                cut = HEADER_END.search(" " + text + " ")
                header = text if cut is None else (" " + text)[: cut.start()]
                net[1].extend((unescape(inst), unescape(pin)) for inst, pin in NET_PIN.findall(header))
                in_header = cut is None
            if text.endswith(";"):
                add_net(layout, net)
                net = None

    if section is not None:
        raise LayoutError(f"{path}: ends inside {section}")
    missing = {"COMPONENTS", "NETS", "DESIGN"} - read
    if missing:
        raise LayoutError(f"{path}: no {' or '.join('END ' + name for name in sorted(missing))}")
    if not layout["units"]:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS line")
    return layout


def add_component(layout, text, path, number):
    match = COMPONENT.match(text)
    if not match:
        raise LayoutError(f"{path}:{number}: unread component: {text[:80]}")
    name, master = unescape(match.group(1)), match.group(2)
    layout["masters"][master] = layout["masters"].get(master, 0) + 1
    if NOT_CELL.match(master):
        return
    spare = name.startswith("spare_")
    if not spare and not FLOP.match(master):
        return
    place = PLACEMENT.search(text)
    if place:
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
    elif PLACE_WORD.search(text):
        raise LayoutError(f"{path}:{number}: unread placement: {text[:80]}")
    else:
        x = y = orient = None
    (layout["cells"] if spare else layout["registers"])[name] = (master, x, y, orient)


def add_net(layout, net):
    name, pins = net
    if not any(inst.startswith("spare_") for inst, _ in pins):
        return
    layout["nets"][name] = pins
    for inst, pin in pins:
        if inst.startswith("spare_"):
            layout["pin_nets"].setdefault((inst, pin), []).append(name)


def read_used(path):
    used = {}
    header = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if header is None:
                header = words
                if header != ["instance", "cluster", "master", "pin", "net"]:
                    raise LayoutError(f"{path}:{number}: header is not 'instance cluster master pin net'")
                continue
            if len(words) != 5:
                raise LayoutError(f"{path}:{number}: unread line: {line.strip()[:80]}")
            inst, cluster, master, pin, net = words
            inst = unescape(inst)
            spare = used.setdefault(inst, {"cluster": cluster, "master": master, "pins": {}, "line": number})
            if (spare["cluster"], spare["master"]) != (cluster, master):
                raise LayoutError(f"{path}:{number}: {inst} is given as {cluster} {master} here and as "
                                  f"{spare['cluster']} {spare['master']} on line {spare['line']}")
            if pin in spare["pins"]:
                raise LayoutError(f"{path}:{number}: {inst}/{pin} is listed twice")
            spare["pins"][pin] = None if net == "-" else unescape(net)
    if header is None:
        raise LayoutError(f"{path}: no header line")
    if not used:
        raise LayoutError(f"{path}: lists no spare")
    return used


def centre(cell, macros, units):
    master, x, y, orient = cell
    if x is None or macros.get(master, {}).get("size") is None:
        return None
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def describe(inst, pin):
    return f"port {pin}" if inst == "PIN" else f"{inst}/{pin}"


def main():
    parser = argparse.ArgumentParser(description="spare cells of a routed layout: ties, reach and area share")
    parser.add_argument("--name", required=True, help="level name for the report")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and block LEF (repeatable)")
    parser.add_argument("--reach-um", type=float, required=True, help="largest distance from a register to a spare flip-flop")
    parser.add_argument("--share-min", type=float, required=True, help="smallest spare area share in percent")
    parser.add_argument("--share-max", type=float, required=True, help="largest spare area share in percent")
    parser.add_argument("--list", help="table of spares to write (printed when not given)")
    parser.add_argument("--used", help="spares wired into the function by a metal change, one line a pin")
    args = parser.parse_args()

    try:
        macros = read_lefs(args.lef)
        layout = read_def(args.def_path)
        args.used_spares = read_used(args.used) if args.used else None
    except (OSError, LayoutError, UnicodeDecodeError) as error:
        print(f"FAIL input: {error}")
        print(f"spares {args.name}: FAIL, layout not read")
        return 1
    return check(args, macros, layout)


def check(args, macros, layout):
    failures = []
    units = layout["units"]

    def fail(rule, detail):
        line = f"FAIL {rule}: {detail}"
        if line not in failures:
            failures.append(line)

    for master in sorted(layout["masters"]):
        if macros.get(master, {}).get("size") is None:
            fail("lef", f"no LEF size for master {master} ({layout['masters'][master]} instances)")

    # clusters from names
    spares = {}
    ties = {}
    for name, cell in sorted(layout["cells"].items()):
        match = SPARE_NAME.match(name)
        if not match:
            fail("name", f"{name} gives no cluster")
            continue
        cluster, kind = match.groups()
        if TIE_CELL.match(kind):
            if cell[0] not in TIE_MASTERS:
                fail("name", f"{name} is a {cell[0]}, not a tie cell")
            ties[name] = cluster
        else:
            if FLOP.match(cell[0]) and not SPARE_FLOP.match(cell[0]):
                fail("master", f"{name} is a {cell[0]}, not the scan flop")
            spares[name] = cluster
        if cell[1] is None:
            fail("place", f"{name} is not placed")
    if not spares:
        fail("none", "the layout holds no spare cell")

    def signal_pins(name):
        return macros.get(layout["cells"][name][0], {}).get("pins", {})

    def spare_input(inst, pin, cluster):
        return spares.get(inst) == cluster and signal_pins(inst).get(pin) == "input"

    def tie_output(inst, pin, cluster):
        return ties.get(inst) == cluster and signal_pins(inst).get(pin) == "output"

    def others_on(net, inst, pin):
        return [(i, p) for i, p in layout["nets"].get(net, []) if (i, p) != (inst, pin)]

    # used spares, pin by pin as listed
    used = args.used_spares or {}
    for name, entry in sorted(used.items()):
        if name in ties:
            fail("used", f"{name} is a tie cell")
            continue
        if name not in spares:
            fail("used", f"{name} is not a spare of the layout")
            continue
        master = layout["cells"][name][0]
        if entry["master"] != master:
            fail("used", f"{name} is a {master} in the layout, listed as {entry['master']}")
            continue
        if entry["cluster"] != spares[name]:
            fail("used", f"{name} belongs to {spares[name]}, listed in {entry['cluster']}")
        pins = signal_pins(name)
        wired = False
        for pin in sorted(set(pins) | set(entry["pins"])):
            if pin not in entry["pins"]:
                fail("used", f"{name}/{pin} is not listed")
                continue
            if pin not in pins:
                fail("used", f"{name}/{pin} is listed but is not a signal pin of {master}")
                continue
            listed = entry["pins"][pin]
            nets = layout["pin_nets"].get((name, pin), [])
            others = others_on(nets[0], name, pin) if len(nets) == 1 else []
            if pins[pin] == "input" and len(nets) < 2 and not others:
                fail("used", f"{name}/{pin} is open")
            # an output on a net of its own is as open as one on no net
            alone = len(nets) == 1 and not others and pins[pin] == "output"
            if nets != ([listed] if listed else []) and not (listed is None and alone):
                fail("used", f"{name}/{pin} is on {' and '.join(nets) or 'no net'}, listed on {listed or 'no net (-)'}")
            if pins[pin] == "output" and others:
                wired = True
            elif pins[pin] == "input" and nets and not any(tie_output(i, p, spares[name]) for i, p in others):
                wired = True
        if not wired:
            fail("used", f"{name} is listed as used, but every input is tied and every output open")

    used = {name: entry for name, entry in used.items() if name in spares}

    # pins of every spare, the unused ones tied and open
    connected = {}
    for inst, pin in layout["pin_nets"]:
        connected.setdefault(inst, []).append(pin)
    tied_to = {}
    for name, cluster in spares.items():
        pins = signal_pins(name)
        tied_to[name] = set()
        for pin in connected.get(name, []):
            if pin not in pins:
                fail("pin", f"{name}/{pin} is not a signal pin of {layout['cells'][name][0]}")
        if name in used:
            for pin in pins:
                for net in layout["pin_nets"].get((name, pin), []):
                    tied_to[name].update(i for i, p in others_on(net, name, pin) if tie_output(i, p, cluster))
            continue
        for pin, direction in sorted(pins.items()):
            nets = layout["pin_nets"].get((name, pin), [])
            if len(nets) > 1:
                fail("pin", f"{name}/{pin} is on {len(nets)} nets")
            net = nets[0] if nets else None
            others = [(i, p) for i, p in layout["nets"].get(net, []) if (i, p) != (name, pin)]
            if direction == "input":
                if net is None:
                    fail("tie", f"{name}/{pin} is open")
                    continue
                drivers = [i for i, p in others if tie_output(i, p, cluster)]
                strays = [describe(i, p) for i, p in others if not tie_output(i, p, cluster) and not spare_input(i, p, cluster)]
                tied_to[name].update(drivers)
                if len(drivers) != 1:
                    fail("tie", f"{name}/{pin} on net {net} is driven by {len(drivers)} tie cells of {cluster}")
                if strays:
                    fail("tie", f"{name}/{pin} on net {net} also reaches {', '.join(strays[:4])}"
                         + (f" and {len(strays) - 4} more" if len(strays) > 4 else ""))
            elif direction == "output":
                if others:
                    fail("open", f"{name}/{pin} drives net {net} to {', '.join(describe(i, p) for i, p in others[:4])}")
            else:
                fail("pin", f"{name}/{pin} has direction {direction} in the LEF")

    # tie outputs
    for name, cluster in ties.items():
        for pin, direction in signal_pins(name).items():
            if direction != "output":
                continue
            for net in layout["pin_nets"].get((name, pin), []):
                strays = [describe(i, p) for i, p in layout["nets"][net]
                          if (i, p) != (name, pin) and not spare_input(i, p, cluster)]
                if strays:
                    fail("tie", f"{name}/{pin} on net {net} reaches {', '.join(strays[:4])}, no spare input of {cluster}"
                         + (f" and {len(strays) - 4} more" if len(strays) > 4 else ""))

    # clusters
    clusters = {}
    for name, cluster in list(spares.items()) + list(ties.items()):
        clusters.setdefault(cluster, {"spares": 0, "flops": [], "ties": 0})
        if name in ties:
            clusters[cluster]["ties"] += 1
        else:
            clusters[cluster]["spares"] += 1
            if SPARE_FLOP.match(layout["cells"][name][0]):
                clusters[cluster]["flops"].append(name)
    for cluster, count in sorted(clusters.items()):
        line = f"cluster {cluster}  spares {count['spares']:3d}  flip-flops {len(count['flops']):2d}  tie cells {count['ties']:2d}"
        if args.used_spares is not None:
            line += f"  used {sum(spares.get(name) == cluster for name in used):2d}"
        print(line)
        if not count["flops"]:
            fail("cluster", f"{cluster} holds no spare flip-flop")

    # list
    rows = [["cluster", "instance", "master", "x_um", "y_um", "ties"]]
    for name, cluster in sorted(spares.items(), key=lambda item: (item[1], item[0])):
        place = centre(layout["cells"][name], macros, units)
        rows.append([cluster, name, layout["cells"][name][0],
                     f"{place[0]:.3f}" if place else "-", f"{place[1]:.3f}" if place else "-",
                     ",".join(sorted(tied_to[name])) or "-"])
    if args.used_spares is not None:
        rows[0].append("use")
        for row in rows[1:]:
            row.append("used" if row[1] in used else "spare")
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    table = "\n".join("  ".join(field.ljust(width) for field, width in zip(row, widths)) + "  " + row[-1] for row in rows) + "\n"
    if args.list:
        with open(args.list, "w") as file:
            file.write(table)
    else:
        print(table, end="")

    for name, entry in sorted(used.items(), key=lambda item: (spares[item[0]], item[0])):
        wiring = " ".join(f"{pin}={net or '-'}" for pin, net in sorted(entry["pins"].items()))
        print(f"used {spares[name]} {name} {layout['cells'][name][0]}  {wiring}")

    # reach from every register, used spare flip-flops among them, to the unused spare flip-flops
    flops = [(name, centre(layout["cells"][name], macros, units)) for count in clusters.values() for name in count["flops"]
             if name not in used]
    flops = [(name, place) for name, place in flops if place is not None]
    registers = dict(layout["registers"])
    registers.update((name, layout["cells"][name]) for name in used if FLOP.match(layout["cells"][name][0]))
    worst = None
    within = 0
    for name, cell in registers.items():
        place = centre(cell, macros, units)
        if cell[1] is None:
            fail("place", f"register {name} is not placed")
        if place is None or not flops:
            continue
        distance, nearest = min((abs(place[0] - x) + abs(place[1] - y), flop) for flop, (x, y) in flops)
        within += distance <= args.reach_um
        if worst is None or distance > worst[0]:
            worst = (distance, name, nearest)
    if not registers:
        fail("reach", "the layout holds no register")
    elif worst is None:
        fail("reach", "no placed spare flip-flop to measure from")
    else:
        print(f"reach: worst {worst[0]:.2f} um from {worst[1]} to {worst[2]}, "
              f"{within} of {len(registers)} registers within {args.reach_um:g} um")
        if worst[0] > args.reach_um:
            fail("reach", f"{worst[1]} is {worst[0]:.2f} um from the nearest spare flip-flop, "
                 f"{len(registers) - within} of {len(registers)} registers beyond {args.reach_um:g} um")

    # area share
    cell_area = 0.0
    for master, count in layout["masters"].items():
        macro = macros.get(master)
        if macro and macro["size"] and macro["class"] != "BLOCK" and not NOT_CELL.match(master):
            cell_area += count * macro["size"][0] * macro["size"][1]
    spare_area = 0.0
    for name in [name for name in spares if name not in used] + list(ties):
        size = macros.get(layout["cells"][name][0], {}).get("size")
        if size:
            spare_area += size[0] * size[1]
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    kind = "unused spares" if args.used_spares is not None else "spares"
    print(f"area: {kind} and tie cells {spare_area:.2f} um2, {share:.2f}% of {cell_area:.2f} um2 of standard cells")
    if not cell_area:
        fail("share", "the layout holds no standard cell")
    elif not args.share_min <= share <= args.share_max:
        fail("share", f"{share:.2f}% is outside {args.share_min:g} to {args.share_max:g}%")

    for line in failures:
        print(line)
    reach = f"{worst[0]:.2f}" if worst else "none"
    spare_figure = f"{len(spares)} spares"
    if args.used_spares is not None:
        used_clusters = sorted({spares[name] for name in used})
        spare_figure += f" ({len(used)} used in {', '.join(used_clusters) or 'no cluster'})"
    figures = (f"{spare_figure} and {len(ties)} tie cells in {len(clusters)} clusters, {spare_area:.2f} um2 "
               f"({share:.2f}%, {args.share_min:g} to {args.share_max:g}%), worst reach {reach} um (limit {args.reach_um:g} um)")
    print(f"spares {args.name}: {'FAIL' if failures else 'PASS'}, {figures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
