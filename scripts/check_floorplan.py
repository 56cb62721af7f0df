#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

LANES_NORTH = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
LANES_SOUTH = ("u_lane4", "u_lane5", "u_lane6", "u_lane7")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

TARGETS = {
    "bsf_lane": {
        "utilization": 60.0,
        "top_layer": "M6",
        "top_supply_layer": "M6",
        "chains": 8,
        "sides": [
            ("S", r"col_.*|cfg_.*|clk_core|rst_core_n|rst_link_core_n|lane_.*|stat_.*|scan_.*"),
            ("N", r"tx_.*|clk_tx|rst_tx_n"),
        ],
    },
    "bsf_top": {
        "utilization": None,
        "top_layer": "M7",
        "top_supply_layer": "M9",
        "chains": 8,
        "sides": [
            ("W", r"in_.*|axi_.*|clk_cfg_out|clk_core|clk_scan|scan_.*|rst_clk_n|rst_core_n|rst_cfg_n"),
            ("N", r"(tx|clk_tx|rst_tx)[0-3](_.*)?"),
            ("S", r"(tx|clk_tx|rst_tx)[4-7](_.*)?"),
        ],
    },
}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name:<12} {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
            pins[macro] = {
                name: direction
                for name, direction in re.findall(r"PIN\s+(\S+).*?DIRECTION\s+(\w+)", body, re.S)
            }
    return sizes, pins


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(r"^\s*" + name + r"\s+\d+\s*;(.*?)^\s*END\s+" + name, text, re.S | re.M)
        found[name] = [item.strip() for item in match.group(1).split(";")] if match else []
    return found


def read_def(path):
    text = open(path).read()
    design = {}
    design["units"] = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    units = design["units"]
    box = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [float(value) / units for value in box.groups()]

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    design["rows"] = [
        (float(x) / units, float(y) / units, int(count_x) * float(step_x) / units, site)
        for site, x, y, count_x, count_y, step_x, step_y in rows
    ]

    parts = sections(text)
    components = {}
    for item in parts["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
        components[unescape(name)] = {
            "master": master,
            "placed": place is not None,
            "x": float(place.group(2)) / units if place else 0.0,
            "y": float(place.group(3)) / units if place else 0.0,
            "orient": place.group(4) if place else None,
            "halo": [float(value) / units for value in halo.groups()] if halo else None,
        }
    design["components"] = components

    pins = {}
    for item in parts["PINS"]:
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, rest = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        pins[unescape(name)] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    wired = {}
    for item in parts["NETS"]:
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, rest = match.groups()
        nets[unescape(name)] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])]
        wired[unescape(name)] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", rest))
    design["nets"] = nets
    design["wired"] = wired

    supply = {}
    for item in parts["SPECIALNETS"]:
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if match:
            supply[unescape(match.group(1))] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", match.group(2)))
    design["supply"] = supply

    blockages = []
    for item in parts["BLOCKAGES"]:
        if item.startswith("- PLACEMENT"):
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                blockages.append([float(value) / units for value in rect])
    design["blockages"] = blockages
    return design


def read_settings(path):
    settings = {}
    for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\S+)", open(path).read(), re.M):
        settings.setdefault(name, value)
    return settings


def box_of(component, sizes):
    width, height = sizes.get(component["master"], (0.0, 0.0))
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b, tolerance=0.0005):
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


def is_macro(master, sizes):
    return sizes.get(master, (0.0, 0.0))[1] > 1.0


def core_box(design):
    rows = design["rows"]
    if not rows:
        return design["die"]
    height = 0.27
    return [
        min(row[0] for row in rows),
        min(row[1] for row in rows),
        max(row[0] + row[2] for row in rows),
        max(row[1] for row in rows) + height,
    ]


def check_utilization(results, design, sizes, target, settings):
    setting = settings.get("core_utilization")
    if setting is not None and abs(100.0 * float(setting) - target) > 0.5:
        results.report("utilization", False, f"the flow's setting is {float(setting) * 100:g}%, not {target:g}%")
        return
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        width, height = sizes.get(component["master"], (0.0, 0.0))
        used += width * height
    utilization = 100.0 * used / core_area
    results.report("utilization", abs(utilization - target) <= 3.0,
                   f"{utilization:.1f}% of a {core[2] - core[0]:.1f} by {core[3] - core[1]:.1f} um core at the start (target {target:g}%, within 3 points)")


def check_placed(results, design, sizes):
    unplaced = [name for name, component in design["components"].items() if not component["placed"]]
    results.report("placed", not unplaced, f"{len(unplaced)} of {len(design['components'])} instances unplaced" + (f": {', '.join(unplaced[:3])}" if unplaced else ""))


