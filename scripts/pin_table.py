#!/usr/bin/env python3
# =============================================================================
# pin_table.py : pin table of the abstract, with port budgets
# =============================================================================

import argparse
import fnmatch
import hashlib
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EDGES = ("north", "east", "south", "west")


class TableError(Exception):
    pass


def fail(where, text):
    raise TableError(f"{where}: {text}" if where else text)


# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END"}


def read_lef(path):
    with open(path) as lef:
        lines = lef.read().splitlines()

    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]

        if pin is None:
            if key == "MACRO":
                if macro is not None:
                    fail(where, f"a second macro {words[1]}; the table covers one")
                macro = words[1]
            elif key == "SIZE" and macro is not None:
                if len(words) < 4 or words[2] != "BY":
                    fail(where, f"cannot parse the size: {line.strip()}")
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "line": number}
                layer = None
            continue

        if key == "END" and len(words) > 1 and words[1] == pin["name"]:
            pins[pin["name"]] = pin
            pin = None
            continue
        if key.startswith("ANTENNA"):
            continue
        if key not in PIN_STATEMENTS:
            fail(where, f"cannot parse in pin {pin['name']}: {line.strip()}")
        if key == "DIRECTION":
            pin["direction"] = words[1]
        elif key == "USE":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            try:
                box = [float(value) for value in words[1:5]]
            except ValueError:
                fail(where, f"cannot parse the rectangle: {line.strip()}")
            if layer is None or len(box) != 4:
                fail(where, f"rectangle of pin {pin['name']} without a layer")
            pin["shapes"].append((layer, box))

    if pin is not None:
        fail(path, f"pin {pin['name']} is not closed")
    if macro is None or size is None:
        fail(path, "no macro with a size")
    return macro, size, pins


def edge_of(box, size):
    width, height = size
    x0, y0, x1, y1 = box
    touching = []
    if abs(y1 - height) < 1e-6:
        touching.append(("north", (x0 + x1) / 2))
    if abs(x1 - width) < 1e-6:
        touching.append(("east", (y0 + y1) / 2))
    if abs(y0) < 1e-6:
        touching.append(("south", (x0 + x1) / 2))
    if abs(x0) < 1e-6:
        touching.append(("west", (y0 + y1) / 2))
    return touching


def place_pins(pins, size, path):
    placed = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        where = f"{path}:{pin['line']}"
        if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
            fail(where, f"pin {name} has no direction")
        if not pin["shapes"]:
            fail(where, f"pin {name} has no shape")

        sides = set()
        positions = []
        layers = set()
        for layer, box in pin["shapes"]:
            touching = edge_of(box, size)
            if len(touching) != 1:
                fail(where, f"pin {name} has a shape on {len(touching)} edges of the die, not one")
            sides.add(touching[0][0])
            positions.append(touching[0][1])
            layers.add(layer)
        if len(sides) != 1:
            fail(where, f"pin {name} has shapes on the {' and '.join(sorted(sides))} edges")

        placed[name] = {
            "side": sides.pop(),
            "position": sum(positions) / len(positions),
            "layer": ", ".join(sorted(layers)),
            "direction": pin["direction"].lower(),
        }
    return placed


# -----------------------------------------------------------------------------
# Ports of the RTL top level
# -----------------------------------------------------------------------------

PORT_DECLARATION = re.compile(
    r"^(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*)$")


def closing(text, start, open_char, close_char):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == open_char:
            depth += 1
        elif text[index] == close_char:
            depth -= 1
            if depth == 0:
                return index
    return -1


