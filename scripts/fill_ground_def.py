#!/usr/bin/env python3
# =============================================================================
# fill_ground_def.py : a DEF whose metal fill is drawn as ground shapes
# =============================================================================
"""Copy a DEF with its FILLS section moved into the ground net's special wiring.

The sign-off's extractor leaves a DEF's FILLS section out of every net's
capacitance, and counts the shapes of special nets. In the copy, each fill
rectangle is a shape of the ground net, so the extractor counts it as
grounded metal: every wire near fill gets the capacitance that it would see
if the fill were tied to ground, which is no less than what floating fill
gives. The copy is used for extraction only. With --drop the copy holds no
fill at all, which the extractor reads as the sign-off reads the layout.

Usage: fill_ground_def.py IN.def --output OUT.def [--net VSS | --drop]
"""

import argparse
import re
import sys

RECT = re.compile(r"^\s*- LAYER (\S+)(?: \+ MASK \d+)?(?: \+ OPC)? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_in")
    parser.add_argument("--output", required=True)
    parser.add_argument("--net", default="VSS", help="ground net of the special wiring")
    parser.add_argument("--drop", action="store_true", help="leave the fill out")
    args = parser.parse_args()

    with open(args.def_in) as handle:
        lines = handle.read().split("\n")

    # The FILLS section: each line a rectangle, none left unread.
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^FILLS \d+ ;", line))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END FILLS"))
    except StopIteration:
        sys.exit(f"fill_ground_def: {args.def_in} has no FILLS section")
    declared = int(lines[start].split()[1])
    rects = []
    for line in lines[start + 1:end]:
        match = RECT.match(line)
        if not match:
            sys.exit(f"fill_ground_def: unread fill line: {line.strip()}")
        rects.append(match.groups())
    if len(rects) != declared:
        sys.exit(f"fill_ground_def: FILLS declares {declared} shapes and holds {len(rects)}")
    body = lines[:start] + lines[end + 1:]
    if args.drop:
        with open(args.output, "w") as handle:
            handle.write("\n".join(body))
        print(f"FILL_GROUND {len(rects)} fill shapes left out")
        return

    # The ground net in SPECIALNETS, up to the semicolon that ends it.
    try:
        special = next(i for i, line in enumerate(body) if re.match(r"^SPECIALNETS \d+ ;", line))
        first = next(i for i in range(special, len(body))
                     if re.match(rf"^\s*- {re.escape(args.net)}\b", body[i]) or body[i].startswith("END SPECIALNETS"))
    except StopIteration:
        sys.exit(f"fill_ground_def: {args.def_in} has no SPECIALNETS section")
    if body[first].startswith("END SPECIALNETS"):
        sys.exit(f"fill_ground_def: no special net {args.net}")
    last = next(i for i in range(first, len(body)) if body[i].rstrip().endswith(";"))
    closing = body[last].rstrip()
    added = [f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in rects]
    body[last] = closing[:-1].rstrip()
    body[last + 1:last + 1] = added + ["      ;"]

    with open(args.output, "w") as handle:
        handle.write("\n".join(body))
    print(f"FILL_GROUND {len(rects)} fill shapes drawn as shapes of {args.net}")


if __name__ == "__main__":
    main()