def check_keepouts(results, design, sizes):
    cells = [(name, box_of(component, sizes)) for name, component in design["components"].items()
             if component["placed"] and not is_macro(component["master"], sizes)]
    zones = list(design["blockages"])
    for name, component in design["components"].items():
        if component["halo"] and is_macro(component["master"], sizes):
            box = box_of(component, sizes)
            left, bottom, right, top = component["halo"]
            zones.append([box[0] - left, box[1] - bottom, box[2] + right, box[3] + top])
    intruders = [name for name, box in cells if any(overlaps(box, zone) for zone in zones)]
    results.report("keepouts", not intruders,
                   f"standard cells inside {len(zones)} keep-outs: {len(intruders)}" + (f" ({', '.join(intruders[:3])})" if intruders else ""))


def edge_of(pin, die):
    x_low, y_low, x_high, y_high = die
    gaps = {"W": pin["x"] - x_low, "E": x_high - pin["x"], "S": pin["y"] - y_low, "N": y_high - pin["y"]}
    return min(gaps, key=gaps.get)


def check_pin_sides(results, design, sides):
    wrong = []
    checked = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        for side, pattern in sides:
            if re.fullmatch(pattern, base):
                checked += 1
                if pin["x"] is None or edge_of(pin, design["die"]) != side:
                    wrong.append(f"{name} ({'unplaced' if pin['x'] is None else edge_of(pin, design['die'])}, not {side})")
                break
    results.report("pin_sides", checked > 0 and not wrong, f"{len(wrong)} of {checked} pins on the wrong edge" + (f": {', '.join(wrong[:4])}" if wrong else ""))


def check_orientation(results, design):
    wrong = []
    for name in LANES_NORTH + LANES_SOUTH:
        component = design["components"].get(name)
        want = "FS" if name in LANES_SOUTH else "N"
        if component is None or component["orient"] != want:
            wrong.append(f"{name} ({component['orient'] if component else 'missing'}, not {want})")
    results.report("orientation", not wrong, "north-row lanes R0 and south-row lanes MX" if not wrong else ", ".join(wrong))


def check_channels(results, design, sizes):
    faults = []
    for row in (LANES_NORTH, LANES_SOUTH):
        boxes = [box_of(design["components"][name], sizes) for name in row if name in design["components"]]
        boxes.sort()
        for left, right in zip(boxes, boxes[1:]):
            gap = right[0] - left[2]
            if gap > 12.0:
                faults.append(f"channel of {gap:.2f} um")
            channel = [left[2], max(left[1], right[1]), right[0], min(left[3], right[3])]
            for name, component in design["components"].items():
                if component["placed"] and not is_macro(component["master"], sizes) and overlaps(box_of(component, sizes), channel):
                    faults.append(f"{name} in a channel")
                    break
    results.report("channels", not faults, "channels between lanes plain and 12 um or less" if not faults else ", ".join(faults[:4]))


def check_layers(results, design, settings, top_layer, top_supply_layer):
    limit = LAYERS.index(top_layer)
    faults = []
    if settings.get("max_layer") != top_layer:
        faults.append(f"the flow routes up to {settings.get('max_layer')}")
    for name, pin in design["pins"].items():
        if pin["layer"] and pin["use"] not in ("POWER", "GROUND") and LAYERS.index(pin["layer"]) > limit:
            faults.append(f"pin {name} on {pin['layer']}")
    for name, layers in design["wired"].items():
        high = [layer for layer in layers if layer in LAYERS and LAYERS.index(layer) > limit]
        if high:
            faults.append(f"net {name} on {high[0]}")
    for name, layers in design["supply"].items():
        high = [layer for layer in layers if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top_supply_layer)]
        if high:
            faults.append(f"supply {name} on {high[0]}")
    results.report("layers", not faults, f"signals up to {top_layer}, supplies up to {top_supply_layer}" if not faults else ", ".join(faults[:4]))


