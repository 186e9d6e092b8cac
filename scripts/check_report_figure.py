#!/usr/bin/env python3
# =============================================================================
# check_report_figure.py : one sign-off figure against an upper limit
# =============================================================================

import argparse
import json
import math
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a sign-off run")
parser.add_argument("--name", required=True, help="check name in the verdict line")
parser.add_argument("--figure", required=True)
parser.add_argument("--max", type=float, required=True)
parser.add_argument("--unit", default="")
options = parser.parse_args()

def fail(reason):
    print(f"FAIL {options.name} {reason}")
    sys.exit(1)

# Report
try:
    with open(options.report) as source:
        report = json.load(source)
except (OSError, ValueError) as error:
    fail(f"{options.report} is not readable: {error}")

figures = report.get("figures") if isinstance(report, dict) else None
if not isinstance(figures, dict) or options.figure not in figures:
    fail(f"{options.report} holds no figure {options.figure}")

# A figure of true or false would pass as 1 or 0, so only numbers are taken.
value = figures[options.figure]
if isinstance(value, bool) or not isinstance(value, (int, float, str)):
    fail(f"{options.figure} is {value!r}, no number")
try:
    value = float(value)
except ValueError:
    fail(f"{options.figure} is {value!r}, no number")
if not math.isfinite(value):
    fail(f"{options.figure} is {value}")

# Verdict
unit = f" {options.unit}" if options.unit else ""
text = f"{options.figure} {value:.3f}{unit} against at most {options.max:g}{unit}, {options.report}"
if value > options.max:
    fail(text)
print(f"PASS {options.name} {text}")
