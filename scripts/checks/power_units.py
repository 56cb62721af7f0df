import os
import re
import sys
from collections import defaultdict

UNITS = (
    ("ingress", r"u_ingress\."),
    ("tile buffers", r"u_tile_buffer\d+\."),
    ("calibration store", r"u_cal_store\d+\."),
    ("registers and AXI slave", r"u_(regs|axi_slave)\."),
    ("clock and reset", r"u_clock_reset\."),
)
SCAN = "scan cells"
CLOCK = "clock tree"
TAPS = "tap cells"
SEVERAL = "several units"
NONE = "lanes and ports only"

# the other rows by name, after the scan and clock rules; the first match wins
NAMED_ROWS = (
    ("hold cells", lambda name, ref: re.match(r"hold\d+$", name) or ref.startswith("HB")),
    ("tie cells", lambda name, ref: re.match(r"TIE(HI|LO)", ref)),
    ("port buffers", lambda name, ref: re.match(r"(input|output)\d+$|\w+_buffer\d*$", name)),
    ("repair buffers", lambda name, ref: re.match(r"(rebuffer|load_slew|max_length|wire|split)\d", name)),
    ("remapped logic", lambda name, ref: re.match(r"remap\d+$", name)),
    ("synthesized logic", lambda name, ref: re.match(r"_\d+_$", name)),
)
ROWS = [unit for unit, _ in UNITS] + [SCAN, CLOCK] + [row for row, _ in NAMED_ROWS] + [TAPS, "other"]
UNIT_ROWS = [unit for unit, _ in UNITS] + [SCAN, SEVERAL, NONE, TAPS]

SCAN_NAME = r"scan_"
SCAN_PORT = r"(clk_scan|scan_\w+)(\[\d+\])?$"
SCAN_PINS = ("SI", "SE")
CLOCK_NAME = r"(clkbuf_|clock_balance|lane_clock_balance|cfg_balance|sram_clock_buffer_)"
PASSING = ("buffer", "inverter", "logic")
MACRO = "macro"


class Design:
    """the top level's ports, leaf cells and blocks with their nets, as the power session wrote them"""

    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.blocks = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 4:
                _, name, direction, net = fields
                self.ports[name] = (direction, net)
                if net != "-":
                    (self.drivers if direction == "input" else self.loads)[net].append(("port", name, name))
                continue
            head = {"cell": 4, "block": 3}.get(fields[0], len(fields) + 1)
            if len(fields) < head or (len(fields) - head) % 3:
                sys.exit(f"power units: unparsed line {number} of {path}: {line.strip()[:120]}")
            name, ref = fields[1], fields[2]
            kind = fields[3] if fields[0] == "cell" else "block"
            pins = [tuple(fields[index:index + 3]) for index in range(head, len(fields), 3)]
            (self.cells if fields[0] == "cell" else self.blocks)[name] = (ref, kind, pins)
            for pin, direction, net in pins:
                if direction not in ("input", "clock", "output"):
                    sys.exit(f"power units: pin {name}/{pin} of direction {direction} ({path} line {number})")
                if net != "-":
                    (self.drivers if direction == "output" else self.loads)[net].append((kind, name, pin))
        self.clock_pins = {(name, pin) for name, (_, _, pins) in self.cells.items()
                           for pin, direction, _ in pins if direction == "clock"}

    def outputs(self, name):
        return [net for _, direction, net in self.cells[name][2] if direction == "output" and net != "-"]

    def inputs(self, name):
        return [net for _, direction, net in self.cells[name][2] if direction != "output" and net != "-"]

    def passes(self, kind, name, pin):
        """a load through which the walk goes on to the cell's outputs"""
        if kind in PASSING:
            return True
        return kind == "clock_gate" and (name, pin) in self.clock_pins


def memo_walk(step, start):
    """a recursive walk over cells with one answer each; a cell met again on its own path gives the start"""
    answers = {}

    def walk(name):
        if name not in answers:
            answers[name] = start
            answers[name] = step(name, walk)
        return answers[name]
    return walk


def name_rows(design):
    """each leaf cell of the top to one row by its name, scan and clock cells also by where they sit"""
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 50000))

    def scan_driven(name, walk):
        for net in design.inputs(name):
            for kind, driver, _ in design.drivers[net]:
                if kind == "port" and re.match(SCAN_PORT, driver) or kind in ("buffer", "inverter") and walk(driver):
                    return True
        return False

    # every load, followed through logic, a clock pin; a block's or port's by its name
    def clock_only(name, walk):
        loads = [load for net in design.outputs(name) for load in design.loads[net]]
        for kind, load, pin in loads:
            if (load, pin) in design.clock_pins or kind in ("block", "port") and pin.startswith("clk"):
                continue
            if not (kind in PASSING and walk(load)):
                return False
        return bool(loads)

    scan_walk = memo_walk(scan_driven, False)
    clock_walk = memo_walk(clock_only, False)
    rows = {}
    for name, (ref, kind, _) in design.cells.items():
        if kind == MACRO:
            continue
        row = next((unit for unit, pattern in UNITS if re.match(pattern, name)), None)
        if row is None and kind == "physical":
            row = TAPS
        elif row is None and (re.match(SCAN_NAME, name) or kind in ("buffer", "inverter") and scan_walk(name)):
            row = SCAN
        elif row is None and (re.match(CLOCK_NAME, name) or kind in ("buffer", "inverter") and clock_walk(name)):
            row = CLOCK
        elif row is None:
            row = next((named for named, test in NAMED_ROWS if test(name, ref)), "other")
        rows[name] = row
    return rows


