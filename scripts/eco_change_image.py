#!/usr/bin/env python3
# =============================================================================
# eco_change_image.py : picture of the wires that the spare change draws
# =============================================================================

import argparse
import json
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_spares  # noqa: E402

LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "cells": (1, 0), "spares": (2, 0)}
COLOURS = {"Metal1": 0x3060ff, "Metal2": 0xff3030, "Metal3": 0x30c030, "cells": 0x808080, "spares": 0xffd000}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    start = eco_spares.Def(args.start, nets_only=True)
    change = eco_spares.Def(args.change)
    eco_spares.load_vias(change, args.lef)
    _, sizes = eco_spares.lef_pins(args.cell_lef)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("change")
    index = {name: layout.layer(number, datatype) for name, (number, datatype) in LAYERS.items()}

    # Drawn shapes: every route statement of a changed net that release 1.3 lacks
    changed = {entry["to"] for entry in plan["changes"]} | {branch["net"] for branch in plan["branches"]}
    changed |= set(plan["routed"])
    xs, ys = [], []
    for name in changed:
        old = set(start.nets[name].routes) if name in start.nets else set()
        for route in change.nets[name].routes:
            if route in old:
                continue
            for shape in eco_spares.route_shapes(route)[1]:
                if shape[0] == "box" and shape[1] in index:
                    x1, y1, x2, y2 = shape[2]
                    top.shapes(index[shape[1]]).insert(db.Box(x1, y1, x2, y2))
                    xs += [x1, x2]
                    ys += [y1, y2]

    # Cells around the change, the spares in use highlighted
    used = {eco_spares.plain(cell) for cell in plan.get("spares", [])}
    for change_entry in plan["changes"]:
        used.add(eco_spares.plain(change_entry["pin"].rsplit("/", 1)[0]))
    box = (min(xs) - 20000, min(ys) - 20000, max(xs) + 20000, max(ys) + 20000)
    for name, (master, x, y, _) in change.components.items():
        if master not in sizes or not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
            continue
        width, height = sizes[master]
        layer = index["spares"] if name in used else index["cells"]
        top.shapes(layer).insert(db.Box(x, y, x + width, y + height))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for name, (number, datatype) in LAYERS.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}"
        props.fill_color = COLOURS[name]
        props.frame_color = COLOURS[name]
        props.dither_pattern = 0 if name in ("Metal2", "Metal3", "spares") else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(box[0] / 1000, box[1] / 1000, box[2] / 1000, box[3] / 1000))
    view.save_image(args.output, 1400, int(1400 * (box[3] - box[1]) / (box[2] - box[0])))
    print(f"eco_change_image: {args.output}, {(box[2] - box[0]) / 1000:.0f} x {(box[3] - box[1]) / 1000:.0f} um")


if __name__ == "__main__":
    main()
