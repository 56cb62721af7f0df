#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^HB\d")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
HEADER_END = re.compile(r"\s\+\s|;")


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    directions = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = float(size.group(1)) * float(size.group(2))
            if re.search(r"CLASS\s+BLOCK", body):
                blocks.add(macro)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                if not re.search(r"USE\s+(POWER|GROUND)", pin_body) and pin not in ("VDD", "VSS"):
                    pins[pin] = direction.group(1) if direction else None
            directions[macro] = pins
    return sizes, blocks, directions


def read_components(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit(f"hold fix: no COMPONENTS in {path}")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)
    if len(components) != int(match.group(1)):
        sys.exit(f"hold fix: {path} declares {match.group(1)} components and lists {len(components)}")
    return {name.replace("\\", ""): master for name, master in components}


def read_pin_nets(path, wanted):
    """nets of the pins of the wanted cells, each with every pin on it; None when the DEF has no NETS"""
    pin_nets = {}
    found = False
    net = None
    in_header = False
    with open(path) as file:
        for line in file:
            if not found:
                found = re.match(r"^NETS\s+\d+\s*;", line) is not None
                continue
            text = line.strip()
            if text.startswith("END NETS"):
                if net is not None:
                    sys.exit(f"hold fix: NETS of {path} end inside net {net[0]}")
                return pin_nets
            if text.startswith("- "):
                words = text.split()
                net = (words[1].replace("\\", ""), [])
                in_header = True
                text = " ".join(words[2:])
            elif net is None:
                sys.exit(f"hold fix: unread line in NETS of {path}: {text[:80]}")
            if in_header:
                cut = HEADER_END.search(" " + text + " ")
                header = text if cut is None else (" " + text)[: cut.start()]
                net[1].extend((inst.replace("\\", ""), pin) for inst, pin in NET_PIN.findall(header))
                in_header = cut is None
            if text.endswith(";"):
                for inst, pin in net[1]:
                    if inst in wanted:
                        pin_nets.setdefault((inst, pin), []).append(net[1])
                net = None
    if found:
        sys.exit(f"hold fix: NETS of {path} have no end")
    return None


def is_hold_fix(name, master):
    return bool(HOLD_NAME.match(name) or DELAY_CELL.match(master))


def is_idle(name, master, components, directions, pin_nets):
    """every input on a tie cell's net and every output on no net or alone on its own, as an unused spare stands"""
    pins = directions.get(master, {})
    inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
    if not inputs:
        return False
    for pin in inputs:
        nets = pin_nets.get((name, pin), [])
        if len(nets) != 1:
            return False
        if not any(TIE_CELL.match(components.get(inst, "")) and directions.get(components[inst], {}).get(other) == "OUTPUT"
                   for inst, other in nets[0]):
            return False
    for pin, direction in pins.items():
        if direction != "INPUT":
            for pins_on_net in pin_nets.get((name, pin), []):
                if any((inst, other) != (name, pin) for inst, other in pins_on_net):
                    return False
    return True


def hold_slacks(report_path, final_def):
    """worst hold slack of each mode and corner, as sign-off's own figures give it"""
    if not os.path.exists(report_path):
        return None, f"no sign-off report {report_path}"
    report = json.load(open(report_path))
    # the layout is known by its content, so a copy of it matches too
    digest = hashlib.sha256(open(final_def, "rb").read()).hexdigest()
    if digest not in report.get("inputs", {}).values():
        return None, f"the sign-off report {report_path} did not read this {final_def}"
    rows = {}
    for name, value in report.get("figures", {}).items():
        match = re.match(r"^hold_slack_(\w+)_(SS|TT|FF)_ns$", name)
        if match:
            rows[(match.group(1), match.group(2))] = float(value) * 1000.0
    if not rows:
        return None, f"the sign-off report {report_path} gives no hold slack for a mode and corner"
    return rows, None