def unit_rows(design, rows):
    """cells outside the units given to the unit whose registers they reach, forward through logic, or else
    to the unit whose registers drive them"""
    units = {unit for unit, _ in UNITS} | {SCAN}

    def label(kind, name, pin):
        if kind == "port":
            return "ports"
        if kind == "block":
            return "lanes"
        if pin in SCAN_PINS and kind == "sequential":
            return SCAN
        if kind == MACRO:
            return next((unit for unit, pattern in UNITS if re.match(pattern, name)), "macros")
        return rows[name]

    def forward(name, walk):
        reached = set()
        for net in design.outputs(name):
            for kind, load, pin in design.loads[net]:
                reached |= walk(load) if design.passes(kind, load, pin) else {label(kind, load, pin)}
        return frozenset(reached)

    def backward(name, walk):
        reached = set()
        for net in design.inputs(name):
            for kind, driver, pin in design.drivers[net]:
                reached |= walk(driver) if kind in PASSING else {label(kind, driver, pin)}
        return frozenset(reached)

    forward_walk = memo_walk(forward, frozenset())
    backward_walk = memo_walk(backward, frozenset())
    served = {}
    for name, row in rows.items():
        if row in units or row == TAPS:
            served[name] = row
            continue
        for walk in (forward_walk, backward_walk):
            reached = walk(name) & units
            if reached:
                served[name] = next(iter(reached)) if len(reached) == 1 else SEVERAL
                break
        else:
            served[name] = NONE
    return served


NETLIST_WORDS = ("module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "endmodule")
REPORT_HEADER = ("Internal Switching Leakage Total", "Power Power Power Power (Watts)")


def netlist_leaves(paths, top):
    """the top's leaf instances and the leaf count of each block, from the netlists themselves"""
    modules = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.S | re.M):
            instances = []
            for statement in body.split(";"):
                match = re.match(r"\s*(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\(", statement)
                if match and match.group(1) not in NETLIST_WORDS:
                    instances.append((match.group(1), match.group(2).lstrip("\\")))
            modules[name] = instances
    if top not in modules:
        sys.exit(f"power units: no module {top} in {' '.join(paths)}")

    def count(module):
        return sum(count(ref) if ref in modules else 1 for ref, _ in modules[module])
    leaves = {name for ref, name in modules[top] if ref not in modules}
    blocks = {name: count(ref) for ref, name in modules[top] if ref in modules}
    return leaves, blocks


def read_instances(path):
    """the rows of report_power -instances by name, and every line that is neither a row nor the header"""
    rows = {}
    unparsed = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) == 5:
            try:
                values = tuple(float(field) for field in fields[:4])
            except ValueError:
                values = None
            if values is not None:
                name = re.sub(r"\\(.)", r"\1", fields[4])
                if name in rows:
                    unparsed.append(f"line {number}: {name} twice")
                rows[name] = values
                continue
        if fields and " ".join(fields) not in REPORT_HEADER and not re.fullmatch(r"-+", line.strip()):
            unparsed.append(f"line {number}: {line.strip()[:80]}")
    return rows, unparsed


