#!/usr/bin/env python3
import argparse
import bisect
import gzip
import re
import sys

TIME_SCALE = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1.0e6}
CAP_SCALE = {"ff": 1.0, "pf": 1000.0, "nf": 1.0e6}
SLEW_VARIABLES = ("input_net_transition", "input_transition_time")
LOAD_VARIABLES = ("total_output_net_capacitance",)
DELAY_TABLES = ("cell_rise", "cell_fall")
SLEW_TABLES = ("rise_transition", "fall_transition")
COMBINATIONAL = ("combinational", "combinational_rise", "combinational_fall")
SHOW_LENGTHS = (10, 25, 50, 100, 200)
LONGEST_UM = 2000

STATEMENT = re.compile(
    r'\s*(?:(\})|([A-Za-z_][\w.]*)\s*(?::\s*("[^"]*"|[^;{}]*?)\s*;'
    r'|\(\s*((?:"[^"]*"|[^()"])*?)\s*\)\s*(\{|;)?))', re.S)
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{', re.M)


class ReachError(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text.strip().strip('"').strip()


def split_names(args):
    return [unquote(name) for name in args.split(",") if unquote(name)]


def parse_groups(text, where):
    root = Group("root", [])
    stack = [root]
    position = 0
    text = text.replace("\\\n", " ")
    while position < len(text):
        if not text[position:].strip():
            break
        match = STATEMENT.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            snippet = text[position:position + 60].strip().splitlines()[0]
            raise ReachError(f"{where}: cannot parse line {line}: {snippet}")
        position = match.end()
        close, word, value, args, opener = match.groups()
        if close:
            if len(stack) == 1:
                raise ReachError(f"{where}: unbalanced closing brace")
            stack.pop()
        elif value is not None:
            stack[-1].simple[word] = unquote(value)
        elif opener == "{":
            group = Group(word, split_names(args))
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].complex[word] = args
    if len(stack) != 1:
        raise ReachError(f"{where}: unclosed group {stack[-1].kind}")
    return root


def block_end(text, start):
    depth = 0
    quoted = False
    for position in range(text.index("{", start), len(text)):
        char = text[position]
        if char == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ReachError("a cell group has no closing brace")


def numbers(args, where):
    try:
        return [float(item) for item in re.findall(r"[^\s,\"\\]+", args)]
    except ValueError:
        raise ReachError(f"{where}: not a list of numbers: {args[:60]}")


class Library:
    def __init__(self, path):
        self.path = path
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as file:
                text = file.read()
        except OSError as error:
            raise ReachError(f"cannot read {path}: {error}")
        self.text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        self.starts = {}
        for match in CELL_START.finditer(self.text):
            self.starts[match.group(1)] = match.start()
        if not self.starts:
            raise ReachError(f"{path}: no cell groups")
        header = self.text[:min(self.starts.values())]

        time = re.search(r'time_unit\s*:\s*"?\s*([\d.]*)\s*([a-z]+)\s*"?\s*;', header)
        cap = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*\"?([a-zA-Z]+)\"?\s*\)", header)
        if not time or time.group(2) not in TIME_SCALE:
            raise ReachError(f"{path}: no time_unit in ps, ns or us")
        if not cap or cap.group(2).lower() not in CAP_SCALE:
            raise ReachError(f"{path}: no capacitive_load_unit in ff, pf or nf")
        self.time_scale = float(time.group(1) or 1) * TIME_SCALE[time.group(2)]
        self.cap_scale = float(cap.group(1)) * CAP_SCALE[cap.group(2).lower()]

        self.templates = {}
        for name, body in re.findall(r"lu_table_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}", header):
            self.templates[name] = parse_groups(body, f"{path} template {name}")

    def cell(self, name):
        start = self.starts[name]
        body = self.text[start:block_end(self.text, start)]
        cells = parse_groups(body, f"{self.path} cell {name}").children("cell")
        if len(cells) != 1:
            raise ReachError(f"{self.path}: cell {name} did not parse as one group")
        return cells[0]


