#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chain lengths traced through a netlist
# =============================================================================

import argparse
import re
import sys

CHAINS = 8

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--args", required=True, help="plusargs file for the testbench")
parser.add_argument("--report", required=True)
options = parser.parse_args()

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text

with open(options.netlist) as source:
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", source.read(), flags=re.S)

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")

cells = {}
loads = {}
alias = {}
modules = 0
unparsed = []
for statement in text.split(";"):
    statement = statement.strip()
    if not statement:
        continue
    first = statement.split()[0]
    if first == "module":
        modules += 1
        continue
    if first == "endmodule":
        statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        first = statement.split()[0]
    if first in ("input", "output", "wire", "inout"):
        continue
    if first == "assign":
        left, right = statement[len("assign"):].split("=", 1)
        alias[net_name(right)] = net_name(left)
        continue
    match = instance_pattern.match(statement)
    if not match or pin_pattern.sub("", match.group(3)).strip(" \t\n,"):
        unparsed.append(statement.splitlines()[0])
        continue
    master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
    pins = {pin: net_name(net) for pin, net in pin_pattern.findall(body) if net.strip()}
    cells[name] = (master, pins)
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))

if modules != 1 or not cells or unparsed:
    reason = f"unparsed statement '{unparsed[0]}'" if unparsed else f"{modules} modules and {len(cells)} cells"
    print(f"FAIL scan_shift {options.netlist} is no flat netlist: {reason}")
    sys.exit(1)

# Buffers and delay cells pass the scan data on, inverters flip it.
def passes(master):
    if re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", master):
        return "X", 0
    if re.fullmatch(r"sg13g2_inv_\d+", master):
        return "Y", 1
    return None, 0

def is_scan_flop(master):
    return re.fullmatch(r"sg13g2_sdf\w+", master) is not None

# Spare flops have their inputs tied and lie on no chain. A spare that a
# metal-only change has brought into use takes its clock from the tree and
# is chained like any other.
def is_spare(name):
    clock = cells[name][1].get("CLK", "")
    return name.startswith("spare_") and re.fullmatch(r"spare_\d+_low_\d+", clock) is not None

# -----------------------------------------------------------------------------
# Trace
# -----------------------------------------------------------------------------

# Scan data pins and scan outputs reached from a net, each with its parity.
def chain_loads(net, parity=0, depth=0):
    found = []
    if not net or depth > 32:
        return found
    if alias.get(net, "").startswith("scan_out["):
        found.append((alias[net], parity))
    if net.startswith("scan_out["):
        found.append((net, parity))
    for cell, pin in loads.get(net, []):
        master, pins = cells[cell]
        if pin == "SCD" and is_scan_flop(master):
            found.append((cell, parity))
            continue
        output, flip = passes(master)
        if output and pin == "A" and output in pins:
            found += chain_loads(pins[output], parity ^ flip, depth + 1)
    return found

scan_flops = {name for name, (master, _) in cells.items() if is_scan_flop(master) and not is_spare(name)}
spare_flops = {name for name, (master, _) in cells.items() if is_scan_flop(master) and is_spare(name)}
faults = []
lengths = []
parities = []
chained = set()
report = []
for number in range(CHAINS):
    net = f"scan_in[{number}]"
    inverted_net = ""
    length = 0
    parity = 0
    first = last = ""
    while True:
        reached = chain_loads(net, parity) + chain_loads(inverted_net, parity ^ 1)
        if len(reached) != 1:
            faults.append(f"chain {number} forks or stops after {length} flops")
            break
        load, parity = reached[0]
        if load.startswith("scan_out["):
            if load != f"scan_out[{number}]":
                faults.append(f"chain {number} ends at {load}")
            break
        if load in chained:
            faults.append(f"chain {number} loops at {load}")
            break
        if load in spare_flops:
            faults.append(f"chain {number} holds spare flop {load}")
        chained.add(load)
        length += 1
        first = first or load
        last = load
        net = cells[load][1].get("Q", "")
        inverted_net = cells[load][1].get("Q_N", "")
    lengths.append(length)
    parities.append(parity)
    report.append(f"chain {number:<2} {length:>5} flops  parity {parity}  {first}  ...  {last}")

unchained = sorted(scan_flops - chained)
if unchained:
    faults.append(f"{len(scan_flops) - len(unchained)} of {len(scan_flops)} scan flops lie in a chain, "
                  f"not {unchained[0]}")

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

with open(options.report, "w") as output:
    output.write("\n".join(report) + "\n")
    output.write(f"scan flops {len(scan_flops)}, chained {len(chained & scan_flops)}\n")
    output.write(f"spare flops left out: {len(spare_flops)}\n")
with open(options.args, "w") as output:
    for number in range(CHAINS):
        output.write(f"+chain_length{number}={lengths[number]} +chain_parity{number}={parities[number]}\n")
    output.write(f"+spare_flops={len(spare_flops)}\n")

if faults:
    print(f"FAIL scan_shift {faults[0]} ({len(faults)} faults, see {options.report})")
    sys.exit(1)
print(f"Chains: lengths {' '.join(map(str, lengths))}, parities {' '.join(map(str, parities))}")
print(f"Chains: spare flops left out: {len(spare_flops)}")
