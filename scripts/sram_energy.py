#!/usr/bin/env python3
# =============================================================================
# sram_energy.py : SRAM access energy counted over a power window
# =============================================================================

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--access", required=True, help="port states of the workload run, one line per clock rise")
parser.add_argument("--bench-log", required=True, help="log of the same run, with its FIGURE lines")
parser.add_argument("--window", required=True, choices=("sustained", "whole", "idle"))
parser.add_argument("--run", required=True, help="folder of the power run of this window")
parser.add_argument("--corner", action="append", nargs="+", metavar=("NAME", "LIB"), required=True,
                    help="a corner's name and the SRAMs' Liberty files at it; the first is the power run's corner")
parser.add_argument("--name", required=True, help="name of the check in its verdict")
parser.add_argument("--max-mw", type=float, help="bound on the counted power of the block")
parser.add_argument("--bound", help="configuration whose [power] macro_mw must cover the busiest instance")
parser.add_argument("--fill-delta", help="power that the metal fill adds over this window (scripts/fill_power.py)")
parser.add_argument("--output", required=True)
options = parser.parse_args()

# Duty of a pin in this count against the power run's, absolute
DUTY_TOLERANCE = 0.01

# Clock rises in the window against the power run's clock rate
EDGE_TOLERANCE = 0.01

PINS = ("MEN", "WEN", "REN")
STATE_NAMES = {"101": "read", "110": "write", "000": "idle"}

def fail(message):
    print(f"FAIL {options.name} {message}")
    sys.exit(1)

def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    with open(path) as source:
        return source.read()

# -----------------------------------------------------------------------------
# Window of the power run
# -----------------------------------------------------------------------------

figures = {}
for line in read_text(options.bench_log, "bench log").splitlines():
    match = re.match(r"FIGURE (\w+) (\S+)$", line)
    if match:
        figures[match.group(1)] = float(match.group(2))
if "BENCH PASS" not in read_text(options.bench_log, "bench log"):
    fail(f"the workload run in {options.bench_log} did not pass")

report = json.loads(read_text(os.path.join(options.run, "report.json"), "power run report"))
run_figures = report.get("figures", {})
for key in ("power_mw", "workload_ns"):
    if not isinstance(run_figures.get(key), (int, float)):
        fail(f"the power run's report has no {key}")
workload_ns = float(run_figures["workload_ns"])

if options.window == "whole":
    from_ns, to_ns = 0.0, workload_ns
else:
    keys = (f"{options.window}_from_ns", f"{options.window}_to_ns")
    if any(key not in figures for key in keys):
        fail(f"the bench log gives no {keys[0]} and {keys[1]}")
    from_ns, to_ns = figures[keys[0]], figures[keys[1]]
if abs((to_ns - from_ns) - workload_ns) > 1.0:
    fail(f"the window of {to_ns - from_ns:.1f} ns differs from the power run's {workload_ns:.1f} ns")
window_s = (to_ns - from_ns) * 1e-9

# -----------------------------------------------------------------------------
# Port states at each clock rise in the window
# -----------------------------------------------------------------------------

ports = {}
counts = defaultdict(Counter)
first_ps, last_ps = from_ns * 1000.0, to_ns * 1000.0
if not os.path.isfile(options.access):
    fail(f"access record {options.access} is missing")
