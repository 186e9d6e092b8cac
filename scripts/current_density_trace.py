#!/usr/bin/env python3
# =============================================================================
# current_density_trace.py : worst supply segments and their cells
# =============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_current_density as density  # noqa: E402

SUPPLY_VOLTS = 1.2

# Via stacks of a rail land on the rail or on a cell pin beside it (um)
STACK_REACH = 1.2


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_instance_power(path):
    if not os.path.isfile(path):
        raise density.Failure(f"no instance power {path}")
    power = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise density.Failure(f"{path} has an unknown header: {' '.join(header)[:80]}")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise density.Failure(f"{path} line {number} has {len(fields)} fields")
            try:
                power[fields[0]] = float(fields[-1])
            except ValueError:
                raise density.Failure(f"{path} line {number} does not parse: {line[:80]}")
    if not power:
        raise density.Failure(f"{path} lists no instance")
    return power


def cell_boxes(components, macros, units):
    names, masters, boxes = [], [], []
    for master, placed in components.items():
        if master not in macros:
            raise density.Failure(f"no LEF macro {master}")
        width, height = macros[master]["size"]
        for name, x, y, orient in placed:
            across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
            names.append(name)
            masters.append(master)
            boxes.append((x / units, y / units, x / units + across, y / units + up))
    return names, masters, np.array(boxes)


# -----------------------------------------------------------------------------
# Segments of one rail
# -----------------------------------------------------------------------------

def rail_segments(path, net, layer, units, metals, geometries):
    if layer not in density.METAL_LIMITS or layer == metals[-1]:
        raise density.Failure(f"{layer} is no metal with a limit and a via layer above it")
    codes_0, codes_1, points, currents = density.read_currents(path, units, metals)
    code = metals.index(layer)
    wires = np.flatnonzero((codes_0 == code) & (codes_1 == code))
    stacks = np.flatnonzero((codes_0 == code) & (codes_1 == code + 1))
    if len(wires) == 0:
        raise density.Failure(f"{path} has no {layer} segment")
    if (net, layer) not in geometries:
        raise density.Failure(f"the DEF gives {net} no {layer} shape")
    geometry = geometries[net, layer]
    widths = density.wire_widths(points[wires], geometry)
    across = widths == 0
    widths[across] = density.union_widths(points[wires[across]], geometry)
    if (widths == 0).any():
        raise density.Failure(f"{int((widths == 0).sum())} {layer} segments of {path} match no shape")
    widths = widths / units
    limits = np.array([density.metal_limit(layer, width) for width in widths])
    stack_table = np.column_stack([points[stacks, 0] / units, points[stacks, 1] / units, currents[stacks]])
    return points[wires] / units, currents[wires], widths, limits, currents[wires] / limits, stack_table


# A rail segment lies on the edge of the cells of both rows, so edges count.
def cells_at(segment, boxes, touch=0.001):
    low_x, high_x = sorted(segment[[0, 2]])
    low_y, high_y = sorted(segment[[1, 3]])
    low_x, low_y, high_x, high_y = low_x - touch, low_y - touch, high_x + touch, high_y + touch
    return np.flatnonzero((boxes[:, 0] < high_x) & (boxes[:, 2] > low_x)
                          & (boxes[:, 1] < high_y) & (boxes[:, 3] > low_y))