def trace_chains(design, lef_pins, own_first):
    by_pin = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            by_pin[terminal] = net
    components = design["components"]

    def output_net(name):
        master = components[name]["master"]
        for pin, direction in lef_pins.get(master, {}).items():
            if direction == "OUTPUT" and (name, pin) in by_pin:
                return by_pin[(name, pin)]
        return None

    # a chain output held low outside the shift: an AND whose other input comes from scan_en through buffers
    def held_by_scan_en(component, pin):
        master = components.get(component, {}).get("master", "")
        if not master.startswith("AND2") or pin != "A":
            return False
        net = by_pin.get((component, "B"))
        for _ in range(64):
            if net is None:
                return False
            terminals = design["nets"].get(net, [])
            if ("PIN", "scan_en") in terminals:
                return True
            drivers = [name for name, driver_pin in terminals if name != "PIN"
                       and lef_pins.get(components.get(name, {}).get("master", ""), {}).get(driver_pin) == "OUTPUT"]
            if len(drivers) != 1 or not components[drivers[0]]["master"].startswith("BUF"):
                return False
            net = by_pin.get((drivers[0], "A"))
        return False

    def passes(component, pin):
        master = components.get(component, {}).get("master", "")
        return (re.match(r"(BUF|HB|INV)", master) and lef_pins.get(master, {}).get(pin) == "INPUT") or held_by_scan_en(component, pin)

    def successors(net, depth=0):
        found = []
        for component, pin in design["nets"].get(net, []):
            if component == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("out", pin))
                continue
            master = components.get(component, {}).get("master", "")
            if pin == "SI":
                found.append(("flop", component))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", component))
            elif passes(component, pin) and depth < 64:
                following = output_net(component)
                if following:
                    found.extend(successors(following, depth + 1))
        return found

    def reaches(net, wanted, depth=0):
        for component, pin in design["nets"].get(net, []):
            if (component, pin) == wanted:
                return True
            if passes(component, pin) and depth < 64:
                following = output_net(component)
                if following and reaches(following, wanted, depth + 1):
                    return True
        return False

    lengths = {}
    faults = []
    ports = sorted((name for name in design["pins"] if name.startswith("scan_in")), key=lambda text: int(re.sub(r"\D", "", text) or 0))
    if own_first:
        for port in ports[:own_first]:
            index = int(re.sub(r"\D", "", port))
            lane = f"u_lane{index // 8}"
            if not reaches(by_pin.get(("PIN", port)), (lane, f"scan_in[{index % 8}]")):
                faults.append(f"{port} does not reach {lane}")
            back = by_pin.get((lane, f"scan_out[{index % 8}]"))
            if not reaches(back, ("PIN", f"scan_out[{index}]")):
                faults.append(f"{lane} does not reach scan_out[{index}]")
        ports = ports[own_first:]
    for port in ports:
        net = by_pin.get(("PIN", port))
        count = 0
        seen = set()
        while net is not None:
            step = successors(net)
            if len(step) != 1:
                faults.append(f"{port} {'ends' if not step else 'branches'} after {count} flops")
                break
            kind, name = step[0]
            if kind == "out":
                lengths[port] = count
                break
            if name in seen:
                faults.append(f"{port} loops")
                break
            seen.add(name)
            if kind == "flop":
                count += 1
            net = output_net(name)
    return lengths, faults


def check_chains(results, design, lef_pins, settings, chains):
    lengths, faults = trace_chains(design, lef_pins, 64 if "u_lane0" in design["components"] else 0)
    wanted = int(settings.get("scan_chains", chains))
    if wanted != chains:
        faults.append(f"the flow stitches {wanted} chains")
    if len(lengths) != chains:
        faults.append(f"{len(lengths)} complete chains")
    results.report("chains", not faults, f"{len(lengths)} chains" + (f": {', '.join(faults[:4])}" if faults else ""))
    if lengths:
        longest = max(lengths.values())
        shortest = min(lengths.values())
        spread = 100.0 * (longest - shortest) / longest if longest else 100.0
        results.report("balance", spread <= 10.0, f"{shortest} to {longest} flops, {spread:.1f}% apart (10% at most)")
    else:
        results.report("balance", False, "no complete chain to measure")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block", choices=sorted(TARGETS))
    parser.add_argument("def_file", help="the placed DEF")
    parser.add_argument("--start", help="the floorplan's DEF, for the utilization at the start")
    parser.add_argument("--settings", help="the block's flow settings (default flow/BLOCK/setup.tcl)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files of macros and hardened blocks")
    args = parser.parse_args()

    target = TARGETS[args.block]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lef_files = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))) + [
        os.path.join(platform, "fakeram_256x64.lef"), os.path.join(platform, "fakeregfile_128x64.lef")] + args.lef
    if args.block == "bsf_top" and not args.lef:
        lef_files.append(os.path.join("build", "bsf_lane", "views", "bsf_lane.lef"))
    sizes, lef_pins = read_lef_sizes(lef_files)
    settings = read_settings(args.settings or os.path.join("flow", args.block, "setup.tcl"))
    design = read_def(args.def_file)
    missing = sorted({component["master"] for component in design["components"].values()} - set(sizes))

    results = Results()
    results.report("views", not missing, "every master has a LEF size" if not missing else f"no LEF for {', '.join(missing[:4])}")
    check_placed(results, design, sizes)
    if target["utilization"] is not None:
        if args.start:
            check_utilization(results, read_def(args.start), sizes, target["utilization"], settings)
        else:
            results.report("utilization", False, "no floorplan DEF given (--start)")
    check_keepouts(results, design, sizes)
    check_pin_sides(results, design, target["sides"])
    if args.block == "bsf_top":
        check_orientation(results, design)
        check_channels(results, design, sizes)
    check_layers(results, design, settings, target["top_layer"], target["top_supply_layer"])
    check_chains(results, design, lef_pins, settings, target["chains"])

    print(f"{results.passed} passed, {results.failed} failed")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
