#!/usr/bin/env python3
import argparse
import re
import sys

# the lane's boundary, which the top's own constraints and its real paths replace in the flat design
BOUNDARY_COMMANDS = {
    "set_clock_uncertainty", "set_driving_cell", "set_load", "set_max_transition", "set_max_fanout",
    "set_timing_derate", "set_input_delay", "set_output_delay",
}
BOUNDARY_QUERIES = {"get_ports", "all_inputs", "all_outputs", "at_mean_arrival", "mean_clock_arrival"}
SIGNOFF_PROCEDURES = "/opt/signoff/sdc.tcl"

EXCEPTION_COMMANDS = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing"}
# queries that follow current_instance, and plain list commands
SCOPED_QUERIES = {"get_cells", "get_pins", "get_nets"}
LIST_COMMANDS = {"llength", "set", "lindex", "concat", "list"}
REGISTER_PIN_OPTIONS = {"-clock_pins", "-data_pins", "-output_pins"}
CLOCK_OPTIONS = {"-clock", "-rise_clock", "-fall_clock"}
VARIABLE = re.compile(r"\$\{?([A-Za-z_][A-Za-z0-9_]*)")


class Untranslatable(Exception):
    pass


def skip_braces(text, start):
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise Untranslatable(f"unbalanced braces in: {text[start:start + 60]}")


