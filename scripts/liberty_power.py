#!/usr/bin/env python3
# =============================================================================
# liberty_power.py : leakage and clock-pin energy added to a timing model
# =============================================================================

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="timing model of one mode and corner")
parser.add_argument("--power", required=True, help="workload power of the corner")
parser.add_argument("--output", required=True)
options = parser.parse_args()

def fail(message):
    print(f"liberty_power: {message}", file=sys.stderr)
    sys.exit(1)

with open(options.model) as source:
    text = source.read()
with open(options.power) as source:
    power = json.load(source)

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}

def unit(pattern, base):
    match = re.search(pattern, text, re.I)
    if not match:
        fail(f"{options.model} gives no {base} unit")
    number, prefix = match.group(1), match.group(2).lower()
    return float(number) * SCALE[prefix]

leakage_unit = unit(r'leakage_power_unit\s*:\s*"?([\d.]+)\s*([fpnum]?)w"?\s*;', "leakage power")
capacitance_unit = unit(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*([fpnum]?)f\s*\)", "capacitance")
voltage_unit = unit(r'voltage_unit\s*:\s*"?([\d.]+)\s*([fpnum]?)v"?\s*;', "voltage")

# Internal power tables hold energy in the capacitance unit times the square
# of the voltage unit.
energy_unit = capacitance_unit * voltage_unit ** 2

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# The leakage is the sum over the layout's cells at this corner, with the
# state probabilities of the workload. Each clock pin gets the workload's
# energy of one cycle of that clock, internal and switching power of the
# block together, at the workload period; it is split evenly between the
# rising and the falling edge, so that a top's power tool reads
# energy / period at the pin.
leakage = power["leakage_w"] / leakage_unit
if leakage <= 0:
    fail(f"leakage of {power['leakage_w']} W in {options.power}")

cell = re.search(r'(\n([ \t]*)cell\s*\(\s*"?nettle_pse"?\s*\)\s*\{\n)', text)
if not cell:
    fail(f"no cell nettle_pse in {options.model}")
if re.search(r"cell_leakage_power|internal_power", text):
    fail(f"{options.model} already has power groups")
indent = cell.group(2) + "  "
text = text.replace(cell.group(1), f"{cell.group(1)}{indent}cell_leakage_power : {leakage:.6g};\n", 1)

for clock, figures in sorted(power["clocks"].items()):
    edge = figures["energy_pj"] * 1e-12 / energy_unit / 2
    if edge <= 0:
        fail(f"energy of {figures['energy_pj']} pJ on {clock} in {options.power}")
    pin = re.search(r'(\n([ \t]*)pin\s*\(\s*"?%s"?\s*\)\s*\{\n)' % re.escape(clock), text)
    if not pin:
        fail(f"no pin {clock} in {options.model}")
    inner = pin.group(2) + "  "
    group = (f"{inner}internal_power() {{\n"
             f"{inner}  rise_power(scalar) {{\n{inner}    values(\"{edge:.6g}\");\n{inner}  }}\n"
             f"{inner}  fall_power(scalar) {{\n{inner}    values(\"{edge:.6g}\");\n{inner}  }}\n"
             f"{inner}}}\n")
    text = text.replace(pin.group(1), pin.group(1) + group, 1)

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

library = re.search(r"(library\s*\([^)]*\)\s*\{\n)", text)
if not library:
    fail(f"no library group in {options.model}")
if "window_ns" not in power:
    fail(f"{options.power} does not say over which window the power was counted")
if power["window_ns"]:
    start, end, run = power["window_ns"]
    counted = f"from {start / 1e3:.1f} to {end / 1e3:.1f} us of the {run / 1e3:.1f} us run"
else:
    counted = "over the whole run"
if not isinstance(power.get("correction_w"), (int, float)) or not power.get("count"):
    fail(f"{options.power} gives no SRAM access correction")
note = ("  /* Power added by scripts/liberty_power.py from the workload power of the\n"
        f"     {power['corner']} corner ({power['signoff']}), counted {counted},\n"
        f"     with the SRAM accesses counted in {power['count']}\n"
        f"     ({power['correction_w'] * 1e3:+.3f} mW on clk): cell_leakage_power, and on each\n"
        "     clock pin the energy of one cycle, half on each edge. */\n")
text = text.replace(library.group(1), library.group(1) + note, 1)

with open(options.output, "w") as target:
    target.write(text)

print(f"liberty_power: {options.output}: leakage {leakage:.6g} x {leakage_unit:g} W, "
      + ", ".join(f"{clock} {figures['energy_pj']:.3f} pJ a cycle"
                  for clock, figures in sorted(power["clocks"].items())))
