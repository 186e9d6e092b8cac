#!/usr/bin/env python3
# =============================================================================
# scale_spef.py : every wire capacitance of a SPEF times a factor
# =============================================================================

# The top's metal fill adds capacitance that the block's extraction does not
# hold. Timing the block with every capacitance scaled estimates what fill
# of that weight would take from its slack.

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Scale the capacitances of a SPEF file.")
    parser.add_argument("spef")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    nets = 0
    values = 0
    section = None
    with open(args.spef) as source, open(args.output, "w") as out:
        for line in source:
            if line.startswith("*D_NET"):
                fields = line.split()
                fields[2] = f"{float(fields[2]) * args.factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                section = None
            elif section == "cap" and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
                line = " ".join(fields) + "\n"
                values += 1
            out.write(line)
    if nets == 0 or values == 0:
        print(f"scale_spef: {args.spef} has no *D_NET or *CAP values", file=sys.stderr)
        sys.exit(1)
    print(f"scale_spef: {nets} nets, {values} capacitances times {args.factor}")


if __name__ == "__main__":
    main()