def main():
    parser = argparse.ArgumentParser(description="hold-fix cells as a share of standard-cell area, and the hold table")
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="final_def", required=True, help="the finished layout")
    parser.add_argument("--stage", action="append", default=[], help="MODE=DEF of the stage whose repair ran in MODE, in flow order")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    parser.add_argument("--signoff", help="sign-off's report.json of the same layout")
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--spare-prefix", help="names of spare cells, which the layout must hold and whose idle delay cells are reported")
    parser.add_argument("--cells", help="list of the counted hold-fix cells to write")
    args = parser.parse_args()

    sizes, blocks, directions = read_lef_sizes(args.lef)
    final = read_components(args.final_def)
    missing = sorted({master for master in final.values() if master not in sizes})
    if missing:
        sys.exit(f"hold fix: no LEF size for {', '.join(missing[:5])}")
    if args.spare_prefix and not any(name.startswith(args.spare_prefix) for name in final):
        sys.exit(f"hold fix: no cell named {args.spare_prefix}* in {args.final_def}")

    # tied delay cells with open outputs are unused spares, whatever their names
    candidates = {name for name, master in final.items() if is_hold_fix(name, master)}
    pin_nets = read_pin_nets(args.final_def, candidates)
    if pin_nets is None:
        if args.spare_prefix:
            sys.exit(f"hold fix: no NETS in {args.final_def}, so its spares cannot be told apart")
        pin_nets = {}

    area = 0.0
    hold = {}
    idle_spares = 0
    idle_others = 0
    for name, master in final.items():
        if master in blocks or NOT_LOGIC.match(master):
            continue
        area += sizes[master]
        if name not in candidates:
            continue
        if is_idle(name, master, final, directions, pin_nets):
            if args.spare_prefix and name.startswith(args.spare_prefix):
                idle_spares += 1
            else:
                idle_others += 1
            continue
        hold[name] = sizes[master]
    if area == 0.0:
        sys.exit(f"hold fix: no standard cells in {args.final_def}")
    hold_area = sum(hold.values())
    share = 100.0 * hold_area / area

    # each hold-fix cell belongs to the mode of the first stage that has it
    modes = {}
    for spec in args.stage:
        mode, _, path = spec.partition("=")
        for name, master in read_components(path).items():
            if name in hold and name not in modes and is_hold_fix(name, master):
                modes[name] = mode
    by_mode = {}
    for name, cell_area in hold.items():
        mode = modes.get(name, "unassigned")
        count, total = by_mode.get(mode, (0, 0.0))
        by_mode[mode] = (count + 1, total + cell_area)

    slacks, reason = (None, "no sign-off report named") if not args.signoff else hold_slacks(args.signoff, args.final_def)

    lines = []
    corners = ["SS", "TT", "FF"]
    mode_names = [spec.partition("=")[0] for spec in args.stage]
    mode_names = list(dict.fromkeys(mode_names)) or ["func", "shift"]
    table_modes = mode_names + (["unassigned"] if "unassigned" in by_mode else [])
    header = ["level", "mode", "hold-fix cells", "hold-fix area (um2)", "share (%)"] + [f"hold slack {corner} (ps)" for corner in corners]
    rows = []
    for mode in table_modes:
        count, total = by_mode.get(mode, (0, 0.0))
        row = [args.name, mode, f"{count:,}", f"{total:.1f}", f"{100.0 * total / area:.2f}"]
        for corner in corners:
            if slacks and (mode, corner) in slacks:
                row.append(f"{slacks[(mode, corner)]:+.1f}")
            else:
                row.append("not read")
        rows.append(row)
    rows.append([args.name, "both", f"{len(hold):,}", f"{hold_area:.1f}", f"{share:.2f}", "", "", ""])
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(row[i].ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    if args.table:
        os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
        with open(args.table, "w") as file:
            file.write("\n".join(lines) + "\n")
    if args.cells:
        with open(args.cells, "w") as file:
            file.write("cell master area_um2 mode\n")
            for name in sorted(hold):
                file.write(f"{name} {final[name]} {hold[name]:.4f} {modes.get(name, 'unassigned')}\n")
    print("\n".join(lines))

    failures = []
    if share > args.limit:
        failures.append(f"share over {args.limit:g}%")
    worst = None
    if slacks is None:
        failures.append(f"hold slack not read ({reason})")
    else:
        for (mode, corner), value in slacks.items():
            if worst is None or value < worst[0]:
                worst = (value, mode, corner)
        missing_rows = [f"{mode}/{corner}" for mode in mode_names for corner in corners if (mode, corner) not in slacks]
        if missing_rows:
            failures.append(f"no hold slack for {', '.join(missing_rows)}")
        if worst and worst[0] < 0:
            failures.append("negative hold slack")
    figure = f"{len(hold):,} cells, {hold_area:.1f} um2, {share:.2f}% of {area:,.1f} um2 (limit {args.limit:g}%)"
    if args.spare_prefix:
        figure += f", {idle_spares} spare delay cells not counted"
    if idle_others:
        figure += f", {idle_others} other idle cells not counted"
    if worst:
        figure += f", worst hold slack {worst[0]:+.1f} ps ({worst[1]} {worst[2]})"
    if failures:
        print(f"hold fix {args.name}: FAIL, {figure}; {'; '.join(failures)}")
        return 1
    print(f"hold fix {args.name}: PASS, {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