def read_rtl_ports(path, top):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    header = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if header is None:
        fail(path, f"no module {top}")
    at = header.end()
    parameters = re.match(r"\s*#\s*\(", text[at:])
    if parameters:
        at = closing(text, at + parameters.end() - 1, "(", ")") + 1
    opening = re.match(r"\s*\(", text[at:])
    if opening is None:
        fail(path, f"module {top} has no port list")
    start = at + opening.end() - 1
    end = closing(text, start, "(", ")")
    if end < 0:
        fail(path, f"the port list of {top} is not closed")

    ports = {}
    for item in text[start + 1:end].split(","):
        item = " ".join(item.split())
        if not item:
            continue
        match = PORT_DECLARATION.match(item)
        if match is None:
            fail(path, f"cannot parse the port declaration '{item}'")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

def join_lines(path):
    """Commands of a file with their first line, continuations joined and
    braces balanced."""
    with open(path) as sdc:
        lines = sdc.read().splitlines()
    commands = []
    text = ""
    first = 0
    for number, line in enumerate(lines, 1):
        if not text:
            if not line.strip() or line.strip().startswith("#"):
                continue
            first = number
        if line.endswith("\\"):
            text += line[:-1] + " "
            continue
        text += line + "\n"
        if text.count("{") == text.count("}") and text.count("[") == text.count("]"):
            commands.append((first, text.strip()))
            text = ""
    if text:
        fail(f"{path}:{first}", "command not closed at the end of the file")
    return commands


def split_words(text, where):
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
            continue
        if text.startswith("{*}", index):
            match = re.match(r"\$:*(\w+)", text[index + 3:])
            if match is None:
                fail(where, "expansion of anything but a variable")
            words.append(("expand", match.group(1)))
            index += 3 + match.end()
            continue
        if char == '"':
            end = text.find('"', index + 1)
            if end < 0:
                fail(where, "unbalanced '\"'")
            words.append(("literal", text[index + 1:end]))
            index = end + 1
            continue
        if char in "{[":
            end = closing(text, index, char, "}" if char == "{" else "]")
            if end < 0:
                fail(where, f"unbalanced '{char}'")
            words.append(("literal" if char == "{" else "command", text[index + 1:end].strip()))
            index = end + 1
            continue
        match = re.match(r"\S+", text[index:])
        word = match.group(0)
        if word.startswith("$"):
            words.append(("var", word[1:].lstrip(":")))
        else:
            words.append(("literal", word))
        index += len(word)
    return words


