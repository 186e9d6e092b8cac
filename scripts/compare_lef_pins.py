#!/usr/bin/env python3
# =============================================================================
# compare_lef_pins.py : pin blocks of two macro abstracts
# =============================================================================

import argparse
import re
import sys

PIN = re.compile(r"^\s*PIN\s+(\S+)")
END = re.compile(r"^\s*END\s+(\S+)")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)")
RECT = re.compile(r"^\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")
FIELD = re.compile(r"^\s*(DIRECTION|USE|SHAPE)\s+(\S+)\s*;")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")


def read_pins(path):
    pins = {}
    size = None
    current = None
    layer = None
    with open(path) as handle:
        for line in handle:
            if size is None and (match := SIZE.match(line)):
                size = (match.group(1), match.group(2))
            if current is None:
                if match := PIN.match(line):
                    current = match.group(1)
                    pins[current] = {"fields": {}, "shapes": []}
                    layer = None
                continue
            if (match := END.match(line)) and match.group(1) == current:
                pins[current]["shapes"].sort()
                current = None
                continue
            if match := FIELD.match(line):
                pins[current]["fields"][match.group(1)] = match.group(2)
            elif match := LAYER.match(line):
                layer = match.group(1)
            elif match := RECT.match(line):
                rect = tuple(round(float(value), 4) for value in match.groups())
                pins[current]["shapes"].append((layer, rect))
    if not pins:
        print(f"FAIL lef_pins {path} has no PIN block")
        sys.exit(1)
    return size, pins


def main():
    parser = argparse.ArgumentParser(description="Compare the pin blocks of two LEF abstracts.")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first_size, first = read_pins(args.first)
    second_size, second = read_pins(args.second)

    faults = []
    if first_size != second_size:
        faults.append(f"macro size {first_size} against {second_size}")
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            faults.append(f"pin {name} only in {args.first if name in first else args.second}")
            continue
        if first[name]["fields"] != second[name]["fields"]:
            faults.append(f"pin {name} fields {first[name]['fields']} against {second[name]['fields']}")
        if first[name]["shapes"] != second[name]["shapes"]:
            faults.append(f"pin {name} shapes differ ({len(first[name]['shapes'])} and "
                          f"{len(second[name]['shapes'])} rectangles)")

    shapes = sum(len(pin["shapes"]) for pin in first.values())
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"FAIL lef_pins {len(faults)} differences between {args.first} and {args.second}")
        sys.exit(1)
    print(f"PASS lef_pins {len(first)} pins and {shapes} rectangles equal in direction, use, layer and position, "
          f"macro size {first_size[0]} x {first_size[1]} um")


if __name__ == "__main__":
    main()
