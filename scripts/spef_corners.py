#!/usr/bin/env python3
# =============================================================================
# spef_corners.py : a nominal SPEF scaled to the corners
# =============================================================================
"""Write one copy of a nominal SPEF for each corner, with its capacitance scaled.

The sign-off extracts once with the kit's nominal rules and times each corner
with every capacitance scaled: its slow corner's SPEF carries *C_UNIT 1.12 PF
and its fast corner's 0.88 PF, with resistance unchanged. The copies here
change that one line in the same way.

Usage: spef_corners.py NOMINAL.spef --scales NAME SCALE [NAME SCALE ...] --prefix PREFIX
writes PREFIX_NAME.spef for each corner.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("--scales", nargs="+", required=True, metavar="NAME SCALE")
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()

    with open(args.spef) as handle:
        text = handle.read()
    units = re.findall(r"^\*C_UNIT (\S+) (\S+)$", text, re.M)
    if len(units) != 1:
        sys.exit(f"spef_corners: {args.spef} holds {len(units)} C_UNIT lines, not one")
    value, unit = units[0]
    if "*D_NET" not in text:
        sys.exit(f"spef_corners: {args.spef} holds no net")
    if len(args.scales) % 2:
        sys.exit(f"spef_corners: unread scales {' '.join(args.scales)}")
    for name, scale in zip(args.scales[0::2], args.scales[1::2]):
        try:
            scale = float(scale)
        except ValueError:
            sys.exit(f"spef_corners: unread scale {scale} of {name}")
        path = f"{args.prefix}_{name}.spef"
        scaled = f"*C_UNIT {float(value) * scale:g} {unit}"
        with open(path, "w") as handle:
            handle.write(re.sub(r"^\*C_UNIT \S+ \S+$", scaled, text, count=1, flags=re.M))
        print(f"SPEF_CORNER {name} {scaled} {path}")


if __name__ == "__main__":
    main()