class Mode:
    """One mode's constraints as far as they touch the ports."""

    def __init__(self, name, ports, root):
        self.name = name
        self.ports = ports
        self.root = root
        self.variables = {}
        self.procedures = set()
        self.clocks = {}
        self.sources = {}
        self.delays = {}
        self.bounds = {}
        self.cases = {}
        self.drivers = {}
        self.loads = {}

    # Values

    def value(self, word, where):
        kind, text = word
        if kind == "var":
            if text not in self.variables:
                fail(where, f"variable {text} is not set")
            return self.variables[text]
        if kind == "command":
            return self.query(text, where)
        return text

    def number(self, word, where):
        value = self.value(word, where)
        try:
            return float(value)
        except (TypeError, ValueError):
            fail(where, f"'{value}' is no number")

    def query(self, text, where):
        words = split_words(text, where)
        name = words[0][1]

        # Cells and pins inside the block never name a port.
        if name in ("get_cells", "get_pins") or name in self.procedures:
            return ("internal", text)

        arguments = [self.value(word, where) for word in words[1:]]
        if name == "concat":
            if not all(isinstance(argument, tuple) for argument in arguments) or \
                    len({argument[0] for argument in arguments}) != 1:
                fail(where, f"cannot follow the list [{text}]")
            kind = arguments[0][0]
            if kind == "internal":
                return ("internal", text)
            if kind == "ports":
                return ("ports", [port for argument in arguments for port in argument[1]])
            fail(where, f"cannot follow the list [{text}]")
        if name == "get_ports" and len(arguments) == 1:
            return ("ports", self.match_ports(arguments[0].split(), where))
        if name == "get_clocks" and len(arguments) == 1:
            names = arguments[0].split()
            for clock in names:
                if clock not in self.clocks:
                    fail(where, f"clock {clock} is not defined")
            return ("clocks", names)
        if name == "all_clocks" and not arguments:
            return ("clocks", list(self.clocks))
        if name == "all_inputs" and arguments in ([], ["-no_clocks"]):
            inputs = [port for port, direction in self.ports.items() if direction == "input"]
            if arguments:
                inputs = [port for port in inputs if port not in self.sources]
            return ("ports", inputs)
        if name == "all_outputs" and not arguments:
            return ("ports", [port for port, direction in self.ports.items() if direction == "output"])
        if name == "at_mean_arrival" and len(arguments) == 1:
            return ("edge", arguments[0])
        fail(where, f"cannot follow the query [{text}]")

    def match_ports(self, patterns, where):
        found = []
        for pattern in patterns:
            glob = pattern.replace("[", "[[]")
            hits = [port for port in self.ports if fnmatch.fnmatchcase(port, glob)]
            if not hits:
                fail(where, f"'{pattern}' names no port of the abstract")
            found.extend(hit for hit in hits if hit not in found)
        return found

    def port_list(self, value, where):
        if not isinstance(value, tuple) or value[0] != "ports":
            fail(where, f"expected ports, found {value!r}")
        return value[1]

    # Commands

    def options(self, words, where, flags, valued):
        found = {}
        rest = []
        index = 0
        while index < len(words):
            kind, text = words[index]
            if kind == "literal" and re.match(r"^-[a-z_]+$", text):
                if text in flags:
                    found[text] = True
                elif text in valued and index + 1 < len(words):
                    found[text] = words[index + 1]
                    index += 1
                else:
                    fail(where, f"option {text} is not understood")
            else:
                rest.append(words[index])
            index += 1
        return found, rest

    def run(self, path, line, text, in_condition=False):
        where = f"{path}:{line}"
        words = split_words(text, where)
        command = words[0][1]
        words = words[1:]

        if in_condition and command not in ("set_propagated_clock",):
            fail(where, f"{command} under a condition cannot be followed")

        if command == "source":
            target = self.value(words[0], where)
            if target.startswith("/"):
                if not os.path.isfile(target):
                    fail(where, f"sourced file {target} is missing")
                return
            self.read(os.path.join(self.root, target))
        elif command == "set":
            if len(words) != 2:
                fail(where, "set takes a name and a value")
            self.variables[words[0][1].lstrip(":")] = self.value(words[1], where)
        elif command == "proc":
            if len(words) != 3:
                fail(where, "proc takes a name, arguments and a body")
            body = join_text(words[2][1])
            if len(body) != 1 or split_words(body[0][1], where)[0][1] not in ("get_cells", "get_pins"):
                fail(where, f"proc {words[0][1]} does more than query cells or pins")
            self.procedures.add(words[0][1])
        elif command == "if":
            if len(words) != 2:
                fail(where, "only a plain if with one body is understood")
            # A condition on a variable of the constraints, such as the
            # grade's period, is decided here; any other keeps its body to
            # commands that change no budget.
            known = re.fullmatch(r"\[info exists (\w+)\]", words[0][1].strip())
            if known and not in_condition:
                if known.group(1) in self.variables:
                    for offset, body in join_text(words[1][1]):
                        self.run(path, line + offset, body)
                return
            for offset, body in join_text(words[1][1]):
                self.run(path, line + offset, body, in_condition=True)
        elif command == "unset":
            if len(words) != 1:
                fail(where, "unset takes one name")
            self.variables.pop(words[0][1].lstrip(":"), None)
        elif command in ("set_propagated_clock", "set_timing_derate"):
            pass
        elif command == "create_clock":
            found, rest = self.options(words, where, set(), {"-name", "-period", "-waveform"})
            if "-name" not in found or "-period" not in found or len(rest) != 1:
                fail(where, "create_clock needs -name, -period and one source")
            clock = self.value(found["-name"], where)
            self.clocks[clock] = self.number(found["-period"], where)
            for port in self.port_list(self.value(rest[0], where), where):
                self.sources[port] = clock
        elif command == "set_clock_uncertainty":
            found, rest = self.options(words, where, {"-setup", "-hold"}, set())
            if len(rest) != 2:
                fail(where, "set_clock_uncertainty needs a value and clocks")
            self.number(rest[0], where)
            target = self.value(rest[1], where)
            if not isinstance(target, tuple) or target[0] != "clocks":
                fail(where, "uncertainty on anything but clocks")
        elif command == "set_max_transition":
            # A clock-path limit binds the clock trees inside, not a pin.
            found, rest = self.options(words, where, {"-clock_path", "-rise", "-fall"}, set())
            if "-clock_path" not in found or len(rest) != 2:
                fail(where, "only clock-path transition limits on clocks are understood")
            self.number(rest[0], where)
            target = self.value(rest[1], where)
            if not isinstance(target, tuple) or target[0] != "clocks":
                fail(where, "a clock-path transition limit on anything but clocks")
        elif command == "set_case_analysis":
            if len(words) != 2:
                fail(where, "set_case_analysis needs a value and ports")
            value = self.value(words[0], where)
            for port in self.port_list(self.value(words[1], where), where):
                self.cases[port] = value
        elif command == "set_driving_cell":
            found, rest = self.options(words, where, set(), {"-lib_cell", "-pin", "-library"})
            if "-lib_cell" not in found or len(rest) != 1:
                fail(where, "set_driving_cell needs -lib_cell and ports")
            cell = self.value(found["-lib_cell"], where)
            for port in self.port_list(self.value(rest[0], where), where):
                if self.ports[port] != "input":
                    fail(where, f"driving cell on {port}, which is no input")
                self.drivers[port] = cell
        elif command == "set_load":
            found, rest = self.options(words, where, {"-pin_load"}, set())
            if len(rest) != 2:
                fail(where, "set_load needs a value and ports")
            value = self.number(rest[0], where)
            for port in self.port_list(self.value(rest[1], where), where):
                if self.ports[port] != "output":
                    fail(where, f"load on {port}, which is no output")
                self.loads[port] = value
        elif command in ("set_input_delay", "set_output_delay"):
            self.delay(command, words, where)
        elif command == "set_max_delay":
            self.max_delay(words, where)
        elif command == "set_false_path":
            found, rest = self.options(words, where, {"-hold", "-setup"}, {"-from", "-to"})
            if rest or "-hold" not in found:
                fail(where, "only hold false paths are understood")
            for key in ("-from", "-to"):
                if key in found:
                    self.value(found[key], where)
        else:
            fail(where, f"cannot parse the command {command}")

    def delay(self, command, words, where):
        clock = None
        expanded = []
        for word in words:
            if word[0] == "expand":
                value = self.value(("var", word[1]), where)
                if not isinstance(value, tuple) or value[0] != "edge":
                    fail(where, f"${word[1]} holds no clock edge")
                clock = value[1]
            else:
                expanded.append(word)
        found, rest = self.options(expanded, where, {"-max", "-min", "-add_delay"},
                                   {"-clock", "-reference_pin"})
        if "-clock" in found:
            clock = self.value(found["-clock"], where)
        if clock is None or clock not in self.clocks:
            fail(where, f"{command} without a known clock")
        if len(rest) != 2:
            fail(where, f"{command} needs a value and ports")
        value = self.number(rest[0], where)
        sides = [side for side in ("max", "min") if f"-{side}" in found] or ["max", "min"]
        kind = "input" if command == "set_input_delay" else "output"
        for port in self.port_list(self.value(rest[1], where), where):
            if self.ports[port] != kind:
                fail(where, f"{command} on {port}, which is no {kind}")
            for side in sides:
                self.delays.setdefault(port, {}).setdefault(clock, {})[side] = value

    def max_delay(self, words, where):
        found, rest = self.options(words, where, {"-ignore_clock_latency"}, {"-from", "-to"})
        if len(rest) != 1:
            fail(where, "set_max_delay needs one value")
        value = self.number(rest[0], where)
        ends = [self.value(found[key], where) for key in ("-from", "-to") if key in found]
        if not ends:
            fail(where, "set_max_delay without -from or -to")
        for end in ends:
            if isinstance(end, tuple) and end[0] == "ports":
                for port in end[1]:
                    self.bounds[port] = value
            elif not (isinstance(end, tuple) and end[0] in ("clocks", "internal")):
                fail(where, f"set_max_delay to {end!r}")

    def read(self, path):
        if not os.path.isfile(path):
            fail(None, f"constraint file {path} is missing")
        for line, text in join_lines(path):
            self.run(path, line, text)


