#!/usr/bin/env python3
# =============================================================================
# views_power.py : workload power of the netlist at one corner
# =============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--corner", required=True)
parser.add_argument("--libs", required=True, nargs="+")
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", required=True, help="functional constraints of the views")
parser.add_argument("--signoff", required=True, help="folder of the sign-off's power run of this layout")
parser.add_argument("--def", required=True, dest="layout_def", help="DEF of the layout")
parser.add_argument("--count", required=True, help="SRAM access count of the sustained window")
parser.add_argument("--work", required=True, help="stem of the session's script, log and table")
parser.add_argument("--output", required=True)
parser.add_argument("--threads", default="1")
options = parser.parse_args()

CLOCKS = ("clk", "hclk")

# Share of the leaf pins that must take their activity from the workload, as
# the sign-off's own power check asks.
MIN_ANNOTATED = 95.0

# Dynamic power of cells that no clock reaches (ties, reset buffers, diodes)
# goes to clk, and must stay a small part of the whole.
MAX_UNCLOCKED = 0.01

# The count's window against the sign-off's, in ns
WINDOW_TOLERANCE = 1.0

def fail(message):
    print(f"views_power: {message}", file=sys.stderr)
    sys.exit(1)

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()

# -----------------------------------------------------------------------------
# Sign-off run
# -----------------------------------------------------------------------------

report_path = os.path.join(options.signoff, "report.json")
ports_path = os.path.join(options.signoff, "power", "ports.sdc")
activity_path = os.path.join(options.signoff, "activity", "activity.tcl")
for path in (report_path, ports_path, activity_path):
    if not os.path.isfile(path):
        fail(f"{path} is missing; the workload power comes from a sign-off run of this layout")

with open(report_path) as source:
    report = json.load(source)

# The activity belongs to the layout that the sign-off read, which must be
# this one.
def_key = os.path.relpath(options.layout_def)
judged = report.get("inputs", {}).get(def_key)
if judged is None:
    fail(f"{report_path} records no input {def_key}")
if judged != sha256(options.layout_def):
    fail(f"the sign-off in {options.signoff} judged another {def_key} (SHA-256 {judged[:16]}...)")

# The power check may count the activity over a window of the workload run,
# and the models carry the energy of that window.
window = None
for note in report.get("checks", {}).get("power", {}).get("notes", []):
    if "counted" in note:
        match = re.fullmatch(r"activity is counted from (\d+(?:\.\d+)?) to (\d+(?:\.\d+)?) ns "
                             r"of the run's (\d+(?:\.\d+)?)", note)
        if not match:
            fail(f"{report_path}: the window note of the power check is not understood: {note}")
        window = [float(value) for value in match.groups()]

# A power-only run records no timing figures, so each clock's period is read
# from the power check's own comparison of the workload with the mode.
periods = {}
for item in report.get("checks", {}).get("power", {}).get("items", []):
    name = str(item.get("name", ""))
    if not name.startswith("period/"):
        continue
    match = re.fullmatch(r"the workload \S+ runs (\w+) at (\d+(?:\.\d+)?) ns, and the mode \S+ signs it off at "
                         r"(\d+(?:\.\d+)?) ns", str(item.get("text", "")))
    if not match or match.group(1) != name.split("/", 1)[1]:
        fail(f"{report_path}: the power check's item {name} is not understood: {item.get('text')}")
    if item.get("status") != "pass":
        fail(f"{report_path}: the power check's item {name} did not pass")
    periods[match.group(1)] = float(match.group(2))
for clock in CLOCKS:
    if periods.get(clock, 0.0) <= 0:
        fail(f"{report_path} gives no workload period of {clock}")

# -----------------------------------------------------------------------------
# SRAM access count
# -----------------------------------------------------------------------------

# The analysis takes each SRAM access from the duties of MEN, WEN and REN
# apart, which undercounts the accesses. The count of the same window replaces
# that estimate by the accesses seen in the workload run, corner by corner.
try:
    with open(options.count) as source:
        count = json.load(source)
except (OSError, ValueError) as error:
    fail(f"the SRAM access count {options.count} cannot be read: {error}")
if not isinstance(count, dict) or count.get("window") != "sustained":
    fail(f"{options.count} counts the {count.get('window') if isinstance(count, dict) else None} window,"
         " not the sustained one")
