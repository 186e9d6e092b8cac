#!/usr/bin/env python3
# =============================================================================
# sram_access_count.py : SRAM accesses of each port by window
# =============================================================================

import argparse
import re
import sys

STATES = {"101": "read", "110": "write"}

# pJ per access at the typical corner
ENERGY = {
    "u_bank": {"read": 26.0, "write": 33.4},
    "u_coh_": {"read": 36.0, "write": 42.3},
    "u_smp_buf": {"read": 68.9, "write": 80.0},
    "u_spec_ncoh": {"read": 68.9, "write": 80.0},
}


def energy_of(path, access):
    for prefix, energies in ENERGY.items():
        if prefix in path:
            return energies[access]
    sys.exit(f"FAIL access no energy for {path}")


def read_figures(log_path):
    figures = {}
    try:
        with open(log_path) as log:
            for line in log:
                match = re.match(r"FIGURE (\w+) (\d+)$", line.strip())
                if match:
                    figures[match.group(1)] = int(match.group(2))
    except OSError as error:
        sys.exit(f"FAIL access cannot read {log_path}: {error}")
    for name in ("sustained_from_ns", "sustained_to_ns", "idle_from_ns", "idle_to_ns"):
        if name not in figures:
            sys.exit(f"FAIL access {log_path} has no FIGURE {name}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("access", help="probe file of +sram_access")
    parser.add_argument("log", help="bench log with the FIGURE lines")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--segment-cycles", type=int, default=7833)
    arguments = parser.parse_args()

    figures = read_figures(arguments.log)
    from_ps = figures["sustained_from_ns"] * 1000
    to_ps = figures["sustained_to_ns"] * 1000
    split_ps = from_ps + arguments.segment_cycles * arguments.period_ns * 1000
    windows = {
        "run": (0, float("inf")),
        "sustained": (from_ps, to_ps),
        "segment0": (from_ps, split_ps),
        "segment1": (split_ps, to_ps),
        "idle": (figures["idle_from_ns"] * 1000, figures["idle_to_ns"] * 1000),
    }

    # counts[port][window][access]
    paths = {}
    counts = {}
    lines = 0
    last_ps = 0
    try:
        with open(arguments.access) as probe:
            for line in probe:
                fields = line.split()
                if fields and fields[0] == "port" and len(fields) == 3:
                    paths[int(fields[1])] = fields[2]
                    counts[int(fields[1])] = {window: {"read": 0, "write": 0} for window in windows}
                    continue
                if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                    sys.exit(f"FAIL access unparsed line: {line.rstrip()}")
                port, time, state = int(fields[0]), int(fields[1]), fields[2]
                if port not in counts:
                    sys.exit(f"FAIL access line of unknown port {port}")
                lines += 1
                last_ps = max(last_ps, time)
                if state == "000":
                    continue
                if state not in STATES:
                    sys.exit(f"FAIL access port {paths[port]} in state {state} at {time} ps")
                for window, (start, end) in windows.items():
                    if start <= time < end:
                        counts[port][window][STATES[state]] += 1
    except OSError as error:
        sys.exit(f"FAIL access cannot read {arguments.access}: {error}")
    if not counts or lines == 0:
        sys.exit(f"FAIL access {arguments.access} holds no ports or no edges")

    # power over the sustained and idle windows and the whole run
    spans = {"sustained": to_ps - from_ps, "idle": windows["idle"][1] - windows["idle"][0], "run": last_ps}
    print(f"sustained window {figures['sustained_from_ns']} to {figures['sustained_to_ns']} ns, "
          f"segments split at {split_ps / 1000:.0f} ns, run to {last_ps / 1000:.0f} ns")
    print(f"{'port':28} {'access':6} {'run':>7} {'sustained':>9} {'segment0':>8} {'segment1':>8} {'idle':>5} "
          f"{'mW sust.':>8} {'mW idle':>8} {'mW run':>8}")
    totals = {span: 0.0 for span in spans}
    for port in sorted(counts):
        name = paths[port].split(".", 1)[1].replace(".u_mem.u_access_", ".")
        for access in ("read", "write"):
            row = counts[port]
            if row["run"][access] == 0:
                continue
            powers = {}
            for span, length_ps in spans.items():
                powers[span] = row[span][access] * energy_of(name, access) / length_ps * 1e3
                totals[span] += powers[span]
            print(f"{name:28} {access:6} {row['run'][access]:7d} {row['sustained'][access]:9d} "
                  f"{row['segment0'][access]:8d} {row['segment1'][access]:8d} {row['idle'][access]:5d} "
                  f"{powers['sustained']:8.3f} {powers['idle']:8.3f} {powers['run']:8.3f}")
    print(f"SRAM access power: sustained {totals['sustained']:.3f} mW, idle {totals['idle']:.3f} mW, "
          f"whole run {totals['run']:.3f} mW")


if __name__ == "__main__":
    main()