def join_text(text):
    commands = []
    for offset, line in enumerate(text.splitlines()):
        if line.strip() and not line.strip().startswith("#"):
            commands.append((offset, line.strip()))
    return commands


# -----------------------------------------------------------------------------
# Classification
# -----------------------------------------------------------------------------

def budget(mode, port):
    parts = []
    if port in mode.sources:
        parts.append(f"period {mode.clocks[mode.sources[port]]:.3f}")
    for clock, sides in sorted(mode.delays.get(port, {}).items()):
        high = f"{sides['max']:.3f}" if "max" in sides else "none"
        low = f"{sides['min']:.3f}" if "min" in sides else "none"
        parts.append(f"{high} / {low}")
    if port in mode.bounds:
        parts.append(f"max delay {mode.bounds[port]:.3f}")
    if port in mode.cases:
        parts.append(f"held at {mode.cases[port]}")
    if not parts:
        fail(None, f"port {port} has no clock, budget, bound or case in mode {mode.name}")
    return ", ".join(parts)


def clocks_of(modes, port):
    clocks = set()
    for mode in modes:
        if port in mode.sources:
            clocks.add(mode.sources[port])
        clocks.update(mode.delays.get(port, {}))
    return ", ".join(sorted(clocks)) or "none"


def load_or_driver(modes, port, direction):
    texts = []
    for mode in modes:
        if direction == "input":
            if port not in mode.drivers:
                fail(None, f"input {port} has no driving cell in mode {mode.name}")
            texts.append(mode.drivers[port])
        else:
            if port not in mode.loads:
                fail(None, f"output {port} has no load in mode {mode.name}")
            texts.append(f"{mode.loads[port] * 1000:g} fF")
    if len(set(texts)) == 1:
        return texts[0]
    return ", ".join(f"{text} ({mode.name})" for text, mode in zip(texts, modes))


# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

def bit_of(port):
    match = re.match(r"^(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def bus_name(base, bits):
    if bits == [None]:
        return base
    bits = sorted(bits, reverse=True)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous - 1:
            previous = bit
            continue
        ranges.append(f"{start}:{previous}" if start != previous else f"{start}")
        if bit is not None:
            start = previous = bit
    return f"{base}[{','.join(ranges)}]"


def rows_of(placed, modes):
    """Pins in order along each edge, with neighbours of one bus and equal
    attributes joined into one row."""
    rows = []
    for side in EDGES:
        pins = sorted((pin["position"], name) for name, pin in placed.items() if pin["side"] == side)
        current = None
        for position, name in pins:
            pin = placed[name]
            base, bit = bit_of(name)
            key = (base, pin["layer"], pin["direction"], clocks_of(modes, name),
                   tuple(budget(mode, name) for mode in modes),
                   load_or_driver(modes, name, pin["direction"]))
            if current is not None and current["key"] == key and bit is not None and None not in current["bits"]:
                current["bits"].append(bit)
                current["last"] = position
                continue
            current = {"key": key, "side": side, "bits": [bit], "first": position, "last": position}
            rows.append(current)
    return rows


def render(rows, modes, sources):
    header = ["Port", "Side", "Layer", "Position (um)", "Dir", "Clock"]
    header += [f"{mode.name} (ns)" for mode in modes]
    header += ["Load or driver"]

    table = []
    for row in rows:
        base, layer, direction, clocks, budgets, load = row["key"]
        if row["first"] == row["last"]:
            position = f"{row['first']:,.2f}"
        else:
            position = f"{row['first']:,.2f} to {row['last']:,.2f}"
        dir_text = {"input": "in", "output": "out", "inout": "inout"}[direction]
        table.append([f"``{bus_name(base, row['bits'])}``", row["side"], layer, position,
                      dir_text, clocks, *budgets, load])

    widths = [max(len(line[column]) for line in [header] + table) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    text = [f".. Generated by scripts/pin_table.py from {', '.join(sources)}; do not edit.", ""]
    text += [rule, line(header), rule]
    text += [line(cells) for cells in table]
    text += [rule, ""]
    return "\n".join(text)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def build(arguments):
    macro, size, lef_pins = read_lef(arguments.lef)
    placed = place_pins(lef_pins, size, arguments.lef)

    rtl_ports = read_rtl_ports(arguments.rtl, macro)
    missing = sorted(set(rtl_ports) - set(placed))
    extra = sorted(set(placed) - set(rtl_ports))
    if missing:
        fail(arguments.lef, f"{len(missing)} ports of the RTL have no pin: {', '.join(missing[:8])}")
    if extra:
        fail(arguments.lef, f"{len(extra)} pins are no port of the RTL: {', '.join(extra[:8])}")
    for name, direction in rtl_ports.items():
        if placed[name]["direction"] != direction:
            fail(arguments.lef, f"pin {name} is {placed[name]['direction']}, the RTL port {direction}")

    ports = {name: pin["direction"] for name, pin in placed.items()}
    modes = []
    for path in arguments.sdc:
        mode = Mode(os.path.splitext(os.path.basename(path))[0], ports, arguments.root)
        mode.read(path)
        modes.append(mode)

    rows = rows_of(placed, modes)
    with open(arguments.lef, "rb") as lef:
        digest = hashlib.sha256(lef.read()).hexdigest()[:12]
    sources = [f"{os.path.relpath(arguments.lef, arguments.root)} (SHA-256 {digest}...)"]
    sources += [os.path.relpath(path, arguments.root) for path in [arguments.rtl] + arguments.sdc]
    return render(rows, modes, sources), len(placed), len(rows)


def main():
    parser = argparse.ArgumentParser(description="Pin table of the abstract, with the budgets of each mode.")
    parser.add_argument("--lef", default=os.path.join(ROOT, "build/views/nettle_pse.lef"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl/nettle_pse.sv"))
    parser.add_argument("--sdc", nargs="+",
                        default=[os.path.join(ROOT, "constraints/func.sdc"), os.path.join(ROOT, "constraints/func_138.sdc"),
                                 os.path.join(ROOT, "constraints/shift.sdc")])
    parser.add_argument("--root", default=ROOT, help="folder that relative source paths count from")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc/pins.rst"))
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    arguments = parser.parse_args()

    try:
        text, pin_count, row_count = build(arguments)
    except (TableError, OSError) as error:
        print(f"FAIL pin_table {error}")
        return 1

    if arguments.check:
        current = open(arguments.out).read() if os.path.isfile(arguments.out) else ""
        if current != text:
            print(f"FAIL pin_table {arguments.out} differs from the abstract and constraints")
            return 1
        print(f"PASS pin_table {arguments.out} is current, {pin_count} pins in {row_count} rows")
        return 0

    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"PASS pin_table {pin_count} pins in {row_count} rows, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