corners = count.get("corners")
counted_corner = corners.get(options.corner) if isinstance(corners, dict) else None
if not isinstance(counted_corner, dict):
    fail(f"{options.count} holds no {options.corner} corner")
correction_mw = counted_corner.get("correction_mw")
estimate_mw = counted_corner.get("estimate_mw")
if not isinstance(correction_mw, (int, float)) or not isinstance(estimate_mw, (int, float)) or estimate_mw <= 0:
    fail(f"{options.count} gives no correction_mw and estimate_mw of the {options.corner} corner")
if window is None:
    fail(f"{report_path} counts the power over the whole run, the count over the sustained window")
counted_window = (count.get("from_ns"), count.get("to_ns"))
if not all(isinstance(value, (int, float)) for value in counted_window) \
        or any(abs(ours - theirs) > WINDOW_TOLERANCE for ours, theirs in zip(counted_window, window[:2])):
    fail(f"{options.count} counts from {counted_window[0]} to {counted_window[1]} ns,"
         f" the sign-off from {window[0]:.0f} to {window[1]:.0f} ns")
reported_mw = report.get("figures", {}).get("power_mw")
counted_against = count.get("reported_mw")
if not isinstance(reported_mw, (int, float)) or not isinstance(counted_against, (int, float)) \
        or abs(counted_against - reported_mw) > 1e-6 * reported_mw:
    fail(f"{options.count} was counted against a power run of {count.get('reported_mw')} mW,"
         f" {options.signoff} reports {reported_mw} mW")
correction = correction_mw * 1e-3

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

# The activity is the sign-off's, read pin by pin without clocks, as its power
# check reads it. The top's load on the outputs is left out, because the top
# counts it on its own nets. The clocks are read afterwards only to find each
# cell's clock.
script = f"""# Generated by scripts/views_power.py: workload power at the {options.corner} corner.
{chr(10).join(f"read_liberty {lib}" for lib in options.libs)}
read_verilog {options.netlist}
link_design nettle_pse
read_spef {options.spef}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source {ports_path}
set_load 0 [all_outputs]
namespace eval ::so {{}}
source {activity_path}

set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {{
    if {{[get_property $pin is_hierarchical]}} continue
    if {{[get_property $pin direction] eq "internal"}} continue
    if {{[$pin is_pwr_gnd]}} continue
    incr pins
    if {{[lindex [get_property $pin activity] 2] eq "user"}} {{
        incr annotated
    }}
}}
puts "PINS $pins $annotated"

set table [open {options.work}.tsv w]
foreach cell [get_cells *] {{
    puts $table [join [list [string map {{\\\\ {{}}}} [get_full_name $cell]] [get_property $cell ref_name] \\
        {{*}}[lrange [sta::instance_power $cell [sta::cmd_scene]] 0 2]] \\t]
}}
close $table

read_sdc {options.sdc}
set table [open {options.work}_clocks.tsv w]
foreach cell [get_cells *] {{
    set clocks {{}}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {{
        foreach clock [concat [get_property $pin clocks] [get_property $pin clock_domains]] {{
            lappend clocks [get_name $clock]
        }}
    }}
    puts $table [join [list [string map {{\\\\ {{}}}} [get_full_name $cell]] {{*}}[lsort -unique $clocks]] \\t]
}}
close $table
puts "SESSION DONE"
"""
with open(f"{options.work}.tcl", "w") as target:
    target.write(script)

with open(f"{options.work}.log", "w") as log:
    status = subprocess.run(["sta", "-no_splash", "-threads", str(options.threads), "-exit", f"{options.work}.tcl"],
                            stdout=log, stderr=subprocess.STDOUT).returncode
with open(f"{options.work}.log") as log:
    messages = log.read().splitlines()
if status != 0 or "SESSION DONE" not in messages:
    print("\n".join(messages[-20:]), file=sys.stderr)
    fail(f"the sta session ended with status {status}; see {options.work}.log")

pin_lines = [line.split() for line in messages if line.startswith("PINS ")]
if len(pin_lines) != 1:
    fail(f"no pin count in {options.work}.log")