with open(options.access) as source:
    for number, line in enumerate(source, 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "port":
            match = re.match(r".*\.dut\.(.+)\.u_access_([ab])$", fields[2])
            if not match:
                fail(f"{options.access}:{number}: unknown probe {fields[2]}")
            ports[fields[1]] = (match.group(1), match.group(2).upper())
            continue
        if len(fields) != 3 or fields[0] not in ports or not fields[1].isdigit() or not re.fullmatch(r"[01xz]{3}", fields[2]):
            fail(f"{options.access}:{number}: unparsed line '{line.strip()}'")
        time_ps = int(fields[1])
        if first_ps <= time_ps < last_ps:
            counts[ports[fields[0]]][fields[2]] += 1
if not ports:
    fail(f"{options.access} names no port")
for port, states in counts.items():
    unknown = sum(number for state, number in states.items() if re.search(r"[xz]", state))
    if unknown:
        fail(f"{port[0]} port {port[1]} has {unknown} clock rises with an unknown enable in the window")

# -----------------------------------------------------------------------------
# Kit energies per access, from each corner's Liberty
# -----------------------------------------------------------------------------

def liberty_groups(text, start):
    """Body of the group that opens at index start (at its brace)."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced group")

def clock_energies(path):
    """Per cell and port: list of (when, rise energy in pJ)."""
    text = read_text(path, "Liberty file")
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        fail(f"{path} holds no cell")
    result = {}
    for port in ("A", "B"):
        match = re.search(r"\bpin\s*\(\s*" + port + r"_CLK\s*\)\s*{", text)
        if not match:
            continue
        body = liberty_groups(text, match.end() - 1)
        groups = []
        for power in re.finditer(r"\binternal_power\s*\(\s*\)\s*{", body):
            group = liberty_groups(body, power.end() - 1)
            when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", group)
            rise = re.search(r"rise_power\s*\(\s*\"?scalar\"?\s*\)\s*{\s*values\s*\(\s*\"?([-0-9.eE+]+)\"?\s*\)", group)
            fall = re.search(r"fall_power\s*\(\s*\"?scalar\"?\s*\)\s*{\s*values\s*\(\s*\"?([-0-9.eE+]+)\"?\s*\)", group)
            if not when or not rise or not fall:
                fail(f"{path}: an internal power group of {port}_CLK is not a scalar under a condition")
            if float(fall.group(1)) != 0.0:
                fail(f"{path}: {port}_CLK has fall energy under '{when.group(1)}', which this count leaves out")
            groups.append((when.group(1), float(rise.group(1))))
        if not groups:
            fail(f"{path}: {port}_CLK has no access energy")
        result[port] = groups
    return cell.group(1), result

def condition_terms(when, port):
    terms = []
    for term in when.split("&"):
        term = term.strip()
        match = re.fullmatch(r"(!?)\s*" + port + r"_(MEN|WEN|REN)", term)
        if not match:
            fail(f"condition '{when}' has the term '{term}', which this count cannot read")
        terms.append((match.group(2), match.group(1) != "!"))
    return terms

def holds(terms, state):
    bits = dict(zip(PINS, (bit == "1" for bit in state)))
    return all(bits[pin] == level for pin, level in terms)

corners = []
energies = {}
for corner in options.corner:
    if len(corner) < 2:
        fail(f"corner {corner[0]} names no Liberty file")
    corners.append(corner[0])
    for path in corner[1:]:
        cell, table = clock_energies(path)
        energies[(corner[0], cell)] = table

# -----------------------------------------------------------------------------
# Power run: instances, duties and its clock-pin estimate
# -----------------------------------------------------------------------------

instances = {}
lines = read_text(os.path.join(options.run, "power", "instances.tsv"), "instance table").splitlines()
if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
    fail("the instance table has no header")
for line in lines[1:]:
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"unparsed instance row '{line}'")
    if fields[1].startswith("RM_IHPSG13_"):
        instances[fields[0]] = {"cell": fields[1], "internal_mw": float(fields[2]) * 1e3,
                                "total_mw": float(fields[5]) * 1e3}

activity = {}
for line in read_text(os.path.join(options.run, "activity", "activity.tcl"), "activity file").splitlines():
    match = re.match(r'set "::so::activity\(([^)]+)\)" {(\S+) (\S+)}$', line)
    if match:
        activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))

probed = {instance for instance, _ in counts}
if probed != set(instances):
    fail(f"the probes ({len(probed)}) and the power run's SRAM instances ({len(instances)}) differ: "
         f"{sorted(probed ^ set(instances))}")

def pin_activity(instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        fail(f"the activity file has no {key}")
    return activity[key]

# -----------------------------------------------------------------------------
# Count against the power run
# -----------------------------------------------------------------------------

table = []
totals = {corner: {"counted_mw": 0.0, "estimate_mw": 0.0} for corner in corners}
for instance in sorted(instances):
    cell = instances[instance]["cell"]
    row = {"instance": instance, "cell": cell, "ports": [], "reported_mw": instances[instance]["total_mw"]}
    for port in ("A", "B"):
        if (instance, port) not in counts:
            continue
        states = counts[(instance, port)]
        edges = sum(states.values())
        clock_rate, _ = pin_activity(instance, f"{port}_CLK")
        expected = clock_rate / 2.0 * window_s
        if expected <= 0 or abs(edges - expected) > EDGE_TOLERANCE * expected:
            fail(f"{instance} port {port}: {edges} clock rises against {expected:.0f} in the power run")
        duties = {}
        for index, pin in enumerate(PINS):
            counted = sum(number for state, number in states.items() if state[index] == "1") / edges
            _, reported = pin_activity(instance, f"{port}_{pin}")
            if abs(counted - reported) > DUTY_TOLERANCE:
                fail(f"{instance} port {port}: duty of {pin} {counted:.3f} against {reported:.3f} in the power run")
            duties[pin] = reported
        entry = {"port": port, "rises": edges, "duty_men": duties["MEN"],
                 "reads": states.get("101", 0), "writes": states.get("110", 0),
                 "other": edges - states.get("101", 0) - states.get("110", 0) - states.get("000", 0),
                 "counted_mw": {}, "estimate_mw": {}}
        for corner in corners:
            if (corner, cell) not in energies or port not in energies[(corner, cell)]:
                fail(f"no Liberty file of corner {corner} gives {cell} port {port}")
            groups = [(condition_terms(when, port), energy) for when, energy in energies[(corner, cell)][port]]
            counted_pj = 0.0
            for state, number in states.items():
                matched = [energy for terms, energy in groups if holds(terms, state)]
                if len(matched) != 1:
                    fail(f"{cell} port {port}: state {state} meets {len(matched)} conditions at {corner}")
                counted_pj += number * matched[0]
            estimate_pj = 0.0
            for terms, energy in groups:
                probability = 1.0
                for pin, level in terms:
                    probability *= duties[pin] if level else 1.0 - duties[pin]
                estimate_pj += energy * probability * edges
            entry["counted_mw"][corner] = counted_pj * 1e-12 / window_s * 1e3
            entry["estimate_mw"][corner] = estimate_pj * 1e-12 / window_s * 1e3
            totals[corner]["counted_mw"] += entry["counted_mw"][corner]
            totals[corner]["estimate_mw"] += entry["estimate_mw"][corner]
        row["ports"].append(entry)
    power_corner = corners[0]
    row["access_mw"] = sum(entry["counted_mw"][power_corner] for entry in row["ports"])
    row["estimate_mw"] = sum(entry["estimate_mw"][power_corner] for entry in row["ports"])
    if row["estimate_mw"] > instances[instance]["internal_mw"] * 1.001 + 1e-6:
        fail(f"{instance}: the clock-pin estimate {row['estimate_mw']:.3f} mW exceeds the reported internal "
             f"{instances[instance]['internal_mw']:.3f} mW, so the power run is not read as this count assumes")
    row["counted_mw"] = row["reported_mw"] - row["estimate_mw"] + row["access_mw"]
    table.append(row)

power_corner = corners[0]
for corner in corners:
    totals[corner]["correction_mw"] = totals[corner]["counted_mw"] - totals[corner]["estimate_mw"]
reported_mw = float(run_figures["power_mw"])
counted_mw = reported_mw + totals[power_corner]["correction_mw"]

# -----------------------------------------------------------------------------
# Upper bound that the drop analysis carries
# -----------------------------------------------------------------------------

bound = None
if options.bound:
    import tomllib
    with open(options.bound, "rb") as source:
        configured = tomllib.load(source).get("power", {}).get("macro_mw", {})
    bound = {"config": options.bound, "macros": {}}
    for cell in sorted({row["cell"] for row in table}):
        busiest = max(row["access_mw"] for row in table if row["cell"] == cell)
        value = configured.get(cell)
        if not isinstance(value, (int, float)):
            fail(f"{options.bound} gives no [power] macro_mw for {cell}")
        if value < busiest:
            fail(f"{options.bound} adds {value:.3f} mW to each {cell}, under its busiest instance's {busiest:.3f} mW")
        bound["macros"][cell] = {"macro_mw": value, "busiest_mw": busiest}
    added = sum(bound["macros"][row["cell"]]["macro_mw"] for row in table)
    bound["added_mw"] = added
    bound["excess_mw"] = reported_mw + added - counted_mw

# -----------------------------------------------------------------------------
# Table and verdict
# -----------------------------------------------------------------------------

print(f"{options.name}: {options.window} window {from_ns:.0f} to {to_ns:.0f} ns, power at {power_corner}")
print(f"{'instance':<16} {'port':<4} {'rises':>7} {'duty':>6} {'reads':>7} {'writes':>7} "
      f"{'counted mW':>10} {'estimate mW':>11} {'reported mW':>11} {'counted inst mW':>15}")
for row in table:
    for index, entry in enumerate(row["ports"]):
        tail = f" {row['reported_mw']:>11.3f} {row['counted_mw']:>15.3f}" if index == len(row["ports"]) - 1 else ""
        print(f"{row['instance']:<16} {entry['port']:<4} {entry['rises']:>7} {entry['duty_men']:>6.3f} "
              f"{entry['reads']:>7} {entry['writes']:>7} {entry['counted_mw'][power_corner]:>10.3f} "
              f"{entry['estimate_mw'][power_corner]:>11.3f}{tail}")
for corner in corners:
    print(f"access at {corner}: counted {totals[corner]['counted_mw']:.3f} mW, "
          f"power run's estimate {totals[corner]['estimate_mw']:.3f} mW, "
          f"correction {totals[corner]['correction_mw']:+.3f} mW")
print(f"block: reported {reported_mw:.3f} mW, counted {counted_mw:.3f} mW")

breakdown = {}
for group in ("clock", "sequential", "combinational", "pad"):
    value = run_figures.get(f"{group}_power_mw")
    if not isinstance(value, (int, float)):
        fail(f"the power run's report has no {group}_power_mw")
    breakdown[group] = value
macro_reported = run_figures.get("macro_power_mw")
if not isinstance(macro_reported, (int, float)):
    fail("the power run's report has no macro_power_mw")
instances_mw = sum(row["reported_mw"] for row in table)
if abs(macro_reported - instances_mw) > 0.05:
    fail(f"the power run's macro power {macro_reported:.3f} mW is not its SRAM instances' {instances_mw:.3f} mW, "
         "so it carries power added per macro and cannot be counted")
breakdown["sram"] = macro_reported + totals[power_corner]["correction_mw"]
breakdown["leakage"] = run_figures.get("leakage_power_mw")
if abs(sum(breakdown[group] for group in ("clock", "sequential", "combinational", "pad", "sram")) - counted_mw) > 0.01:
    fail("the power run's groups do not add up to its power figure")
print("counted by group, mW: " + ", ".join(f"{group} {value:.3f}" for group, value in breakdown.items())
      + " (leakage is part of the groups)")
if bound:
    print(f"drop bound: {bound['added_mw']:.3f} mW added over the instances, "
          f"{bound['excess_mw']:.3f} mW over the counted load")

# The power run's parasitics leave the metal fill out. Its power is added
# from a run of the same window on the parasitics with fill, and the limit
# is judged with it.
fill = None
judged_mw = counted_mw
if options.fill_delta:
    fill = json.loads(read_text(options.fill_delta, "fill power"))
    delta = fill.get("delta_mw")
    if not isinstance(delta, (int, float)):
        fail(f"{options.fill_delta} gives no delta_mw")
    if os.path.realpath(fill.get("run", "")) != os.path.realpath(options.run):
        fail(f"{options.fill_delta} was made from the power run {fill.get('run')}, not {options.run}")
    judged_mw = counted_mw + delta
    print(f"metal fill: {delta:+.3f} mW, counted with fill {judged_mw:.3f} mW")

result = {"window": options.window, "from_ns": from_ns, "to_ns": to_ns, "power_corner": power_corner,
          "reported_mw": reported_mw, "counted_mw": counted_mw,
          "fill_mw": fill["delta_mw"] if fill else None, "counted_fill_mw": judged_mw if fill else None,
          "corners": totals, "instances": table,
          "groups_mw": breakdown,
          "bound": bound, "max_mw": options.max_mw}
with open(options.output, "w") as output:
    json.dump(result, output, indent=2)

label = "counted power with fill" if fill else "counted power"
if options.max_mw is not None and judged_mw > options.max_mw:
    fail(f"{label} {judged_mw:.3f} mW against at most {options.max_mw} mW")
print(f"PASS {options.name} {label} {judged_mw:.3f} mW"
      + (f" against at most {options.max_mw} mW" if options.max_mw is not None else ""))