# Load and via stacks on either side of a segment, along the rail it leaves
def row_balance(segment, cells, masters, boxes, load, stacks):
    if len(cells) == 0:
        return None
    edges = boxes[cells][:, [1, 3]].ravel()
    rail = edges[np.argmin(np.minimum(np.abs(edges - segment[1]), np.abs(edges - segment[3])))]
    middle = (segment[0] + segment[2]) / 2
    on_rail = (np.abs(boxes[:, 1] - rail) < 0.005) | (np.abs(boxes[:, 3] - rail) < 0.005)
    west = on_rail & ((boxes[:, 0] + boxes[:, 2]) / 2 < middle)
    east = on_rail & ~west
    decap = np.array([master.startswith("sg13g2_decap") for master in masters])
    near = np.abs(stacks[:, 1] - rail) <= STACK_REACH
    sides = []
    for side, stack_side in ((west, stacks[:, 0] < middle), (east, stacks[:, 0] >= middle)):
        sides.append((int(side.sum()), int((side & decap).sum()), float(load[side].sum()),
                      int((near & stack_side).sum()), float(stacks[near & stack_side, 2].sum())))
    return rail, sides


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", required=True, nargs="+", help="tech, cell and SRAM LEFs")
    parser.add_argument("--ir", required=True, help="folder of one static IR analysis")
    parser.add_argument("--power", required=True, help="instance power table of a run at the same load")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--layer", default="Metal1")
    parser.add_argument("--top", type=int, default=10, help="worst segments listed per rail")
    parser.add_argument("--at", nargs=2, type=float, action="append", default=[], metavar=("X", "Y"),
                        help="also list the segments with both ends within --reach of this point (um)")
    parser.add_argument("--reach", type=float, default=2.0)
    parser.add_argument("--shares", nargs="+", type=float, default=[20.0, 25.0],
                        help="count the segments above these shares of the limit (%%)")
    options = parser.parse_args()

    try:
        for net in options.nets:
            path = os.path.join(options.ir, f"{net}.current.csv")
            if not os.path.isfile(path):
                raise density.Failure(f"no current file {path}")
        power = read_instance_power(options.power)
        layers, pitches, macros = density.read_lefs(options.lef)
        units, vias, components, pin_shapes, wires, placements, connections = density.read_def(
            options.def_path, options.nets)
        metals, cut_between, shapes, via_sites = density.build_geometry(
            options.nets, layers, units, vias, components, pin_shapes, wires, placements, connections, macros)
        geometries = {key: density.Geometry(rects, bucket=2 * units) for key, rects in shapes.items()}
        names, masters, boxes = cell_boxes(components, macros, units)
        load = np.array([power.get(name.replace("\\", ""), 0.0) for name in names]) / SUPPLY_VOLTS * 1e3
        matched = sum(name.replace("\\", "") in power for name in names)
        if matched < len(power) // 2:
            raise density.Failure(f"only {matched} of {len(power)} instances of {options.power} are in the DEF")

        rails = []
        for net in options.nets:
            path = os.path.join(options.ir, f"{net}.current.csv")
            ends, currents, widths, limits, shares, stacks = rail_segments(
                path, net, options.layer, units, metals, geometries)
            picked = {int(index): "worst" for index in np.argsort(-shares)[:options.top]}
            for x, y in options.at:
                near = np.flatnonzero((np.abs(ends[:, [0, 2]] - x) <= options.reach).all(axis=1)
                                      & (np.abs(ends[:, [1, 3]] - y) <= options.reach).all(axis=1))
                for index in near[np.argsort(-shares[near])]:
                    picked.setdefault(int(index), f"near ({x:.2f}, {y:.2f})")
            rows = []
            for index, why in picked.items():
                cells = cells_at(ends[index], boxes)
                balance = row_balance(ends[index], cells, masters, boxes, load, stacks)
                rows.append((why, ends[index], currents[index], widths[index], limits[index], shares[index],
                             cells, balance))
            counts = [int((shares > share / 100).sum()) for share in options.shares]
            rails.append((net, len(shares), counts, rows))
    except density.Failure as failure:
        print(f"FAIL current_density_trace {failure}")
        return 1

    # Segments
    print(f"{'rail':<4} {'share':>7} {'mA':>7} {'width':>6} {'limit':>6}  {'segment (um)':<44} cells (own mA)")
    for net, total, counts, rows in rails:
        for why, ends, current, width, limit, share, cells, balance in rows:
            where = "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*ends)
            owners = ", ".join(f"{names[cell]} {masters[cell]} ({load[cell]:.4f})" for cell in cells) or "rail only"
            print(f"{net:<4} {100 * share:>6.2f}% {current:>7.4f} {width:>6.3f} {limit:>6.3f}  {where:<44} "
                  f"{owners}  [{why}]")

    # Rows of the worst segments
    print()
    print(f"{'rail':<4} {'row y':>8} {'side':<5} {'cells':>6} {'decaps':>7} {'load mA':>8} "
          f"{'stacks':>7} {'stack mA':>9}   segment")
    shown = set()
    for net, total, counts, rows in rails:
        for why, ends, current, width, limit, share, cells, balance in rows:
            if balance is None or (net, balance[0], why) in shown:
                continue
            shown.add((net, balance[0], why))
            rail, sides = balance
            for side, (count, decaps, side_load, stack_count, stack_current) in zip(("west", "east"), sides):
                print(f"{net:<4} {rail:>8.2f} {side:<5} {count:>6} {decaps:>7} {side_load:>8.4f} "
                      f"{stack_count:>7} {stack_current:>9.4f}   ({ends[0]:.3f}, {ends[1]:.3f})")

    # Population
    print()
    for net, total, counts, rows in rails:
        above = ", ".join(f"{count} above {share:g}%" for count, share in zip(counts, options.shares))
        print(f"{net}: {total} {options.layer} segments, {above}")
    print(f"Stack currents are the {options.layer} to next-layer via segments within {STACK_REACH} um of the "
          f"row, as magnitudes. Loads are the instance powers at {SUPPLY_VOLTS} V.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
