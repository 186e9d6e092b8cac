#!/usr/bin/env python3
# =============================================================================
# power_record.py : power tables of a sign-off workload run
# =============================================================================

import argparse
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("folder", nargs="?", default="build/signoff", help="sign-off run folder")
parser.add_argument("--run", required=True, help="name of the sign-off run, such as signoff-3")
parser.add_argument("--commit", required=True, help="commit that the run was made from")
parser.add_argument("--record", help="record whose generated part is replaced instead of printed")
parser.add_argument("--states", nargs="+", default=[], metavar="NAME=FOLDER",
                    help="runs of the same layout over other windows, one per load state")
options = parser.parse_args()

folder = Path(options.folder)
states = {}
for state in options.states:
    match = re.fullmatch(r"(\w[\w-]*)=(.+)", state)
    if not match:
        parser.error(f"--states takes NAME=FOLDER, not '{state}'")
    if match[1] in states:
        parser.error(f"the state {match[1]} is given twice")
    states[match[1]] = Path(match[2])
BEGIN = ".. begin of generated tables"
END = ".. end of generated tables"


class Unreadable(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path.read_text()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number") from None


# =============================================================================
# Run folder
# =============================================================================

def read_report(folder):
    report = json.loads(read(folder / "report.json"))
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise Unreadable(f"{folder / 'report.json'} has no passed power check")
    figures = report.get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"]
    if missing := [name for name in needed if name not in figures]:
        raise Unreadable(f"{folder / 'report.json'} lacks the figures {', '.join(missing)}")
    if figures["pad_power_mw"] != 0:
        raise Unreadable("the run has pads, which these tables do not group")
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    match = re.fullmatch(r"\S+ mW on the run (\S+), mode (\S+), corner (\S+)", total[0] if total else "")
    if not match:
        raise Unreadable(f"{folder / 'report.json'}: the total item of the power check is not understood")
    figures["workload"], figures["mode"], figures["corner"] = match.groups()
    figures["window"], figures["run_ns"] = read_window(folder, power.get("notes", []), figures["workload_ns"])
    return figures


# Window of the run over which the activity was counted
def read_window(folder, notes, counted):
    where = folder / "report.json"
    ends = re.findall(r"^SIGNOFF reset \S+ (\S+)$", read(folder / "activity" / "run.log"), re.M)
    if len(ends) != 1:
        raise Unreadable(f"{folder / 'activity' / 'run.log'} gives {len(ends)} end times of the run instead of one")
    length = number(ends[0], folder / "activity" / "run.log")
    # The notes print times with six digits, which allows an error of a few ns.
    slack = 1e-5 * length
    found = [note for note in notes if note.startswith("activity is counted") or "ns of the run" in note]
    if not found:
        if abs(counted - length) > slack:
            raise Unreadable(f"{where}: the power check counted {counted:g} ns of the {length:g} ns run "
                             f"but notes no window")
        return None, length
    if len(found) > 1:
        raise Unreadable(f"{where}: the power check notes {len(found)} windows")
    match = re.fullmatch(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", found[0])
    if not match:
        raise Unreadable(f"{where}: the window note '{found[0]}' is not understood")
    start, end, noted = (number(value, where) for value in match.groups())
    if abs(noted - length) > slack:
        raise Unreadable(f"{where}: the window note gives a run of {noted:g} ns, the simulation {length:g} ns")
    if not 0 <= start < end <= length + slack:
        raise Unreadable(f"{where}: the window from {start:g} to {end:g} ns is not within the run")
    if abs(end - start - counted) > slack:
        raise Unreadable(f"{where}: the window from {start:g} to {end:g} ns does not fit the "
                         f"{counted:g} ns that the power check counted")
    return (start, end), length


# Power of each instance as the timer gave it
def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    lines = read(path).split("\n")
    if lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        raise Unreadable(f"{path}:1: unexpected header")
    if lines[-1] != "":
        raise Unreadable(f"{path}: the last line is cut off")
    instances = {}
    for index, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{path}:{index}: {len(fields)} fields instead of 6")
        name, cell = fields[:2]
        internal, switching, leakage, total = (number(field, f"{path}:{index}") for field in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(internal), switching, leakage, abs(total)):
            raise Unreadable(f"{path}:{index}: the parts do not add up to the total")
        if name in instances:
            raise Unreadable(f"{path}:{index}: {name} is listed twice")
        instances[name] = {"cell": cell, "internal": internal, "switching": switching,
                           "leakage": leakage, "total": total}
    if not instances:
        raise Unreadable(f"{path} lists no instance")
    return instances


# Groups and clocks that the power check took from the timer
def read_clock_log(folder):
    path = folder / "power" / "clocks.log"
    groups = {}
    clocks = {}
    finished = False
    for index, line in enumerate(read(path).splitlines(), 1):
        if match := re.fullmatch(r"GROUP (sequential|clock) (\S+)", line):
            groups[match[2]] = match[1]
        elif match := re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line):
            clocks[match[1]] = number(match[2], f"{path}:{index}") * 1e9
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise Unreadable(f"{path}:{index}: unparsed line '{line[:80]}'")
    if not finished:
        raise Unreadable(f"{path} does not end with the finished mark")
    return groups, clocks


def check_power_log(folder):
    text = read(folder / "power" / "power.log")
    pins = re.search(r"^PINS (\d+)$", text, re.M)
    if not pins or not re.search(r"^SCRIPT FINISHED$", text, re.M):
        raise Unreadable(f"{folder / 'power' / 'power.log'} has no pin count or did not finish")
    unannotated = read(folder / "power" / "unannotated.txt").split()
    return int(pins[1]), len(unannotated)


def library_paths(folder):
    path = folder / "power" / "power.tcl"
    text = read(path)
    libraries = re.search(r'^set ::so::libs \[list (.*)\]$', text, re.M)
    annotate = re.search(r'^set ::so::annotate "(.*)"$', text, re.M)
    if not libraries or not annotate:
        raise Unreadable(f"{path} names no libraries or no activity")
    if not annotate[1].endswith("/activity/activity.tcl"):
        raise Unreadable(f"{path} takes its activity from {annotate[1]}, not from the run's activity folder")
    paths = []
    for quoted in re.findall(r'"([^"]+)"', libraries[1]):
        # The macro models are copies inside the run folder, read from wherever it now lies.
        local = folder / "power" / Path(quoted).name
        paths.append(local if Path(quoted).parent.name == "power" else Path(quoted))
    return paths


# -----------------------------------------------------------------------------
# Activity: transitions per second and static probability of each pin
# -----------------------------------------------------------------------------

def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    lines = read(path).splitlines()
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    index = 0
    while index < len(lines) and (match := pattern.fullmatch(lines[index])):
        name = re.sub(r"\\(.)", r"\1", match[1])
        activity[name] = (number(match[2], f"{path}:{index + 1}"), number(match[3], f"{path}:{index + 1}"))
        index += 1
    # Only the loop that applies the values may follow them.
    tail = "\n".join(lines[index:])
    if index == len(lines):
        raise Unreadable(f"{path} ends before the loop that applies the values")
    if not tail.startswith("foreach {objects setter}") or "set_power_pin_activity" not in tail \
            or tail.count("{") != tail.count("}") or not tail.rstrip().endswith("}"):
        raise Unreadable(f"{path}:{index + 1}: unparsed line '{lines[index][:80]}'")
    if not activity:
        raise Unreadable(f"{path} holds no activity")
    return activity


# =============================================================================
# Liberty: pin directions, clock pins and clock gates
# =============================================================================

def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S).replace("\\\n", " ")
    cells = {}
    stack = []
    for line in text.splitlines():
        stripped = re.sub(r'"[^"]*"', '""', line)
        if header := re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line):
            kind, name = header.groups()
            stack.append((kind, name))
            if kind == "cell":
                cells[name] = {"pins": {}, "gate": None}
            elif kind in ("pin", "bus") and len(stack) == 3 and stack[1][0] == "cell":
                cells[stack[1][1]]["pins"][name] = {"direction": None, "clock": False, "role": None}
            opened = stripped.count("{") - 1
        else:
            opened = stripped.count("{")
            if attribute := re.match(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;', line):
                key, value = attribute.groups()
                holder = [entry for entry in stack if entry[0] == "cell"]
                if holder and len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                    pin = cells[holder[0][1]]["pins"][stack[2][1]]
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "clock" and value == "true":
                        pin["clock"] = True
                    elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                        pin["role"] = key[len("clock_gate_"):-len("_pin")]
                elif holder and len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cells[holder[0][1]]["gate"] = value
        stack.extend([("", "")] * max(opened, 0))
        for _ in range(stripped.count("}")):
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            stack.pop()
    if stack or not cells:
        raise Unreadable(f"{path}: unbalanced braces or no cell")
    return cells


# =============================================================================
# Netlist
# =============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+) | (?P<comment>//[^\n]*|/\*.*?\*/) | \\(?P<escaped>\S+)\s |
    (?P<based>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+) | (?P<name>[A-Za-z_][A-Za-z0-9_$]*) | (?P<digits>\d+) |
    (?P<mark>[()\[\]{},.;:=]) | (?P<bad>.)""", re.X | re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = read(path)
        self.tokens = [(match.lastgroup, match.group(match.lastgroup), match.start())
                       for match in TOKEN.finditer(self.text) if match.lastgroup not in ("space", "comment")]
        self.position = 0
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.alias = {}
        self.parse()

    def fail(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise Unreadable(f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}: {message}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "", len(self.text))

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "bad" or (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"unexpected '{token[1]}'")
        self.position += 1
        return token[1]

    def identifier(self):
        kind = self.peek()[0]
        return self.take("escaped" if kind == "escaped" else "name")

    def bits(self):
        if self.peek()[1] != "[":
            return None
        self.take("mark", "[")
        high = int(self.take("digits"))
        low = high
        if self.peek()[1] == ":":
            self.take("mark", ":")
            low = int(self.take("digits"))
        self.take("mark", "]")
        return high, low

    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("mark", "{")
            nets = self.expression()
            while self.peek()[1] == ",":
                self.take("mark", ",")
                nets += self.expression()
            self.take("mark", "}")
            return nets
        if kind == "based":
            self.take()
            return [None]
        name = self.identifier()
        selected = self.bits() if kind == "name" else None
        if selected is None:
            width = self.widths.get(name)
            return [f"{name}[{bit}]" for bit in width] if width else [name]
        high, low = selected
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def declaration(self, keyword):
        selected = self.bits()
        names = [self.identifier()]
        while self.peek()[1] == ",":
            self.take("mark", ",")
            names.append(self.identifier())
        self.take("mark", ";")
        width = None
        if selected:
            high, low = selected
            step = -1 if high >= low else 1
            width = list(range(high, low + step, step))
        for name in names:
            self.widths[name] = width
            if keyword != "wire":
                self.ports[name] = {"direction": keyword, "width": width}

    def instance(self, cell):
        name = self.identifier()
        self.take("mark", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.take("mark", ".")
            pin = self.take("name")
            self.take("mark", "(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take("mark", ")")
            if self.peek()[1] == ",":
                self.take("mark", ",")
        self.take("mark", ")")
        self.take("mark", ";")
        if name in self.cells:
            self.fail(f"instance {name} appears twice")
        self.cells[name] = {"cell": cell, "pins": pins}

    def parse(self):
        self.take("name", "module")
        self.top = self.identifier()
        self.take("mark", "(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take("mark", ",")
        self.take("mark", ")")
        self.take("mark", ";")
        while True:
            kind, value, _ = self.peek()
            if kind == "name" and value == "endmodule":
                self.take()
                break
            if kind == "name" and value in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(value)
            elif kind == "name" and value == "assign":
                self.take()
                left = self.expression()
                self.take("mark", "=")
                right = self.expression()
                self.take("mark", ";")
                if len(left) != len(right):
                    self.fail("assignment of unequal widths")
                for one, other in zip(left, right):
                    if one and other:
                        self.alias[one] = other
            elif kind in ("name", "escaped"):
                self.instance(self.identifier())
            else:
                self.fail(f"unexpected '{value}'")
        if self.peek()[0] != "end":
            self.fail("more than one module")

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


# =============================================================================
# Connectivity
# =============================================================================

PORT = "(port)"


def connect(netlist, libraries):
    drivers = {}
    loads = defaultdict(list)
    for name, port in netlist.ports.items():
        for net in ([f"{name}[{bit}]" for bit in port["width"]] if port["width"] else [name]):
            net = netlist.resolve(net)
            if port["direction"] == "input":
                drivers[net] = (PORT, net)
            else:
                loads[net].append((PORT, net))
    for name, instance in netlist.cells.items():
        if instance["cell"] not in libraries:
            raise Unreadable(f"no Liberty of the run describes {instance['cell']} ({name})")
        model = libraries[instance["cell"]]["pins"]
        for pin, nets in instance["pins"].items():
            if pin not in model or model[pin]["direction"] not in ("input", "output", "inout"):
                raise Unreadable(f"{instance['cell']} has no pin {pin} of known direction ({name})")
            for net in nets:
                if net is None:
                    continue
                net = netlist.resolve(net)
                if model[pin]["direction"] == "output":
                    if net in drivers:
                        raise Unreadable(f"net {net} has two drivers")
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def pins_of(netlist, libraries, name, direction=None, role=None, clock=None):
    instance = netlist.cells[name]
    model = libraries[instance["cell"]]["pins"]
    found = []
    for pin, nets in instance["pins"].items():
        entry = model[pin]
        if (direction and entry["direction"] != direction) or (role and entry["role"] != role) \
                or (clock is not None and entry["clock"] != clock):
            continue
        found += [(pin, netlist.resolve(net)) for net in nets if net]
    return found


# =============================================================================
# Classification
# =============================================================================

SYNTHESIZED = re.compile(r"_\d+_")
CLOCK_TREE = "clock tree"
INSERTED = "repair buffers, ties, diodes"
SPARES = "spare cells"
PORTS_ONLY = "logic to block outputs"
UNLOADED = "unloaded"
FILL = "fill"


def unit_of_name(name):
    return name.split(".", 1)[0] if "." in name else None


def trace_units(netlist, libraries, loads, terminal):
    """Units whose named cells each unnamed cell feeds, through other unnamed cells."""
    reached = {}
    state = {}
    for start in netlist.cells:
        if terminal[start] is not None or start in reached:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reached:
                continue
            outputs = [net for _, net in pins_of(netlist, libraries, name, direction="output")]
            if not expanded:
                if state.get(name) == "open":
                    raise Unreadable(f"combinational loop through {name}")
                state[name] = "open"
                stack.append((name, True))
                stack += [(load, False) for net in outputs for load, _ in loads.get(net, [])
                          if load != PORT and terminal[load] is None and load not in reached]
                continue
            units = set()
            for net in outputs:
                for load, _ in loads.get(net, []):
                    if load == PORT:
                        units.add(PORTS_ONLY)
                    elif terminal[load] is not None:
                        units.add(terminal[load])
                    else:
                        units |= reached[load]
            reached[name] = units
    return reached


def trace_clock(netlist, libraries, drivers, gates, net, memo):
    """Root port of a clock net and the nearest clock gate above it."""
    path = []
    while True:
        if net in memo:
            result = memo[net]
            break
        path.append(net)
        driver, _ = drivers.get(net, (None, None))
        if driver is None:
            result = ("(undriven)", None)
            break
        if driver == PORT:
            result = (net, None)
            break
        if driver in gates:
            above = pins_of(netlist, libraries, driver, role="clock")
            if len(above) != 1:
                raise Unreadable(f"clock gate {driver} has no single clock input")
            result = (trace_clock(netlist, libraries, drivers, gates, above[0][1], memo)[0], driver)
            break
        inputs = pins_of(netlist, libraries, driver, direction="input")
        if len(inputs) != 1:
            result = (f"(logic {netlist.cells[driver]['cell']})", None)
            break
        net = inputs[0][1]
    for seen in path:
        memo[seen] = result
    return result


# =============================================================================
# Tables
# =============================================================================

def table(heading, rows, right=()):
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if column in right else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return " ".join(cells).rstrip()

    return "\n".join([rule, line(heading), rule] + [line(row) for row in rows] + [rule])


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def microseconds(time_ns):
    return f"{time_ns / 1e3:,.1f}"


def window(figures):
    start, end = figures["window"] or (0, figures["run_ns"])
    return f"{microseconds(start)} to {microseconds(end)}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "n/a"


def title(text):
    return f"{text}\n{'-' * len(text)}"


def literal(name):
    return f"``{name}``"


# =============================================================================
# Checks of a run against its report
# =============================================================================

PARTS = ("internal", "switching", "leakage", "total")
REPORTED = {("all", "total"): "power_mw", ("all", "internal"): "internal_power_mw",
            ("all", "switching"): "switching_power_mw", ("all", "leakage"): "leakage_power_mw",
            ("clock", "total"): "clock_power_mw", ("sequential", "total"): "sequential_power_mw",
            ("combinational", "total"): "combinational_power_mw", ("macro", "total"): "macro_power_mw"}


# Netlist and power table must name the same cells
def check_rows(instances, netlist, libraries, where):
    if missing := [name for name in netlist.cells if name not in instances]:
        raise Unreadable(f"{where}: {len(missing)} cells of the netlist have no power row, such as {missing[0]}")
    for name, entry in instances.items():
        if name in netlist.cells:
            continue
        model = libraries.get(entry["cell"], {"pins": {}})["pins"]
        if any(pin["direction"] in ("input", "output", "inout") for pin in model.values()):
            raise Unreadable(f"{where}: {name} ({entry['cell']}) has a power row but is not in the netlist")


# Power groups as the power check forms them
def group_power(instances, groups, macro_cells):
    group_of = {}
    sums = defaultdict(lambda: defaultdict(float))
    for name, entry in instances.items():
        group_of[name] = "macro" if entry["cell"] in macro_cells else groups.get(name, "combinational")
        for part in PARTS:
            sums[group_of[name]][part] += entry[part]
            sums["all"][part] += entry[part]
    return group_of, sums


def check_sums(sums, figures, where):
    for (group, part), figure in REPORTED.items():
        found = sums[group][part] * 1e3
        if abs(found - figures[figure]) > 1e-6 * max(figures[figure], 1e-3):
            raise Unreadable(f"{where}: {figure} is {figures[figure]:.6f} mW in the report, "
                             f"{found:.6f} mW from the instances")


# Transitions per second: each clock port must show two per period
def check_clock_rates(activity, clock_periods, where):
    for root, period in clock_periods.items():
        if root not in activity:
            raise Unreadable(f"{where}: the activity has no value for the clock {root}")
        if abs(activity[root][0] * period * 1e-9 / 2 - 1) > 0.01:
            raise Unreadable(f"{where}: the activity of {root} does not fit its period of {period:.3f} ns")


# =============================================================================
# Load states: other windows of the same layout
# =============================================================================

def read_state(path, main):
    netlist_file = path / "layout" / "final.v"
    if not netlist_file.is_file():
        raise Unreadable(f"{netlist_file} is missing")
    if netlist_file.read_bytes() != main["final"]:
        raise Unreadable(f"{path} is a run of another layout (its final netlist differs from that of {folder})")
    figures = read_report(path)
    for key in ("workload", "mode", "corner"):
        if figures[key] != main["figures"][key]:
            raise Unreadable(f"{path} ran {key} {figures[key]}, the main run {main['figures'][key]}")
    if abs(figures["run_ns"] - main["figures"]["run_ns"]) > 1:
        raise Unreadable(f"{path} simulated {figures['run_ns']:g} ns, the main run {main['figures']['run_ns']:g} ns")

    # Power table against the report
    instances = read_instances(path)
    check_rows(instances, main["netlist"], main["libraries"], path / "power" / "instances.tsv")
    groups, clock_periods = read_clock_log(path)
    _, sums = group_power(instances, groups, main["macro_cells"])
    check_sums(sums, figures, path / "report.json")
    check_power_log(path)
    library_paths(path)

    # Transform passes from the bank enables
    activity = read_activity(path)
    check_clock_rates(activity, clock_periods, path / "activity" / "activity.tcl")
    high = []
    for bank in main["banks"]:
        if f"{bank}.A_MEN" not in activity:
            raise Unreadable(f"{path / 'activity' / 'activity.tcl'} has no value for {bank}.A_MEN")
        high.append(activity[f"{bank}.A_MEN"][1])
    return {"figures": figures, "sums": sums, "passes": sum(high) / len(high)}


# =============================================================================
# Main
# =============================================================================

def build():
    figures = read_report(folder)
    instances = read_instances(folder)
    groups, clock_periods = read_clock_log(folder)
    pins, unannotated = check_power_log(folder)
    library_files = library_paths(folder)
    activity = read_activity(folder)
    libraries = {}
    macro_cells = set()
    for path in library_files:
        cells = read_liberty(path)
        libraries.update(cells)
        if path.parent == folder / "power":
            macro_cells |= set(cells)
    netlist = Netlist(folder / "layout" / "final.v")
    drivers, loads = connect(netlist, libraries)

    check_rows(instances, netlist, libraries, folder / "power" / "instances.tsv")
    physical = [name for name in instances if name not in netlist.cells]
    group_of, sums = group_power(instances, groups, macro_cells)
    check_sums(sums, figures, folder / "report.json")
    counts = defaultdict(int)
    for name in netlist.cells:
        counts[group_of[name]] += 1
    total = sums["all"]["total"]

    # Units
    gates = {name for name, entry in netlist.cells.items() if libraries[entry["cell"]]["gate"]}
    # Spare cells have tied inputs and open outputs, so they form a row of
    # their own and their flops count as no clock's registers.
    spares = {name for name in netlist.cells if name.startswith("spare_")}
    registers = {name for name, group in group_of.items()
                 if group == "sequential" and name in netlist.cells and name not in spares}
    terminal = {name: None if name in spares else unit_of_name(name) or ("(top level)" if name in registers else None)
                for name in netlist.cells}
    owner = {}
    for name in netlist.cells:
        if name in spares:
            owner[name] = SPARES
        elif terminal[name]:
            owner[name] = terminal[name]
        elif groups.get(name) == "clock":
            owner[name] = CLOCK_TREE
        elif SYNTHESIZED.fullmatch(name):
            owner[name] = None
        else:
            owner[name] = INSERTED
    reached = trace_units(netlist, libraries, loads, terminal)
    share = defaultdict(lambda: defaultdict(float))
    split_cells = split_power = 0
    for name, entry in instances.items():
        if name not in netlist.cells:
            targets = {FILL}
        elif owner[name] is not None:
            targets = {owner[name]}
        else:
            targets = (reached[name] - {PORTS_ONLY}) or reached[name] or {UNLOADED}
            if len(targets) > 1:
                split_cells += 1
                split_power += entry["total"]
        for target in targets:
            share[target][group_of[name]] += entry["total"] / len(targets)
            share[target]["total"] += entry["total"] / len(targets)
            share[target]["cells"] += 1 / len(targets)
            share[target]["registers"] += (name in registers) / len(targets)

    # Clock roots and gates of each register
    memo = {}
    clock_of = {}
    macros = {name for name in netlist.cells if instances[name]["cell"] in macro_cells}
    for name in sorted(registers | gates | macros):
        role = "clock" if name in gates else None
        clock_pins = pins_of(netlist, libraries, name, role=role, clock=None if role else True)
        if not clock_pins:
            raise Unreadable(f"{name} ({netlist.cells[name]['cell']}) has no connected clock pin")
        traced = [trace_clock(netlist, libraries, drivers, gates, net, memo) + (pin,) for pin, net in clock_pins]
        # The SRAMs' test clocks are tied off
        clock_of[name] = [entry for entry in traced if entry[0] in netlist.ports]
        if len(clock_of[name]) != len(traced) and name not in macros or not clock_of[name]:
            raise Unreadable(f"{name} has a clock pin driven from {traced[0][0]}")

    def pin_activity(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            raise Unreadable(f"the activity has no value for {key}")
        return activity[key]

    def root_rate(root):
        if root not in activity:
            raise Unreadable(f"the activity has no value for the clock {root}")
        return activity[root][0]

    workload_s = figures["workload_ns"] * 1e-9
    check_clock_rates(activity, clock_periods, folder / "activity" / "activity.tcl")

    # Each clock tree cell's root, gate and whether it reaches only SRAMs
    tree_cells = [name for name in netlist.cells if owner[name] == CLOCK_TREE]
    sinks = {}

    def sink_kinds(name):
        if name in sinks:
            return sinks[name]
        kinds = set()
        sinks[name] = kinds
        for _, net in pins_of(netlist, libraries, name, direction="output"):
            for load, _ in loads.get(net, []):
                if load != PORT and owner.get(load) == CLOCK_TREE:
                    kinds |= sink_kinds(load)
                else:
                    kinds.add("macro" if load != PORT and instances[load]["cell"] in macro_cells else "other")
        return kinds

    tree_rows = defaultdict(lambda: [0, 0.0])
    gate_tree = defaultdict(lambda: [0, 0.0])
    for name in tree_cells:
        inputs = pins_of(netlist, libraries, name, direction="input")
        if len(inputs) != 1:
            raise Unreadable(f"clock tree cell {name} has {len(inputs)} inputs")
        root, gate = trace_clock(netlist, libraries, drivers, gates, inputs[0][1], memo)
        if gate:
            part = "behind clock gates"
            gate_tree[gate][0] += 1
            gate_tree[gate][1] += instances[name]["total"]
        elif sink_kinds(name) == {"macro"}:
            part = "SRAM branch"
        else:
            part = "trunk"
        tree_rows[(root, part)][0] += 1
        tree_rows[(root, part)][1] += instances[name]["total"]

    # Registers behind gates
    per_root = defaultdict(lambda: {"registers": 0, "gated": 0, "pulses": 0.0, "gated_pulses": 0.0})
    per_unit = defaultdict(lambda: {"registers": 0, "gated": 0, "ungated_power": 0.0, "data": 0.0})
    per_gate = defaultdict(list)
    for name in sorted(registers):
        (root, gate, pin), = clock_of[name]
        rate = root_rate(root)
        pulses = pin_activity(name, pin)[0] / rate
        unit = owner[name] if owner[name] is not None else "(top level)"
        outputs = pins_of(netlist, libraries, name, direction="output")
        if not outputs:
            raise Unreadable(f"register {name} drives nothing")
        data = max(pin_activity(name, output)[0] for output, _ in outputs) / (rate / 2)
        per_root[root]["registers"] += 1
        per_root[root]["pulses"] += pulses
        per_unit[unit]["registers"] += 1
        if gate:
            per_root[root]["gated"] += 1
            per_root[root]["gated_pulses"] += pulses
            per_unit[unit]["gated"] += 1
            per_gate[gate].append(name)
        else:
            per_unit[unit]["ungated_power"] += instances[name]["total"]
            per_unit[unit]["data"] += data

    # Load states
    banks = sorted(name for name in macros if re.fullmatch(r"u_bank\d+", unit_of_name(name) or ""))
    if states and not banks:
        raise Unreadable("the netlist has no transform bank SRAMs (u_bank*) to count the passes on")
    main = {"final": (folder / "layout" / "final.v").read_bytes(), "figures": figures, "netlist": netlist,
            "libraries": libraries, "macro_cells": macro_cells, "banks": banks}
    state_rows = {name: read_state(path, main) for name, path in states.items()}

    # =========================================================================
    # Output
    # =========================================================================

    if figures["window"]:
        counted = f"the window from {window(figures)} us of the {microseconds(figures['run_ns'])} us run"
    else:
        counted = f"the whole run of {microseconds(figures['run_ns'])} us"
    text = [f".. Generated by scripts/power_record.py from run {options.run} on commit {options.commit}.",
            ".. Do not edit by hand; rerun the script on the new run folder instead.", ""]
    text.append(f"The tables of this section{', other than the first,' if states else ''} come from run "
                f"{options.run} on commit {options.commit}, from the workload {literal(figures['workload'])} on "
                f"the final netlist with extracted parasitics in mode {literal(figures['mode'])} at corner "
                f"{literal(figures['corner'])}. The activity was counted over {counted}. The simulation gave "
                f"the activity of {pins - unannotated:,} of the {pins:,} pins. Power figures are in mW.")
    text.append("")

    numbers = iter(range(1, 10))

    def heading(name):
        return title(f"3.{next(numbers)} {name}")

    if states:
        units = [unit_of_name(bank) for bank in banks]
        text.append(heading("Power by load state"))
        text.append("")
        text.append(f"The power of each load state is listed below. Every state is a power check of the same "
                    f"final netlist, workload, mode and corner, with the activity counted over its own window "
                    f"of the run. The transform passes are the share of that window in which the port A memory "
                    f"enables of the {len(banks)} transform banks ({literal(units[0])} to {literal(units[-1])}) "
                    f"are high, as a mean over the banks.")
        text.append("")
        rows = []
        for name, state in state_rows.items():
            part = state["sums"]
            powers = [part["all"][key] for key in ("total", "internal", "switching", "leakage")]
            powers += [part[group]["total"] for group in ("clock", "sequential", "combinational", "macro")]
            rows.append([name, window(state["figures"])] + [milliwatts(watts) for watts in powers] +
                        [f"{100 * state['passes']:.1f}"])
        text.append(table(["State", "Window (us)", "Total", "Internal", "Switching", "Leakage", "Clock",
                           "Sequential", "Combinational", "Macro", "Transform passes (%)"], rows,
                          right=range(1, 11)))
        text.append("")

    text.append(heading("Power by group"))
    text.append("")
    text.append(f"The power of each group of the power check is listed below, with its parts. The cell counts "
                f"leave out the {len(physical):,} fill cells, which have no signal pins.")
    text.append("")
    rows = []
    for group in ("clock", "sequential", "combinational", "macro"):
        part = sums[group]
        rows.append([group, f"{counts[group]:,}", milliwatts(part["internal"]), milliwatts(part["switching"]),
                     milliwatts(part["leakage"]), milliwatts(part["total"]), percent(part["total"], total)])
    part = sums["all"]
    rows.append(["all", f"{sum(counts.values()):,}", milliwatts(part["internal"]), milliwatts(part["switching"]),
                 milliwatts(part["leakage"]), milliwatts(part["total"]), "100.0"])
    text.append(table(["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "Share (%)"], rows,
                      right=range(1, 7)))
    text.append("")

    text.append(heading("Power by unit"))
    text.append("")
    text.append(f"The power of each top-level instance of the RTL is listed below, with the rows of "
                f"inserted cells last. {split_cells:,} synthesized cells ({milliwatts(split_power)} mW) feed "
                f"more than one unit and are split evenly between them, in cells and power.")
    text.append("")
    order = sorted((unit for unit in share if unit.startswith("u_")), key=lambda unit: -share[unit]["total"])
    order += [unit for unit in share if not unit.startswith("u_")]
    rows = []
    for unit in order:
        part = share[unit]
        rows.append([literal(unit) if unit.startswith("u_") else unit, f"{part['cells']:,.0f}",
                     f"{part['registers']:,.0f}", milliwatts(part["sequential"]), milliwatts(part["combinational"]),
                     milliwatts(part["clock"]), milliwatts(part["macro"]), milliwatts(part["total"]),
                     percent(part["total"], total)])
    text.append(table(["Unit", "Cells", "Registers", "Sequential", "Combinational", "Clock", "Macro", "Total",
                       "Share (%)"], rows, right=range(1, 9)))
    text.append("")

    stems = defaultdict(lambda: [0, 0.0, set()])
    for name, entry in instances.items():
        if owner.get(name) == INSERTED:
            stem = re.sub(r"\d+", "N", name)
            stems[stem][0] += 1
            stems[stem][1] += entry["total"]
            stems[stem][2].add(re.sub(r"^sg13g2_", "", entry["cell"]))
    text.append("The inserted cells outside the clock tree are listed below by the pattern of their names.")
    text.append("")
    rows = [[literal(stem), f"{count:,}", ", ".join(sorted(cells)[:4]) + (", ..." if len(cells) > 4 else ""),
             milliwatts(watts)]
            for stem, (count, watts, cells) in sorted(stems.items(), key=lambda item: -item[1][1])]
    text.append(table(["Name", "Cells", "Cell types", "Total"], rows, right=(1, 3)))
    text.append("")

    text.append(heading("Clock tree"))
    text.append("")
    text.append("The power of the inserted clock buffers is listed below by root and branch. The clock gates "
                "themselves are counted with their units.")
    text.append("")
    rows = [[literal(root), part, f"{count:,}", milliwatts(watts), percent(watts, total)]
            for (root, part), (count, watts) in sorted(tree_rows.items(), key=lambda item: -item[1][1])]
    text.append(table(["Root", "Branch", "Cells", "Total", "Share (%)"], rows, right=(2, 3, 4)))
    text.append("")

    text.append(heading("Clock gating"))
    text.append("")
    text.append("The registers of each clock and the share behind a clock gate are listed below. Clock "
                "pulses are those that reach the register clock pins, as a share of the pulses at the root.")
    text.append("")
    rows = []
    for root, entry in sorted(per_root.items(), key=lambda item: -item[1]["registers"]):
        rows.append([literal(root), f"{clock_periods.get(root, 0):.3f}", f"{entry['registers']:,}",
                     f"{entry['gated']:,}", percent(entry["gated"], entry["registers"]),
                     percent(entry["gated_pulses"], entry["gated"]), percent(entry["pulses"], entry["registers"])])
    text.append(table(["Clock", "Period (ns)", "Registers", "Gated", "Gated (%)", "Pulses, gated (%)",
                       "Pulses, all (%)"], rows, right=range(1, 7)))
    text.append("")
    text.append("Each clock gate is listed below. The enable is the share of time its enable input is high, "
                "and open is the share of clock cycles that pass the gate.")
    text.append("")
    rows = []
    all_gates = {"registers": 0, "open": 0.0, "tree": 0, "watts": 0.0, "register_watts": 0.0}
    for gate in sorted(gates, key=lambda gate: (-len(per_gate[gate]), gate)):
        (root, above, _), = clock_of[gate]
        clock_pin = pins_of(netlist, libraries, gate, role="clock")[0][0]
        enable_pin = pins_of(netlist, libraries, gate, role="enable")
        out_pin = pins_of(netlist, libraries, gate, role="out")
        if len(enable_pin) != 1 or len(out_pin) != 1:
            raise Unreadable(f"clock gate {gate} has no single enable or output")
        enable = pin_activity(gate, enable_pin[0][0])[1]
        opened = pin_activity(gate, out_pin[0][0])[0] / pin_activity(gate, clock_pin)[0] \
            if pin_activity(gate, clock_pin)[0] else 0.0
        watts = instances[gate]["total"] + gate_tree[gate][1]
        register_watts = sum(instances[name]["total"] for name in per_gate[gate])
        rows.append([literal(gate.removesuffix(".u_icg")), literal(root) + (" (gated)" if above else ""),
                     f"{len(per_gate[gate]):,}", f"{100 * enable:.1f}", f"{100 * opened:.1f}",
                     f"{gate_tree[gate][0]:,}", milliwatts(watts), milliwatts(register_watts)])
        all_gates["registers"] += len(per_gate[gate])
        all_gates["open"] += len(per_gate[gate]) * opened
        all_gates["tree"] += gate_tree[gate][0]
        all_gates["watts"] += watts
        all_gates["register_watts"] += register_watts
    rows.append([f"all {len(gates)} gates", "", f"{all_gates['registers']:,}", "",
                 percent(all_gates["open"], all_gates["registers"]), f"{all_gates['tree']:,}",
                 milliwatts(all_gates["watts"]), milliwatts(all_gates["register_watts"])])
    text.append(table(["Gate", "Clock", "Registers", "Enable (%)", "Open (%)", "Tree cells", "Gate and tree",
                       "Register power"], rows, right=range(2, 8)))
    text.append("")
    text.append("The open share of the last row is the mean over the registers behind the gates.")
    text.append("")
    text.append("The registers of each unit that no gate covers are listed below. Data toggles are the mean "
                "output transitions of those registers per clock cycle.")
    text.append("")
    rows = []
    all_units = defaultdict(float)
    for unit, entry in sorted(per_unit.items(), key=lambda item: -item[1]["ungated_power"]):
        ungated = entry["registers"] - entry["gated"]
        rows.append([literal(unit), f"{entry['registers']:,}", f"{entry['gated']:,}", f"{ungated:,}",
                     milliwatts(entry["ungated_power"]), f"{entry['data'] / ungated:.3f}" if ungated else "n/a"])
        for key, value in entry.items():
            all_units[key] += value
    ungated = all_units["registers"] - all_units["gated"]
    rows.append(["all", f"{all_units['registers']:,.0f}", f"{all_units['gated']:,.0f}", f"{ungated:,.0f}",
                 milliwatts(all_units["ungated_power"]),
                 f"{all_units['data'] / ungated:.3f}" if ungated else "n/a"])
    text.append(table(["Unit", "Registers", "Gated", "Ungated", "Ungated power", "Data toggles"], rows,
                      right=range(1, 6)))
    text.append("")

    sram_pulses = min((pin_activity(name, pin)[0] / root_rate(root) for name in macros
                       for root, _, pin in clock_of[name]), default=0.0)
    text.append(heading("SRAMs"))
    text.append("")
    text.append("Each SRAM port is listed below with the share of time that its memory enable is high, the "
                f"number of enable windows in the workload and their mean length in clock cycles. The SRAM "
                f"clock pins see {100 * sram_pulses:.1f}% of their clock's pulses or more.")
    text.append("")
    rows = []
    for name in sorted(macros, key=lambda name: (-instances[name]["total"], name)):
        model = libraries[instances[name]["cell"]]["pins"]
        enables = sorted(pin for pin in model if pin.endswith("_MEN") and "BIST" not in pin)
        if not enables:
            raise Unreadable(f"{name} has no memory enable pin")
        (root, _, _), *_ = clock_of[name]
        for pin in enables:
            rate, high = pin_activity(name, pin)
            windows = rate * workload_s / 2
            cycles = high * workload_s / clock_periods[root] * 1e9
            rows.append([literal(name), literal(instances[name]["cell"]), pin, f"{100 * high:.1f}",
                         f"{windows:,.0f}", f"{cycles / windows:,.1f}" if windows >= 0.5 else "n/a",
                         milliwatts(instances[name]["total"]) if pin == enables[0] else ""])
    text.append(table(["Instance", "Macro", "Enable", "High (%)", "Windows", "Cycles each", "Total"], rows,
                      right=range(3, 7)))
    # Wrap the prose, leave tables, titles and comments as they are
    # Run names such as signoff-3 must not be broken at the hyphen.
    wrapped = [textwrap.fill(block, 78, break_on_hyphens=False)
               if block and block[0].isupper() and "\n" not in block else block for block in text]
    return "\n".join(wrapped) + "\n"


def main():
    try:
        generated = build()
    except (Unreadable, OSError, json.JSONDecodeError, UnicodeDecodeError) as error:
        print(f"power_record: FAIL {error}", file=sys.stderr)
        return 1
    if not options.record:
        sys.stdout.write(generated)
        return 0
    record = Path(options.record)
    text = record.read_text() if record.is_file() else ""
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        print(f"power_record: FAIL {record} has no single pair of generated-table marks", file=sys.stderr)
        return 1
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    record.write_text(f"{head}{BEGIN}\n\n{generated}\n{END}{tail}")
    print(f"power_record: {record} regenerated from {folder}")
    return 0


sys.exit(main())