pins, annotated = int(pin_lines[0][1]), int(pin_lines[0][2])
annotated_pct = 100.0 * annotated / pins if pins else 0.0
if annotated_pct < MIN_ANNOTATED:
    fail(f"only {annotated_pct:.1f}% of {pins} pins take their activity from the workload")

# -----------------------------------------------------------------------------
# Sums by clock
# -----------------------------------------------------------------------------

clock_of = {}
with open(f"{options.work}_clocks.tsv") as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        clock_of[fields[0]] = [clock for clock in fields[1:] if clock]

internal = switching = leakage = 0.0
dynamic = dict.fromkeys(CLOCKS, 0.0)
unclocked = 0.0
sram_internal = 0.0
cells = 0
with open(f"{options.work}.tsv") as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            fail(f"unparsed line in {options.work}.tsv: {line.strip()}")
        name = fields[0]
        cell_internal, cell_switching, cell_leakage = (float(value) for value in fields[2:])
        cells += 1
        internal += cell_internal
        switching += cell_switching
        leakage += cell_leakage
        clocks = clock_of.get(name)
        if clocks is None:
            fail(f"cell {name} has no line in {options.work}_clocks.tsv")
        if fields[1].startswith("RM_IHPSG13_"):
            sram_internal += cell_internal
            if clocks != ["clk"]:
                fail(f"SRAM {name} is clocked by {', '.join(clocks) or 'no clock'}, not by clk alone")
        unknown = [clock for clock in clocks if clock not in CLOCKS]
        if unknown:
            fail(f"cell {name} is clocked by {', '.join(unknown)}")
        if not clocks:
            unclocked += cell_internal + cell_switching
            clocks = ["clk"]
        for clock in clocks:
            dynamic[clock] += (cell_internal + cell_switching) / len(clocks)

total_dynamic = internal + switching
if cells == 0 or total_dynamic <= 0 or leakage <= 0:
    fail(f"no power found: {cells} cells, dynamic {total_dynamic} W, leakage {leakage} W")
if abs(unclocked) > MAX_UNCLOCKED * total_dynamic:
    fail(f"cells without a clock draw {unclocked * 1e3:.3f} mW of {total_dynamic * 1e3:.3f} mW")

# The SRAMs' access energy is internal power on clk. The count's estimate
# must lie inside their internal power here, or the two analyses do not read
# the clock pins alike.
if estimate_mw * 1e-3 > sram_internal * 1.001:
    fail(f"the count's estimate of {estimate_mw:.3f} mW exceeds the SRAMs' internal power of"
         f" {sram_internal * 1e3:.3f} mW at {options.corner}")
analysis_internal = internal
analysis_clk = dynamic["clk"]
analysis = internal + switching + leakage
internal += correction
dynamic["clk"] += correction

# Energy of one cycle of each clock at its workload period, in pJ.
result = {
    "generated_by": "scripts/views_power.py",
    "corner": options.corner,
    "signoff": options.signoff,
    "cells": cells,
    "annotated_pct": round(annotated_pct, 2),
    "internal_w": internal,
    "switching_w": switching,
    "leakage_w": leakage,
    "unclocked_w": unclocked,
    "count": options.count,
    "analysis_w": analysis,
    "analysis_internal_w": analysis_internal,
    "analysis_clk_w": analysis_clk,
    "correction_w": correction,
    "counted_w": internal + switching + leakage,
    "window_ns": window,
    "clocks": {clock: {"period_ns": periods[clock],
                       "power_w": dynamic[clock],
                       "energy_pj": dynamic[clock] * periods[clock] * 1e-9 * 1e12}
               for clock in CLOCKS},
}
with open(options.output, "w") as target:
    json.dump(result, target, indent=1)

print(f"views_power {options.corner}: {cells} cells, {annotated_pct:.1f}% of {pins} pins annotated,"
      f" analysis {analysis * 1e3:.3f} mW, SRAM access correction {correction_mw:+.3f} mW,"
      f" counted {(internal + switching + leakage) * 1e3:.3f} mW,"
      f" internal {internal * 1e3:.3f} mW, switching {switching * 1e3:.3f} mW, leakage {leakage * 1e6:.3f} uW, "
      + ", ".join(f"{clock} {dynamic[clock] * 1e3:.3f} mW = {result['clocks'][clock]['energy_pj']:.2f} pJ a cycle"
                  for clock in CLOCKS))
