#!/usr/bin/env python3
# =============================================================================
# pair_gds.py : two abutted blocks and their density windows
# =============================================================================

import argparse
import sys
import time

import klayout.db as db

# Drawing and filler of each layer, as the kit's density deck joins them
WINDOW_LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
                 ("Metal5", 67), ("TopMetal1", 126)]
DRAWING = 0
FILLER  = 22

WINDOW_UM = 800.0
STEP_UM   = 400.0


def window_starts(low, high, size, step):
    """Window origins along one axis: a regular step from the low edge, and
    one more aligned to the high edge where the step does not reach it."""
    starts = []
    start = low
    while start + size <= high:
        starts.append(start)
        start += step
    if not starts:
        return [low]
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


def layer_region(layout, cell, layer):
    region = db.Region()
    for datatype in (DRAWING, FILLER):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(cell.begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description="Place two blocks side by side and report window densities.")
    parser.add_argument("input", help="the block's layout")
    parser.add_argument("output", help="the pair's layout")
    parser.add_argument("--cell", default="nettle_pse")
    parser.add_argument("--top", default="nettle_pse_pair")
    parser.add_argument("--pitch", type=float, default=3274.08, help="instance pitch in um")
    arguments = parser.parse_args()

    # Pair layout
    layout = db.Layout()
    layout.read(arguments.input)
    block = layout.cell(arguments.cell)
    if block is None:
        sys.exit(f"{arguments.input} holds no cell {arguments.cell}")
    if layout.cell(arguments.top) is not None:
        sys.exit(f"{arguments.input} already holds a cell {arguments.top}")
    pitch = round(arguments.pitch / layout.dbu)
    outline = block.bbox()
    if outline.width() > pitch:
        sys.exit(f"{arguments.cell} is {outline.width() * layout.dbu:.3f} um wide, over the pitch of {arguments.pitch} um")

    pair = layout.create_cell(arguments.top)
    offsets = [0, pitch]
    for offset in offsets:
        pair.insert(db.CellInstArray(block.cell_index(), db.Trans(offset, 0)))
    layout.write(arguments.output)

    bounds = pair.bbox()
    seam = (outline.right, pitch + outline.left)
    print(f"{arguments.top}: two {arguments.cell} at a pitch of {arguments.pitch:.2f} um, "
          f"bounding box {pair.dbbox()}, seam at x = {seam[0] * layout.dbu:.2f} to {seam[1] * layout.dbu:.2f} um")

    # Windows over the pair's bounding box
    size = round(WINDOW_UM / layout.dbu)
    step = round(STEP_UM / layout.dbu)
    windows = [db.Box(x, y, x + size, y + size)
               for y in window_starts(bounds.bottom, bounds.top, size, step)
               for x in window_starts(bounds.left, bounds.right, size, step)]
    crossing = [window.left < seam[0] and window.right > seam[1] for window in windows]

    # The instances do not overlap, so the merged area of a window is the sum
    # of the parts of each instance. Region.area(box) is no exact clip, so
    # every part is cut out with a boolean.
    densities = {}
    for name, layer in WINDOW_LAYERS:
        started = time.time()
        region = layer_region(layout, block, layer)
        densities[name] = []
        for window in windows:
            parts = [window.moved(-offset, 0) for offset in offsets]
            area = sum((region & db.Region(part)).area() for part in parts if part.overlaps(outline))
            densities[name].append(area / window.area())
        print(f"{name}: {region.count()} merged polygons, {time.time() - started:.0f} s", file=sys.stderr)

    # Window table
    names = [name for name, _ in WINDOW_LAYERS]
    print()
    print(f"Density of Metal1 to TopMetal1 (drawing and filler) in every {WINDOW_UM:.0f} x {WINDOW_UM:.0f} um "
          f"window at a {STEP_UM:.0f} um step, {len(windows)} windows, in %")
    print()
    print(f"{'window (x, y) um':<22}" + "".join(f"{name:>10}" for name in names) + "  seam")
    for index, window in enumerate(windows):
        origin = f"({window.left * layout.dbu:.2f}, {window.bottom * layout.dbu:.2f})"
        print(f"{origin:<22}" + "".join(f"{100 * densities[name][index]:10.2f}" for name in names)
              + ("  crossed" if crossing[index] else ""))

    print()
    print(f"{'lowest window':<22}" + "".join(f"{name:>26}" for name in names))
    for label, chosen in (("of all windows", [True] * len(windows)), ("across the seam", crossing)):
        cells = []
        for name in names:
            candidates = [index for index in range(len(windows)) if chosen[index]]
            if not candidates:
                cells.append(f"{'none':>26}")
                continue
            lowest = min(candidates, key=lambda index: densities[name][index])
            window = windows[lowest]
            cells.append(f"{100 * densities[name][lowest]:.2f} ({window.left * layout.dbu:.2f}, "
                         f"{window.bottom * layout.dbu:.2f})".rjust(26))
        print(f"{label:<22}" + "".join(cells))


if __name__ == "__main__":
    main()