def skip_brackets(text, start):
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{" and depth:
            index = skip_braces(text, index)
            continue
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise Untranslatable(f"unbalanced brackets in: {text[start:start + 60]}")


def skip_quotes(text, start):
    index = start + 1
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "[":
            index = skip_brackets(text, index)
            continue
        if char == '"':
            return index + 1
        index += 1
    raise Untranslatable(f"unbalanced quotes in: {text[start:start + 60]}")


def parse_script(text):
    """Commands of a Tcl script as (line, words), comments as (line, None)."""
    text = text.replace("\\\n", " ")
    commands = []
    index = 0
    while index < len(text):
        while index < len(text) and text[index] in " \t\n;":
            index += 1
        if index >= len(text):
            break
        line = text.count("\n", 0, index) + 1
        if text[index] == "#":
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
            commands.append((line, None))
            continue
        words = []
        while index < len(text) and text[index] not in "\n;":
            if text[index] in " \t":
                index += 1
                continue
            start = index
            if text.startswith("{*}", index) and index + 3 < len(text) and text[index + 3] not in " \t\n;":
                index += 3
            if text[index] == "{":
                index = skip_braces(text, index)
            elif text[index] == '"':
                index = skip_quotes(text, index)
            else:
                while index < len(text) and text[index] not in " \t\n;":
                    if text[index] == "[":
                        index = skip_brackets(text, index)
                    elif text[index] == "\\":
                        index += 2
                    else:
                        index += 1
            words.append(text[start:index])
        commands.append((line, words))
    return commands


def substitutions(word):
    """(start, end) of every top-level [command] in a bare or quoted word."""
    found = []
    index = 0
    while index < len(word):
        if word[index] == "\\":
            index += 2
        elif word[index] == "[":
            end = skip_brackets(word, index)
            found.append((index, end))
            index = end
        else:
            index += 1
    return found


class Lane:
    def __init__(self, instance, clocks, source):
        self.instance = instance
        self.clocks = clocks
        self.source = source
        self.inner = set()
        self.boundary = set()
        self.lane_clocks = {}
        self.case_values = []

    def fail(self, line, text):
        raise Untranslatable(f"{self.source}:{line}: {text}")

    def clock(self, line, name):
        name = name.strip("{}")
        if name not in self.clocks:
            self.fail(line, f"no top clock is given for the lane's clock {name}")
        return self.clocks[name]

    def words_of(self, line, text):
        parsed = parse_script(text)
        if len(parsed) != 1 or parsed[0][1] is None:
            self.fail(line, f"expected one command in [{text}]")
        return parsed[0][1]

    def uses_boundary(self, text):
        if any(name in self.boundary for name in VARIABLE.findall(text)):
            return True
        for start, end in substitutions(text):
            words = parse_script(text[start + 1:end - 1])[0][1]
            if words[0] in BOUNDARY_QUERIES or any(self.uses_boundary(word) for word in words[1:]):
                return True
        return False

    def query(self, line, text, loops):
        """One [command] of an exception, scoped to the lane instance."""
        words = self.words_of(line, text)
        name = words[0]
        if name in BOUNDARY_QUERIES:
            self.fail(line, f"{name} names the lane's boundary inside an exception on its inner objects")
        if name == "get_clocks":
            return "get_clocks {" + " ".join(self.clock(line, word) for word in words[1:]) + "}"
        if name == "all_registers":
            out = ["all_registers"]
            pins = False
            words_left = iter(words[1:])
            for word in words_left:
                if word in CLOCK_OPTIONS:
                    out += [word, self.clock(line, next(words_left, ""))]
                elif word.startswith("-"):
                    pins = pins or word in REGISTER_PIN_OPTIONS
                    out.append(word)
                else:
                    self.fail(line, f"all_registers with {word}")
            # all_registers ignores current_instance, so its result is cut to the lane
            kind = "get_pins" if pins else "get_cells"
            return f'{kind} -quiet -filter "full_name =~ {self.instance}/*" [{" ".join(out)}]'
        if name in SCOPED_QUERIES or name in LIST_COMMANDS:
            return " ".join([name] + [self.word(line, word, loops) for word in words[1:]])
        self.fail(line, f"{name} is no query that the generator can scope to a lane")

    def word(self, line, word, loops):
        for variable in VARIABLE.findall(word):
            if variable in self.boundary:
                self.fail(line, f"${variable} holds the lane's boundary")
            if variable not in self.inner and variable not in loops:
                self.fail(line, f"${variable} is not set by the lane's constraints")
        if word.startswith("{"):
            return word
        out = []
        last = 0
        for start, end in substitutions(word):
            out.append(word[last:start])
            out.append("[" + self.query(line, word[start + 1:end - 1], loops) + "]")
            last = end
        out.append(word[last:])
        return "".join(out)

    def body(self, line, word, loops, depth):
        if not (word.startswith("{") and word.endswith("}")):
            self.fail(line, "a script body must be braced")
        lines = self.script(word[1:-1], loops, depth + 1, line - 1)
        indent = "  " * depth
        return "{\n" + "".join(lines) + indent + "}"

    def condition(self, line, word, loops):
        if not (word.startswith("{") and word.endswith("}")):
            self.fail(line, "a condition must be braced")
        return "{" + self.word(line, word[1:-1], loops) + "}"

    def script(self, text, loops, depth, first_line=0):
        lines = []
        indent = "  " * depth
        for line, words in parse_script(text):
            line += first_line
            if words is None:
                continue
            name = words[0]
            joined = " ".join(words)

            if name == "create_clock":
                if "-name" not in words or "[get_ports" not in joined:
                    self.fail(line, "a lane clock must be named and defined on its ports")
                clock = words[words.index("-name") + 1]
                ports = re.search(r"\[get_ports\s+(\{[^}]*\}|\S+)\]", joined).group(1).strip("{}").split()
                self.lane_clocks[self.clock(line, clock)] = ports
            elif name == "create_generated_clock":
                self.fail(line, "a generated clock inside the lane has no rule in the generator")
            elif name == "set_case_analysis":
                match = re.fullmatch(r"set_case_analysis ([01]) \[get_ports\s+(\{[^}]*\}|\S+)\]", joined)
                if not match:
                    self.fail(line, "case analysis is taken only on the lane's ports")
                for port in match.group(2).strip("{}").split():
                    self.case_values.append((port, match.group(1)))
            elif name == "source":
                if words[1:] != [SIGNOFF_PROCEDURES]:
                    self.fail(line, f"sources {' '.join(words[1:])}")
            elif name in BOUNDARY_COMMANDS:
                pass
            elif name == "set" and len(words) == 3:
                if self.uses_boundary(words[2]):
                    self.boundary.add(words[1])
                    continue
                value = self.word(line, words[2], loops)
                self.inner.add(words[1])
                lines.append(f"{indent}set {words[1]} {value}\n")
            elif name in EXCEPTION_COMMANDS:
                if self.uses_boundary(joined):
                    # the top bounds the path from its own port, which the lane's port exception would override;
                    # a bound from the lane's inputs to its inner pins starts, once flat, at the top's own startpoints
                    from_word = words[words.index("-from") + 1] if "-from" in words[:-1] else ""
                    bound_from_ports = name == "set_max_delay" and from_word and self.uses_boundary(from_word)
                    inner_words = [word for word in words if word.startswith(("[", "$")) and not self.uses_boundary(word)]
                    if inner_words and not bound_from_ports:
                        self.fail(line, "an exception names the lane's ports and its inner objects at once")
                    lines.append(f"{indent}# left to the top's own port constraints: {joined}\n")
                    continue
                lines.append(indent + " ".join([name] + [self.word(line, word, loops) for word in words[1:]]) + "\n")
            elif name == "foreach" and len(words) == 4:
                inner_loops = loops | set(words[1].strip("{}").split())
                lines.append(f"{indent}foreach {words[1]} {self.word(line, words[2], loops)} "
                             f"{self.body(line, words[3], inner_loops, depth)}\n")
            elif name == "if" and len(words) == 3:
                lines.append(f"{indent}if {self.condition(line, words[1], loops)} {self.body(line, words[2], loops, depth)}\n")
            elif name == "error" and len(words) == 2 and words[1].startswith('"'):
                lines.append(f'{indent}error "{self.instance}: {self.word(line, words[1][1:-1], loops)}"\n')
            else:
                self.fail(line, f"no rule translates: {joined[:80]}")
        return lines

    def translate(self, text):
        body = self.script(text, set(), 0)
        checks = []
        for clock, ports in self.lane_clocks.items():
            for port in ports:
                checks.append(f"lane_clock {self.instance}/{port} {clock}\n")
        for port, value in self.case_values:
            checks.append(f"lane_case {self.instance}/{port} {value}\n")
        return ([f"\n# {self.instance}\n"] + checks + [f"current_instance {self.instance}\n"] + body
                + ["current_instance\n"])


# the top must drive each lane as the lane's constraints assume
PREAMBLE = """\
proc lane_clock {pin clock} {
  set found [lmap item [get_property [get_pins $pin] clocks] {get_name $item}]
  if {$clock ni $found} {
    error "$pin: the lane's constraints expect $clock, the top sends [expr {[llength $found] ? $found : {no clock}}]"
  }
}

proc lane_case {pin value} {
  set loads [get_pins -quiet -filter "direction == input" -of_objects [get_nets $pin]]
  if {![llength $loads]} {
    error "$pin: no load inside the lane"
  }
  foreach load $loads {
    if {[sta::pin_sim_logic_value $load] ne $value} {
      error "$pin: the lane's constraints hold it at $value, the top leaves [get_full_name $load] at [sta::pin_sim_logic_value $load]"
    }
  }
}
"""


def main():
    parser = argparse.ArgumentParser(description="write a lane's exceptions for each of its instances in the flat design")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--instance", required=True, help="instance name, with {lane} for the lane's number")
    parser.add_argument("--lanes", nargs="+", required=True)
    parser.add_argument("--clock", action="append", default=[],
                        help="LANE_CLOCK=TOP_CLOCK, with {lane} for the lane's number")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.sdc).read()
    out = [f"# written by scripts/checks/lane_exceptions.py from {args.sdc}\n\n", PREAMBLE]
    try:
        for lane in args.lanes:
            clocks = dict(item.format(lane=lane).split("=", 1) for item in args.clock)
            out += Lane(args.instance.format(lane=lane), clocks, args.sdc).translate(text)
    except (Untranslatable, StopIteration, ValueError) as error:
        sys.exit(f"lane exceptions: {error}")
    with open(args.out, "w") as file:
        file.writelines(out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
