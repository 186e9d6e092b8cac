#!/usr/bin/env python3
# =============================================================================
# views_check_signoff.py : views against the sign-off run of the layout
# =============================================================================

import argparse
import hashlib
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--view", required=True, help="GDS of the views")
parser.add_argument("--layout", required=True, help="GDS that the sign-off reads")
parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
parser.add_argument("--power-run", required=True, help="folder of the sign-off's power run that the views read")
parser.add_argument("--power", required=True, help="workload power of the views at the typical corner")
parser.add_argument("--count", required=True, help="SRAM access count of the power run's window")
options = parser.parse_args()

# The views' typical workload power is computed apart from the sign-off's own,
# from another extraction and with the top's output loads left out.
POWER_TOLERANCE = 0.03

# The count must have been made from the figures of this sign-off run.
COUNT_TOLERANCE = 1e-6

failed = False

def verdict(name, problems, text):
    global failed
    if problems:
        failed = True
        print(f"FAIL {name} {'; '.join(problems[:10])}")
    else:
        print(f"PASS {name} {text}")

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()

def load_json(path, problems):
    try:
        with open(path) as source:
            return json.load(source)
    except (OSError, ValueError) as error:
        problems.append(f"{path} cannot be read: {error}")
        return None

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

problems = []
hashes = {}
for path in (options.view, options.layout):
    if os.path.isfile(path):
        hashes[path] = sha256(path)
    else:
        problems.append(f"{path} is missing")
if not problems and hashes[options.view] != hashes[options.layout]:
    problems.append(f"{options.view} has SHA-256 {hashes[options.view][:16]}...,"
                    f" {options.layout} {hashes[options.layout][:16]}...")
verdict("gds_copy", problems,
        f"{os.path.basename(options.view)} has the bytes of {options.layout}"
        f" (SHA-256 {hashes.get(options.view, '')[:16]}...)")

# The file that the sign-off reads may have been streamed again since it ran:
# its record holds the SHA-256 of each input as it was judged.
problems = []
report_path = os.path.join(options.signoff, "report.json")
report = load_json(report_path, problems)
layout_key = os.path.relpath(options.layout)
if report is not None:
    judged = report.get("inputs", {}).get(layout_key)
    if judged is None:
        problems.append(f"{report_path} records no input {layout_key}")
    elif options.layout in hashes and judged != hashes[options.layout]:
        problems.append(f"the sign-off judged {layout_key} with SHA-256 {judged[:16]}...,"
                        f" the file now has {hashes[options.layout][:16]}...")
    if report.get("verdict") != "PASS":
        problems.append(f"the sign-off verdict in {report_path} is {report.get('verdict')}")
verdict("gds_signoff", problems,
        f"the sign-off in {options.signoff} judged these bytes (verdict {report and report.get('verdict')})")

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The power run is a power-only run of the sign-off, whose verdict stays
# partial, so only its power check must have passed.
problems = []
power = load_json(options.power, problems)
count = load_json(options.count, problems)
power_path = os.path.join(options.power_run, "report.json")
power_report = load_json(power_path, problems)
figures = {}
if power_report is not None:
    checks = power_report.get("checks", {})
    power_check = checks.get("power", {}) if isinstance(checks, dict) else {}
    figures = power_check.get("figures", {})
    if not figures:
        problems.append(f"{power_path} holds no figures of the power check")
    if power_check.get("status") != "pass":
        problems.append(f"the power check in {power_path} is {power_check.get('status')}")

# The sign-off's figures take the SRAM accesses from the pins' duties, so the
# views are held against them with the count's correction of that corner.
correction = counted = None
fill_mw = 0.0
if power is not None and count is not None:
    corner = power.get("corner")
    if count.get("window") != "sustained":
        problems.append(f"{options.count} counts the {count.get('window')} window, not the sustained one")
    if count.get("power_corner") != corner:
        problems.append(f"{options.count} corrects the power at {count.get('power_corner')}, the views' at {corner}")
    corners = count.get("corners")
    correction = corners.get(corner, {}).get("correction_mw") if isinstance(corners, dict) else None
    counted = count.get("counted_mw")
    fill_mw = count.get("fill_mw") or 0.0
    if isinstance(count.get("counted_fill_mw"), (int, float)):
        counted = count["counted_fill_mw"]
    if not isinstance(correction, (int, float)) or not isinstance(counted, (int, float)):
        problems.append(f"{options.count} gives no counted_mw and {corner} correction_mw")
        correction = counted = None
    elif abs(power.get("correction_w", 0.0) * 1e3 - correction) > 1e-9:
        problems.append(f"the views carry a correction of {power.get('correction_w', 0.0) * 1e3:+.4f} mW,"
                        f" the count {correction:+.4f} mW")
    reported = figures.get("power_mw", {}).get("value")
    if not isinstance(reported, (int, float)) or reported <= 0:
        problems.append(f"no figure power_mw in the power check of {power_path}")
    elif not isinstance(count.get("reported_mw"), (int, float)) \
            or abs(count["reported_mw"] - reported) > COUNT_TOLERANCE * reported:
        problems.append(f"{options.count} was counted against a power run of {count.get('reported_mw')} mW,"
                        f" {options.power_run} reports {reported:.6g} mW")

lines = []
if power is not None and figures and correction is not None:
    for name, ours, added in (("internal_power_mw", power["internal_w"] * 1e3, correction),
                              ("switching_power_mw", power["switching_w"] * 1e3, fill_mw),
                              ("leakage_power_mw", power["leakage_w"] * 1e3, 0.0)):
        theirs = figures.get(name, {}).get("value")
        if not isinstance(theirs, (int, float)) or theirs <= 0:
            problems.append(f"no figure {name} in the power check of {power_path}")
            continue
        theirs += added
        if abs(ours - theirs) > POWER_TOLERANCE * theirs:
            problems.append(f"{name} {ours:.4g} in the views, {theirs:.4g} in the power run")
        lines.append(f"{name.replace('_mw', '')} {ours:.4g} against {theirs:.4g}")
    ours = (power["internal_w"] + power["switching_w"] + power["leakage_w"]) * 1e3
    if abs(ours - counted) > POWER_TOLERANCE * counted:
        problems.append(f"power_mw {ours:.4g} in the views, {counted:.4g} counted")
    lines.append(f"power {ours:.4g} against {counted:.4g}")
verdict("power_signoff", problems,
        f"typical workload power of the views within {POWER_TOLERANCE:.0%} of the power run's in {options.power_run}"
        f" with the SRAM accesses counted ({correction if correction is not None else 0.0:+.3f} mW on internal"
        f" power) and the metal fill's power ({fill_mw:+.3f} mW on switching power), mW: "
        + ", ".join(lines))

sys.exit(1 if failed else 0)