class Table:
    def __init__(self, group, library, where):
        template = library.templates.get(group.names[0]) if group.names else None
        variables = []
        axes = []
        for index in ("index_1", "index_2"):
            variable = template.simple.get(f"variable_{index[-1]}") if template else None
            if index in group.complex:
                axis = numbers(group.complex[index], where)
            elif template and index in template.complex:
                axis = numbers(template.complex[index], where)
            else:
                raise ReachError(f"{where}: no {index} in the table or its template")
            variables.append(variable)
            axes.append(axis)
        if "values" not in group.complex:
            raise ReachError(f"{where}: no values")
        rows = [numbers(row, where) for row in re.findall(r'"([^"]*)"', group.complex["values"])]

        # the kit's tables put slew first, but the template decides when it names the variables
        if variables[0] in LOAD_VARIABLES and variables[1] in SLEW_VARIABLES:
            axes.reverse()
            rows = [list(column) for column in zip(*rows)]
        elif any(variables) and (variables[0] not in SLEW_VARIABLES or variables[1] not in LOAD_VARIABLES):
            raise ReachError(f"{where}: template {group.names[0]} indexes {variables}, not slew and load")
        if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
            raise ReachError(f"{where}: values are not {len(axes[0])} by {len(axes[1])}")

        self.slews = [value * library.time_scale for value in axes[0]]
        self.loads = [value * library.cap_scale for value in axes[1]]
        self.values = [[value * library.time_scale for value in row] for row in rows]

    def __call__(self, slew, load):
        row, row_weight = segment(self.slews, slew)
        column, column_weight = segment(self.loads, load)
        low = interpolate(self.values[row], column, column_weight)
        if row_weight == 0.0:
            return low
        high = interpolate(self.values[row + 1], column, column_weight)
        return low + (high - low) * row_weight


def segment(axis, value):
    # outside the axis the end segment is used, so the value extrapolates linearly
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def interpolate(row, index, weight):
    if weight == 0.0:
        return row[index]
    return row[index] + (row[index + 1] - row[index]) * weight


