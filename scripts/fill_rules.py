#!/usr/bin/env python3
# =============================================================================
# fill_rules.py : the block's metal fill rules, derived from the kit's
# =============================================================================
"""Write the fill rules of the block from the kit's fill rules file.

The kit's file fills every metal up to the outline, TopMetal2 among them.
The block fills its own layers only: TopMetal2 belongs to the top, whose
straps cross every instance, so it is dropped. Each kept layer keeps the
kit's shapes and spacings, and keeps its fill clear of the outline by the
kit's fill-to-metal spacing of that layer, so that a neighbour's shapes
that abut the outline see the block's fill no nearer than its own wires do.
Where the kit's pattern cannot reach a layer's minimum density, three
options change that layer's rule: --fill-space sets the spacing between fill
shapes, --metal-space the spacing from fill to other metal (the band at the
outline keeps the kit's value), and --shapes adds smaller shapes that fill
the gaps where the kit's shape does not fit, each turned like the kit's.

A second file, FILL_TABLE, lists each kept layer with its fill-to-metal
spacing and its band at the outline, for the fill step's keep-outs.

Usage: fill_rules.py KIT_FILL_JSON --output RULES_JSON --table FILL_TABLE [--drop LAYER ...]
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("kit", help="the kit's fill rules (JSON)")
    parser.add_argument("--output", required=True, help="derived rules file")
    parser.add_argument("--table", required=True, help="layer, spacing and band, one layer a line")
    parser.add_argument("--drop", nargs="*", default=["TopMetal2"],
                        help="layers that the block leaves to the top")
    parser.add_argument("--fill-space", nargs="*", default=[], metavar="LAYER=UM",
                        help="spacing between fill shapes on a layer, in place of the kit's")
    parser.add_argument("--metal-space", nargs="*", default=[], metavar="LAYER=UM",
                        help="spacing from fill to other metal on a layer, in place of the kit's")
    parser.add_argument("--shapes", nargs="*", default=[], metavar="LAYER=LxW,LxW",
                        help="smaller shapes after the kit's, long side first")
    parser.add_argument("--layers", nargs="*", default=None,
                        help="layers to keep; default every layer of the kit's file but the dropped ones")
    args = parser.parse_args()

    with open(args.kit) as handle:
        kit = json.load(handle)
    layers = kit.get("layers")
    if not isinstance(layers, dict) or not layers:
        sys.exit(f"fill_rules: {args.kit} has no layers")
    for name in args.drop:
        if name not in layers:
            sys.exit(f"fill_rules: {name} is not a layer of {args.kit}")
    def by_layer(items, read):
        result = {}
        for item in items:
            name, _, value = item.partition("=")
            try:
                result[name] = read(value)
            except ValueError:
                sys.exit(f"fill_rules: unread setting {item}")
        return result

    def read_shapes(value):
        shapes = []
        for shape in value.split(","):
            long_side, short_side = (float(part) for part in shape.split("x"))
            if short_side > long_side:
                raise ValueError(shape)
            shapes.append((long_side, short_side))
        return shapes

    spaces = by_layer(args.fill_space, float)
    metal_spaces = by_layer(args.metal_space, float)
    extra_shapes = by_layer(args.shapes, read_shapes)
    kept = {}
    for name, rule in layers.items():
        if name in args.drop or (args.layers is not None and name not in args.layers):
            continue
        shape = rule.get("non-opc")
        if not shape or "space_to_non_fill" not in shape:
            sys.exit(f"fill_rules: {name} in {args.kit} has no non-opc shape with space_to_non_fill")
        rule = json.loads(json.dumps(rule))
        rule["space_to_outline"] = shape["space_to_non_fill"]
        if name in spaces:
            rule["non-opc"]["space_to_fill"] = spaces.pop(name)
        if name in metal_spaces:
            rule["non-opc"]["space_to_non_fill"] = metal_spaces.pop(name)
        if name in extra_shapes:
            shape = rule["non-opc"]
            if len(shape["width"]) != 1 or len(shape["height"]) != 1:
                sys.exit(f"fill_rules: {name} has more than one shape in {args.kit}")
            across = shape["width"][0] >= shape["height"][0]
            for long_side, short_side in extra_shapes.pop(name):
                shape["width"].append(long_side if across else short_side)
                shape["height"].append(short_side if across else long_side)
        kept[name] = rule
    for left in (spaces, metal_spaces, extra_shapes):
        if left:
            sys.exit(f"fill_rules: no kept layer {', '.join(sorted(left))} for a setting")
    if args.layers is not None:
        missing = sorted(set(args.layers) - set(kept))
        if missing:
            sys.exit(f"fill_rules: no rule kept for {', '.join(missing)}")
    derived = {key: value for key, value in kit.items() if key != "layers"}
    derived["layers"] = kept
    with open(args.output, "w") as handle:
        json.dump(derived, handle, indent=2)
        handle.write("\n")
    with open(args.table, "w") as handle:
        for name, rule in kept.items():
            handle.write(f"{name} {rule['non-opc']['space_to_non_fill']} {rule['space_to_outline']}\n")
    for name, rule in kept.items():
        shape = rule["non-opc"]
        print(f"FILL_RULE {name} width {shape['width']} height {shape['height']} "
              f"space_to_fill {shape['space_to_fill']} space_to_non_fill {shape['space_to_non_fill']} "
              f"space_to_outline {rule['space_to_outline']}")


if __name__ == "__main__":
    main()