def own_logic(args, session_groups):
    """the top's own standard cells, idle and at full load, checked against each session's total, with the
    breakdown by unit written to args.breakdown"""
    for option in ("idle_instances", "workload_instances", "top", "breakdown"):
        if not getattr(args, option):
            sys.exit(f"power units: --{option.replace('_', '-')} is needed with --connections")
    if not args.netlist or len(args.idle) != 1 or len(args.workload) != 1:
        sys.exit("power units: the netlists and one session for each run are needed")
    design = Design(args.connections)
    leaves, blocks = netlist_leaves(args.netlist, args.top)
    failures = []
    if set(design.cells) != leaves:
        missing, extra = len(leaves - set(design.cells)), len(set(design.cells) - leaves)
        failures.append(f"the session's top cells differ from the netlist's ({missing} missing, {extra} not in it)")
    if set(design.blocks) != set(blocks):
        failures.append(f"the session's blocks {sorted(design.blocks)} differ from the netlist's {sorted(blocks)}")

    # each session's rows: every top cell once, every block with its netlist's count, nothing else
    power = {}
    totals = {}
    for run, session, path in (("idle", args.idle[0], args.idle_instances),
                               ("workload", args.workload[0], args.workload_instances)):
        rows, unparsed = read_instances(path)
        if unparsed:
            failures.append(f"{len(unparsed)} lines of {path} not read ({'; '.join(unparsed[:3])})")
        block_rows = defaultdict(int)
        block_power = 0.0
        top_rows = {}
        for name, values in rows.items():
            block = name.split("/", 1)[0]
            if "/" in name and block in design.blocks:
                block_rows[block] += 1
                block_power += values[3]
            else:
                top_rows[name] = values[3]
        missing, extra = set(design.cells) - set(top_rows), set(top_rows) - set(design.cells)
        if missing:
            failures.append(f"{path}: {len(missing)} top cells without a row ({' '.join(sorted(missing)[:3])})")
        if extra:
            failures.append(f"{path}: {len(extra)} rows of no top cell ({' '.join(sorted(extra)[:3])})")
        for block, count in blocks.items():
            if block_rows[block] != count:
                failures.append(f"{path}: {block_rows[block]} rows in {block} against {count} cells in its netlist")
        macros = sum(top_rows.get(name, 0.0) for name, cell in design.cells.items() if cell[1] == MACRO)
        own = sum(top_rows.get(name, 0.0) for name, cell in design.cells.items() if cell[1] != MACRO)
        groups, _ = session_groups(session)
        standard = groups["Total"] - groups["Macro"] - groups["Pad"]
        summed = own + macros + block_power
        deviations = [100.0 * abs(a - b) / b if b > 0.0 else float("inf")
                      for a, b in ((summed, groups["Total"]), (own + block_power, standard))]
        print(f"{run:8s} per instance: top {own * 1e3:.4f} mW of standard cells and {macros * 1e3:.4f} mW of macros, "
              f"lanes {block_power * 1e3:.4f} mW in {sum(block_rows.values())} cells, sum {summed * 1e3:.4f} mW "
              f"against the session's total {groups['Total'] * 1e3:.4f} mW ({deviations[0]:.3f}%), "
              f"standard cells {(own + block_power) * 1e3:.4f} against {standard * 1e3:.4f} mW ({deviations[1]:.3f}%)")
        if max(deviations) > args.tolerance:
            failures.append(f"the {run} instances miss the session's total by {max(deviations):.3f}% "
                            f"(limit {args.tolerance:g}%)")
        power[run] = top_rows
        totals[run] = own
        totals[f"{run}_macros"] = macros
        totals[f"{run}_lanes"] = block_power

    write_breakdown(args.breakdown, design, power, totals)
    return {"idle": totals["idle"], "workload": totals["workload"]}, failures


def table(title, order, rows, power):
    counts = defaultdict(int)
    sums = {run: defaultdict(float) for run in power}
    for name, row in rows.items():
        counts[row] += 1
        for run in power:
            sums[run][row] += power[run].get(name, 0.0)
    unknown = [row for row in counts if row not in order]
    rule = f"{'=' * 28}  {'=' * 6}  {'=' * 9}  {'=' * 9}  {'=' * 6}  {'=' * 7}"
    lines = [title, "", rule, f"{'row':28s}  {'cells':>6s}  {'idle':>9s}  {'full load':>9s}  {'ratio':>6s}  {'of idle':>7s}",
             f"{'':28s}  {'':6s}  {'(mW)':>9s}  {'(mW)':>9s}  {'':6s}  {'':7s}", rule]
    idle_total = sum(sums["idle"].values())
    for row in order + unknown:
        lines.append(row_line(row, counts[row], sums["idle"][row], sums["workload"][row], idle_total))
    lines.append(rule)
    lines.append(row_line("top's own logic", sum(counts.values()), idle_total, sum(sums["workload"].values()), idle_total))
    lines.append(rule)
    return lines


def row_line(row, count, idle, workload, idle_total):
    ratio = f"{100.0 * idle / workload:.1f}%" if workload > 0.0 else "-"
    share = f"{100.0 * idle / idle_total:.1f}%" if idle_total > 0.0 else "-"
    return f"{row:28s}  {count:6d}  {idle * 1e3:9.3f}  {workload * 1e3:9.3f}  {ratio:>6s}  {share:>7s}"


def write_breakdown(path, design, power, totals):
    rows = name_rows(design)
    served = unit_rows(design, rows)
    macros = sum(1 for cell in design.cells.values() if cell[1] == MACRO)
    lines = table("by instance name", ROWS, rows, power)
    lines += [""] + table("by the unit served", UNIT_ROWS, served, power)
    lines += ["", f"left out: {macros} macros, {totals['idle_macros'] * 1e3:.3f} mW idle and "
              f"{totals['workload_macros'] * 1e3:.3f} mW at full load",
              f"left out: the lanes, {totals['idle_lanes'] * 1e3:.3f} mW idle and "
              f"{totals['workload_lanes'] * 1e3:.3f} mW at full load"]
    with open(path + ".tmp", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(path + ".tmp", path)
