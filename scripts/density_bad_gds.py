#!/usr/bin/env python3
# =============================================================================
# density_bad_gds.py : wrong layouts for the own density check
# =============================================================================

import argparse
import sys

import klayout.db as db

FILL_LAYERS    = [8, 10, 30, 50, 67, 126]
FILL_DATATYPE  = 22
CHIP_LAYER     = (134, 22)
CHIP_BOX_UM    = 10.0


def remove_fill(layout, top):
    removed = 0
    for layer in FILL_LAYERS:
        index = layout.find_layer(layer, FILL_DATATYPE)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            removed += 1
            shapes.next()
        layout.clear_layer(index)
    if not removed:
        sys.exit(f"no filler shape on {', '.join(f'{layer}/{FILL_DATATYPE}' for layer in FILL_LAYERS)} to remove")
    print(f"removed {removed} filler shapes of {len(FILL_LAYERS)} layers in every cell")


def add_chip_box(layout, top):
    die = top.dbbox()
    centre = die.center()
    half = CHIP_BOX_UM / 2
    box = db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
    top.shapes(layout.layer(*CHIP_LAYER)).insert(box)
    print(f"added {box} on {CHIP_LAYER[0]}/{CHIP_LAYER[1]} in {top.name}")


def main():
    parser = argparse.ArgumentParser(description="Write a wrong copy of the block's layout.")
    parser.add_argument("mode", choices=["unfilled", "topmetal2"],
                        help="unfilled: every filler of Metal1 to TopMetal1 removed, "
                             "topmetal2: a 10 um box on TopMetal2 in the top cell")
    parser.add_argument("input", help="the filled layout")
    parser.add_argument("output", help="the wrong copy")
    parser.add_argument("--top", default="nettle_pse")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"{arguments.input} holds no cell {arguments.top}")

    if arguments.mode == "unfilled":
        remove_fill(layout, top)
    else:
        add_chip_box(layout, top)
    layout.write(arguments.output)


if __name__ == "__main__":
    main()
