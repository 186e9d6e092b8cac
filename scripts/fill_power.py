#!/usr/bin/env python3
# =============================================================================
# fill_power.py : power added by the metal fill over a window
# =============================================================================
"""Power of one workload window on the parasitics without and with fill.

The sign-off's extraction leaves the fill out, so its power runs miss the
switching power of the capacitance that the fill adds. One sta session reads
the final netlist with the typical libraries, the power run's port loads and
workload activity, and reports the power first on the parasitics without fill
and then on those with fill. The session must reproduce the power run's
instance table, summed, on the first, so that the difference is read as the sign-off reads
power. The difference goes by group into the counted power.

The libraries are the standard cells' typical one and the power run's own
copies of the SRAM models (power/macro*.lib), whose read ports the power
check times as combinational so that the workload activity passes them.

Usage: fill_power.py --run RUN --netlist V --libs LIB... --blind SPEF --fill SPEF
                     --work STEM --output JSON
"""

import argparse
import json
import os
import re
import subprocess
import sys

# The session against the power run's figure, in percent
MATCH_TOLERANCE_PCT = 0.5

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")


def fail(message):
    print(f"FAIL fill_power {message}")
    sys.exit(1)


def read_groups(lines, tag):
    """The power table of report_power between two tags, in mW by group."""
    try:
        start = lines.index(f"BEGIN {tag}")
        end = lines.index(f"END {tag}")
    except ValueError:
        fail(f"the session printed no {tag} table")
    groups = {}
    for line in lines[start + 1:end]:
        fields = line.split()
        if fields and fields[0] in GROUPS + ("Total",):
            if len(fields) < 5:
                fail(f"unparsed line of the {tag} table: {line.strip()}")
            try:
                groups[fields[0]] = float(fields[4]) * 1e3
            except ValueError:
                fail(f"unparsed line of the {tag} table: {line.strip()}")
    missing = [group for group in GROUPS + ("Total",) if group not in groups]
    if missing:
        fail(f"the {tag} table has no {', '.join(missing)} row")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="copy of the power run: power/instances.tsv, ports.sdc, activity/")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", required=True, nargs="+", help="typical libraries")
    parser.add_argument("--blind", required=True, help="typical parasitics without fill")
    parser.add_argument("--fill", required=True, help="typical parasitics with fill")
    parser.add_argument("--work", required=True, help="stem of the session's script and log")
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", default="4")
    options = parser.parse_args()

    paths = {"ports": os.path.join(options.run, "power", "ports.sdc"),
             "activity": os.path.join(options.run, "activity", "activity.tcl")}
    for name, path in list(paths.items()) + [("netlist", options.netlist), ("blind", options.blind),
                                              ("fill", options.fill)]:
        if not os.path.isfile(path):
            fail(f"no {name} file {path}")
    # The run's own figure is the sum of its instance table, less the cells
    # that the netlist leaves out: decaps, fillers and antenna diodes, whose
    # only power is the decaps' leakage.
    physical = re.compile(r"^sg13g2_(decap|fill|antennanp)")
    table = os.path.join(options.run, "power", "instances.tsv")
    if not os.path.isfile(table):
        fail(f"no instance table {table}")
    reported_mw = 0.0
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{table} has no header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            try:
                if not physical.match(fields[1]):
                    reported_mw += float(fields[5]) * 1e3
            except (IndexError, ValueError):
                fail(f"unparsed instance row '{line.strip()}'")
    if reported_mw <= 0:
        fail(f"{table} sums to no power")

    # Activity as the power check reads it, pin by pin, with the run's loads.
    # Each parasitics file has a session of its own, since a second SPEF read
    # into one session leaves the power as the first gave it.
    lines = []
    for tag, spef in (("BLIND", options.blind), ("FILL", options.fill)):
        stem = f"{options.work}_{tag.lower()}"
        script = "\n".join(
            [f"read_liberty {lib}" for lib in options.libs]
            + [f"read_verilog {options.netlist}",
               "link_design nettle_pse",
               f"read_spef {spef}",
               "set_cmd_units -time ns -capacitance pF -resistance kOhm",
               f"source {paths['ports']}",
               "namespace eval ::so {}",
               f"source {paths['activity']}",
               f'puts "BEGIN {tag}"', "report_power -digits 6", f'puts "END {tag}"',
               'puts "SESSION DONE"', ""])
        with open(f"{stem}.tcl", "w") as handle:
            handle.write(script)
        with open(f"{stem}.log", "w") as log:
            status = subprocess.run(["sta", "-no_splash", "-threads", str(options.threads), "-exit", f"{stem}.tcl"],
                                    stdout=log, stderr=subprocess.STDOUT).returncode
        with open(f"{stem}.log") as log:
            session = [line.rstrip("\n") for line in log]
        if status != 0 or "SESSION DONE" not in session:
            fail(f"the sta session ended with status {status}; see {stem}.log")
        lines += session

    blind = read_groups(lines, "BLIND")
    fill = read_groups(lines, "FILL")
    mismatch = 100.0 * abs(blind["Total"] - reported_mw) / reported_mw
    if mismatch > MATCH_TOLERANCE_PCT:
        fail(f"the session reads {blind['Total']:.3f} mW without fill, the power run {reported_mw:.3f} mW "
             f"({mismatch:.2f}% apart, over {MATCH_TOLERANCE_PCT}%)")
    delta = {group.lower(): fill[group] - blind[group] for group in GROUPS + ("Total",)}
    result = {"run": options.run, "blind_spef": options.blind, "fill_spef": options.fill,
              "reported_mw": reported_mw, "blind_mw": blind["Total"], "fill_mw": fill["Total"],
              "delta_mw": delta["total"], "delta_by_group_mw": delta}
    with open(options.output, "w") as handle:
        json.dump(result, handle, indent=2)
    print(f"fill_power: power run {reported_mw:.3f} mW without physical cells, session without fill {blind['Total']:.3f} mW, "
          f"with fill {fill['Total']:.3f} mW")
    print("fill_power: added by the fill, mW: " + ", ".join(f"{group} {value:+.3f}" for group, value in delta.items()))
    print(f"PASS fill_power {delta['total']:+.3f} mW with fill")


if __name__ == "__main__":
    main()