class Cell:
    def __init__(self, name, libraries):
        found = [library for library in libraries if name in library.starts]
        if not found:
            raise ReachError(f"cell {name} is in none of the libraries")
        if len(found) > 1:
            raise ReachError(f"cell {name} is in both {found[0].path} and {found[1].path}")
        self.name = name
        self.library = found[0]
        self.group = self.library.cell(name)
        self.pins = {}
        for pin in self.group.children("pin"):
            for pin_name in pin.names:
                self.pins[pin_name] = pin
        self.arcs = None

    def capacitance(self, pin_name):
        pin = self.pins.get(pin_name)
        if pin is None:
            raise ReachError(f"cell {self.name} has no pin {pin_name}")
        if pin.simple.get("direction") != "input":
            raise ReachError(f"pin {self.name}/{pin_name} is not an input")
        values = [float(pin.simple[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance") if key in pin.simple]
        if not values:
            raise ReachError(f"pin {self.name}/{pin_name} has no capacitance")
        return max(values) * self.library.cap_scale

    def read_arcs(self):
        self.arcs = []
        for pin_name, pin in self.pins.items():
            if pin.simple.get("direction") != "output":
                continue
            for timing in pin.children("timing"):
                if timing.simple.get("timing_type", "combinational") not in COMBINATIONAL:
                    continue
                related = timing.simple.get("related_pin", "").split()
                if not related:
                    raise ReachError(f"cell {self.name} pin {pin_name}: a timing arc has no related_pin")
                tables = {}
                for kind in DELAY_TABLES + SLEW_TABLES:
                    groups = timing.children(kind)
                    if len(groups) != 1:
                        raise ReachError(f"cell {self.name} arc {related[0]} to {pin_name}: no single {kind} table")
                    where = f"{self.library.path} {self.name} {related[0]}->{pin_name} {kind}"
                    tables[kind] = Table(groups[0], self.library, where)
                for input_pin in related:
                    self.arcs.append((input_pin, pin_name, tables))

        outputs = {output for _, output, _ in self.arcs}
        if len(outputs) != 1:
            raise ReachError(f"cell {self.name} has {len(outputs)} outputs with combinational arcs, not one")

    def input_capacitance(self):
        return max(self.capacitance(input_pin) for input_pin, _, _ in self.arcs)

    # the worse arc and the worse edge, for the delay and the output slew alike
    def stage(self, slew, load):
        delay = max(tables[kind](slew, load) for _, _, tables in self.arcs for kind in DELAY_TABLES)
        transition = max(tables[kind](slew, load) for _, _, tables in self.arcs for kind in SLEW_TABLES)
        return delay, transition


class Fix:
    def __init__(self, args, source, gate, load_pin_cap):
        self.args = args
        self.source = source
        self.gate = gate
        self.load_pin_cap = load_pin_cap
        self.gate_pin_cap = gate.input_capacitance()
        self.source_base, _ = source.stage(args.slew_ps, load_pin_cap)

    def elmore(self, length, load):
        return self.args.r_kohm_per_um * length * (self.args.c_ff_per_um * length / 2.0 + load)

    # the path is cut at its register, so the old driver reaches the cluster over
    # the register's distance and the last spare drives that length back
    def added(self, length, gates):
        wire_cap = self.args.c_ff_per_um * length
        local_cap = self.args.c_ff_per_um * self.args.local_um + self.gate_pin_cap

        # old driver, counted against its load before the fix
        source_delay, slew = self.source.stage(self.args.slew_ps, wire_cap + self.gate_pin_cap)
        total = source_delay - self.source_base + self.elmore(length, self.gate_pin_cap)

        # spares, the first beside the second on a local wire
        for step in range(gates):
            last = step == gates - 1
            delay, slew = self.gate.stage(slew, wire_cap + self.load_pin_cap if last else local_cap)
            total += delay
        total += self.elmore(length, self.load_pin_cap)
        return total, slew


def reach_of(fix, gates, slack):
    passing = [length for length in range(LONGEST_UM + 1) if fix.added(length, gates)[0] <= slack]
    if not passing:
        return 0
    reach = passing[-1]
    if len(passing) != reach + 1:
        raise ReachError(f"the added delay for {gates} gates is not monotonic in length below {reach} um")
    return reach


def main():
    parser = argparse.ArgumentParser(description="reach of a spare-cell cluster from the SS delay of a one- or two-gate fix")
    parser.add_argument("--name", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--source", required=True, help="the typical driver of a broken path")
    parser.add_argument("--gate", required=True, help="the spare gate")
    parser.add_argument("--load", required=True, help="MASTER/PIN of the end register's data pin")
    parser.add_argument("--local-um", type=float, default=2.0)
    parser.add_argument("--slew-ps", type=float, default=20.0)
    parser.add_argument("--r-kohm-per-um", type=float, default=0.0323151)
    parser.add_argument("--c-ff-per-um", type=float, default=0.173323)
    parser.add_argument("--slack-ps", type=float, required=True)
    parser.add_argument("--target-um", type=float, required=True)
    parser.add_argument("--max-slew-ps", type=float, default=320.0)
    parser.add_argument("--out")
    parser.add_argument("--value")
    args = parser.parse_args()

    try:
        if args.load.count("/") != 1:
            raise ReachError(f"--load {args.load} is not MASTER/PIN")
        load_master, load_pin = args.load.split("/")
        libraries = [Library(path) for path in args.liberty]
        source = Cell(args.source, libraries)
        gate = Cell(args.gate, libraries)
        register = Cell(load_master, libraries)
        source.read_arcs()
        gate.read_arcs()
        fix = Fix(args, source, gate, register.capacitance(load_pin))
        reach_one = reach_of(fix, 1, args.slack_ps)
        reach_two = reach_of(fix, 2, args.slack_ps)
    except ReachError as error:
        sys.exit(f"reach: {error}")

    # report
    lines = [
        f"source {args.source} at {args.slew_ps:g} ps input slew, spare {args.gate} "
        f"(pin {fix.gate_pin_cap:.3f} fF), load {args.load} ({fix.load_pin_cap:.3f} fF)",
        f"wire {args.r_kohm_per_um:g} kohm/um {args.c_ff_per_um:g} fF/um, local wire {args.local_um:g} um",
        "",
        f"{'length_um':>9} {'one_gate_ps':>12} {'two_gates_ps':>13} {'slew_one_ps':>12} {'slew_two_ps':>12}",
    ]
    over = []
    for length in sorted(set(SHOW_LENGTHS + (reach_two,))):
        delay_one, slew_one = fix.added(length, 1)
        delay_two, slew_two = fix.added(length, 2)
        flag = f"  slew over {args.max_slew_ps:g} ps" if max(slew_one, slew_two) > args.max_slew_ps else ""
        lines.append(f"{length:>9} {delay_one:>12.1f} {delay_two:>13.1f} {slew_one:>12.1f} {slew_two:>12.1f}{flag}")

    # slew limit
    for gates in (1, 2):
        first = next((length for length in range(LONGEST_UM + 1) if fix.added(length, gates)[1] > args.max_slew_ps), None)
        if first is not None:
            over.append(f"slew at the register exceeds {args.max_slew_ps:g} ps from {first} um with {gates} gate{'s' if gates > 1 else ''}")
    lines.append("")
    lines += over
    if reach_two == LONGEST_UM:
        lines.append(f"the two-gate fix still closes at {LONGEST_UM} um, the end of the search")
    lines.append(f"one gate of {args.gate}: {reach_one} um")

    used = min(reach_two, args.target_um)
    lines.append(f"reach {args.name}: {reach_two} um for two gates of {args.gate} at {args.slack_ps:g} ps of usual slack; "
                 f"target {args.target_um:g} um; reach used {used:g} um")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as file:
            file.write(text)
    if args.value:
        with open(args.value, "w") as file:
            file.write(f"{used:g}\n")


if __name__ == "__main__":
    main()
