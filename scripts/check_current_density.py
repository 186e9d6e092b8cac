#!/usr/bin/env python3
# =============================================================================
# check_current_density.py : supply grid currents against the DC limits
# =============================================================================

import argparse
import collections
import os
import sys
import time

import numpy as np

# -----------------------------------------------------------------------------
# DC limits
# -----------------------------------------------------------------------------

# SG13G2 Process Specification, Rev. 1.2, section 2.15, maximum DC current
# densities for 11 years at 105 C. A line of the narrow range carries a fixed
# current, a wider one its width times the density. The tech LEF's
# DCCURRENTDENSITY gives the same densities and cut currents, but without the
# fixed allowance of narrow lines.
#
#   layer          narrow from  up to   fixed    above
#                  (um)         (um)    (mA)     (mA/um)
METAL_LIMITS = {
    "Metal1":     (0.16,        0.36,   0.36,    1.0),
    "Metal2":     (0.20,        0.30,   0.60,    2.0),
    "Metal3":     (0.20,        0.30,   0.60,    2.0),
    "Metal4":     (0.20,        0.30,   0.60,    2.0),
    "Metal5":     (0.20,        0.30,   0.60,    2.0),
    "TopMetal1":  (None,        None,   None,   15.0),
    "TopMetal2":  (None,        None,   None,   16.0),
}

#   cut layer      per cut (mA)
CUT_LIMITS = {
    "Via1":        0.4,
    "Via2":        0.4,
    "Via3":        0.4,
    "Via4":        0.4,
    "TopVia1":     1.4,
    "TopVia2":    10.0,
}


def metal_limit(layer, width):
    low, high, fixed, density = METAL_LIMITS[layer]
    if low is None or width > high:
        return density * width
    # Below the narrow range the section gives no figure, so the density
    # applies, which is the smaller of the two.
    if width < low:
        return density * width
    return fixed


HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
          "Node1 Layer,Node1 X location,Node1 Y location,Current")

# Node pitch of the IR analysis on a metal: ten routing pitches, at most 10 um
NODE_PITCHES = 10
NODE_PITCH_CAP = 10.0


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def lef_tokens(path):
    if not os.path.isfile(path):
        raise Failure(f"no LEF {path}")
    words = []
    with open(path) as source:
        for line in source:
            words.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    return words


def block_end(words, position, name):
    for end in range(position, len(words) - 1):
        if words[end] == "END" and words[end + 1] == name:
            return end
    raise Failure(f"LEF block {name} has no end")


def read_lefs(paths):
    layers = []
    pitches = {}
    macros = {}
    for path in paths:
        words = lef_tokens(path)
        position = 0
        while position < len(words):
            # The kit's tech LEF writes some keywords in mixed case.
            word = words[position].upper()
            if word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                position = block_end(words, position + 1, words[position]) + 2
            elif word in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"):
                name = words[position + 1]
                end = block_end(words, position + 2, name)
                body = words[position + 2:end]
                if word == "LAYER" and "TYPE" in body:
                    kind = body[body.index("TYPE") + 1]
                    if kind in ("ROUTING", "CUT"):
                        layers.append((name, kind))
                    if "PITCH" in body:
                        pitches[name] = float(body[body.index("PITCH") + 1])
                elif word == "MACRO":
                    macros[name] = read_macro(body)
                position = end + 2
            else:
                position += 1
    return layers, pitches, macros


def read_macro(words):
    macro = {"size": None, "pins": {}}
    position = 0
    while position < len(words):
        word = words[position]
        if word == "SIZE":
            macro["size"] = (float(words[position + 1]), float(words[position + 3]))
            position += 4
        elif word == "PIN":
            position = read_pin(words, position, macro["pins"])
        elif word == "OBS":
            position = words.index("END", position) + 1
        else:
            position += 1
    return macro


def read_pin(words, position, pins):
    name = words[position + 1]
    shapes = []
    unsupported = []
    layer = None
    position += 2
    while not (words[position] == "END" and words[position + 1] == name):
        word = words[position]
        if word == "LAYER":
            layer = words[position + 1]
            position += 2
        elif word == "RECT":
            values = words[position + 1:words.index(";", position)]
            if values[0] == "MASK":
                values = values[2:]
            x0, y0, x1, y1 = map(float, values)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            position = words.index(";", position) + 1
        elif word in ("POLYGON", "VIA"):
            unsupported.append(word)
            position = words.index(";", position) + 1
        else:
            position += 1
    pins[name] = (shapes, unsupported)
    return position + 2


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def def_statements(source, first_line):
    words = []
    for line in source:
        if line.startswith("END "):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            if words[0] == "-":
                yield words
            words = []
    raise Failure(f"DEF section {first_line.split()[0]} has no end")


def read_via_definition(words):
    name = words[1]
    rule = {}
    rects = []
    position = 2
    while position < len(words):
        if words[position] != "+":
            position += 1
            continue
        key = words[position + 1]
        if key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            rule[key] = (float(words[position + 2]), float(words[position + 3]))
            position += 4
        elif key == "ENCLOSURE":
            rule[key] = tuple(float(value) for value in words[position + 2:position + 6])
            position += 6
        elif key == "OFFSET":
            rule[key] = tuple(float(value) for value in words[position + 2:position + 6])
            position += 6
        elif key == "LAYERS":
            rule[key] = words[position + 2:position + 5]
            position += 5
        elif key == "VIARULE":
            rule[key] = words[position + 2]
            position += 3
        elif key == "RECT":
            layer = words[position + 2]
            step = 4 if words[position + 3] == "+" else 2
            values = [float(value) for value in words[position + step + 1:position + step + 9]
                      if value not in ("(", ")")]
            x0, y0, x1, y1 = values
            rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            position += step + 7
        else:
            raise Failure(f"via {name} in the DEF uses + {key}, which this check does not read")

    if "VIARULE" not in rule:
        return name, rects

    bottom, cut, top = rule["LAYERS"]
    cut_x, cut_y = rule["CUTSIZE"]
    space_x, space_y = rule["CUTSPACING"]
    rows, columns = (int(value) for value in rule.get("ROWCOL", (1, 1)))
    origin_x, origin_y = rule.get("ORIGIN", (0.0, 0.0))
    bottom_x, bottom_y, top_x, top_y = rule.get("OFFSET", (0.0, 0.0, 0.0, 0.0))
    enclose = rule["ENCLOSURE"]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left = origin_x - width / 2
    low = origin_y - height / 2
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            rects.append((cut, x, y, x + cut_x, y + cut_y))
    rects.append((bottom, left - enclose[0] + bottom_x, low - enclose[1] + bottom_y,
                  left + width + enclose[0] + bottom_x, low + height + enclose[1] + bottom_y))
    rects.append((top, left - enclose[2] + top_x, low - enclose[3] + top_y,
                  left + width + enclose[2] + top_x, low + height + enclose[3] + top_y))
    return name, rects


def read_components(statements):
    placed = collections.defaultdict(list)
    for words in statements:
        for position in range(3, len(words) - 5):
            if words[position] == "+" and words[position + 1] in ("PLACED", "FIXED", "COVER"):
                placed[words[2]].append((words[1], float(words[position + 3]),
                                         float(words[position + 4]), words[position + 6]))
                break
    return placed


def read_pins(statements, nets):
    shapes = collections.defaultdict(list)
    for words in statements:
        if "NET" not in words or words[words.index("NET") + 1] not in nets:
            continue
        net = words[words.index("NET") + 1]
        ports = [[[], None]]
        position = 2
        while position < len(words):
            if words[position] != "+":
                position += 1
                continue
            key = words[position + 1]
            if key == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
                position += 2
            elif key == "LAYER":
                layer = words[position + 2]
                values = [value for value in words[position + 3:position + 13] if value not in ("(", ")")]
                skip = 2 if values[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 0
                x0, y0, x1, y1 = (float(value) for value in values[skip:skip + 4])
                ports[-1][0].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                position += 3
            elif key in ("PLACED", "FIXED", "COVER"):
                ports[-1][1] = (float(words[position + 3]), float(words[position + 4]),
                                words[position + 6])
                position += 7
            elif key in ("POLYGON", "VIA"):
                raise Failure(f"pin {words[1]} of {net} has a + {key} shape, which this check does not read")
            else:
                position += 2
        for port_shapes, placement in ports:
            if placement is None:
                continue
            x, y, orient = placement
            for layer, x0, y0, x1, y1 in port_shapes:
                corners = [pin_orient(px, py, orient) for px, py in ((x0, y0), (x1, y1))]
                shapes[net, layer].append((x + min(corners[0][0], corners[1][0]),
                                           y + min(corners[0][1], corners[1][1]),
                                           x + max(corners[0][0], corners[1][0]),
                                           y + max(corners[0][1], corners[1][1])))
    return shapes


def pin_orient(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
            "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_special_net(words, vias, wires, placements):
    net = words[1]
    connections = []
    position = 2
    while position < len(words) and words[position] == "(":
        connections.append((words[position + 1], words[position + 2]))
        position += 4

    layer = None
    width = 0.0
    last = None
    while position < len(words):
        word = words[position]
        if word == "+":
            key = words[position + 1]
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                position += 3 if key == "SHIELD" else 2
                layer, width, last = words[position], float(words[position + 1]), None
                position += 2
            elif key in ("SHAPE", "MASK", "SOURCE", "USE", "WEIGHT", "ORIGINAL", "PATTERN",
                         "ESTCAP", "VOLTAGE", "FIXEDBUMP"):
                position += 3
            elif key == "RECT":
                rect_layer = words[position + 2]
                values = [float(value) for value in words[position + 3:position + 11]
                          if value not in ("(", ")")]
                x0, y0, x1, y1 = values
                wires[net, rect_layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                position += 11
            else:
                raise Failure(f"special net {net} uses + {key}, which this check does not read")
        elif word == "NEW":
            layer, width, last = words[position + 1], float(words[position + 2]), None
            position += 3
        elif word == "(":
            values = []
            position += 1
            while words[position] != ")":
                values.append(words[position])
                position += 1
            position += 1
            x = last[0] if values[0] == "*" else float(values[0])
            y = last[1] if values[1] == "*" else float(values[1])
            if last is not None:
                add_path(net, layer, width, last, (x, y), wires)
            last = (x, y)
        elif word == ";":
            position += 1
        else:
            if word not in vias:
                raise Failure(f"special net {net} places via {word}, which the DEF does not define")
            if last is None:
                raise Failure(f"special net {net} places via {word} without a point")
            count_x = count_y = 1
            step_x = step_y = 0.0
            if position + 1 < len(words) and words[position + 1] == "DO":
                count_x, count_y = int(words[position + 2]), int(words[position + 4])
                step_x, step_y = float(words[position + 6]), float(words[position + 7])
                position += 7
            for column in range(count_x):
                for row in range(count_y):
                    placements[net].append((word, last[0] + column * step_x, last[1] + row * step_y))
            position += 1
    return net, connections


def add_path(net, layer, width, start, end, wires):
    half = width / 2
    if start[1] == end[1]:
        rect = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
    elif start[0] == end[0]:
        rect = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
    else:
        raise Failure(f"special net {net} has a diagonal {layer} path, which this check does not read")
    wires[net, layer].append(rect)


def read_def(path, nets):
    if not os.path.isfile(path):
        raise Failure(f"no DEF {path}")
    units = None
    vias = {}
    components = {}
    pin_shapes = {}
    wires = collections.defaultdict(list)
    placements = collections.defaultdict(list)
    connections = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "VIAS":
                for statement in def_statements(source, line):
                    name, rects = read_via_definition(statement)
                    vias[name] = rects
            elif words[0] == "COMPONENTS":
                components = read_components(def_statements(source, line))
            elif words[0] == "PINS":
                pin_shapes = read_pins(def_statements(source, line), nets)
            elif words[0] == "SPECIALNETS":
                for statement in def_statements(source, line):
                    if statement[1] in nets:
                        net, net_connections = read_special_net(statement, vias, wires, placements)
                        connections[net] = net_connections
            elif words[0] == "NETS":
                for line in source:
                    if line.startswith("END NETS"):
                        break
    if units is None:
        raise Failure(f"{path} gives no UNITS")
    for net in nets:
        if net not in connections:
            raise Failure(f"{path} has no special net {net}")
    return units, vias, components, pin_shapes, wires, placements, connections


# -----------------------------------------------------------------------------
# Supply geometry
# -----------------------------------------------------------------------------

def cell_orient(x, y, width, height, orient):
    table = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
             "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}
    return table[orient]


def cell_pin_shapes(net, connections, components, macros, units):
    shapes = collections.defaultdict(list)
    every = {pin for instance, pin in connections if instance == "*"}
    named = collections.defaultdict(set)
    for instance, pin in connections:
        if instance not in ("*", "PIN"):
            named[instance].add(pin)

    for master, placed in components.items():
        if master not in macros:
            raise Failure(f"no LEF macro {master}")
        size = macros[master]["size"]
        pins = macros[master]["pins"]
        wanted = [pin for pin in pins if pin in every]
        names = [entry[0] for entry in placed]
        extra = {name: named[name] for name in names if name in named}
        if not wanted and not extra:
            continue

        x = np.array([entry[1] for entry in placed])
        y = np.array([entry[2] for entry in placed])
        orients = np.array([entry[3] for entry in placed])
        every_one = np.ones(len(placed), dtype=bool)
        for pin in set(wanted) | set().union(*extra.values()):
            if pin not in pins:
                continue
            rects, unsupported = pins[pin]
            if unsupported:
                raise Failure(f"pin {pin} of {master} has a {unsupported[0]} shape, which this check does not read")
            if pin in wanted:
                mask = every_one
            else:
                mask = np.array([pin in extra.get(name, ()) for name in names])
            for orient in np.unique(orients[mask]):
                rows = mask & (orients == orient)
                for layer, x0, y0, x1, y1 in rects:
                    ax, ay = cell_orient(x0, y0, size[0], size[1], orient)
                    bx, by = cell_orient(x1, y1, size[0], size[1], orient)
                    box = np.array([min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)]) * units
                    block = np.empty((rows.sum(), 4))
                    block[:, 0] = x[rows] + box[0]
                    block[:, 1] = y[rows] + box[1]
                    block[:, 2] = x[rows] + box[2]
                    block[:, 3] = y[rows] + box[3]
                    shapes[net, layer].append(block)
    return shapes


class Geometry:
    def __init__(self, rects, bucket):
        self.rects = rects
        self.bucket = bucket
        low_x = np.floor(rects[:, 0] / bucket).astype(np.int64)
        high_x = np.floor(rects[:, 2] / bucket).astype(np.int64)
        low_y = np.floor(rects[:, 1] / bucket).astype(np.int64)
        high_y = np.floor(rects[:, 3] / bucket).astype(np.int64)
        span_y = high_y - low_y + 1
        counts = (high_x - low_x + 1) * span_y
        owner = np.repeat(np.arange(len(rects)), counts)
        offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
        keys = self.key(low_x[owner] + offset // span_y[owner], low_y[owner] + offset % span_y[owner])
        order = np.argsort(keys, kind="stable")
        self.owner = owner[order]
        self.keys, self.start, self.count = np.unique(keys[order], return_index=True, return_counts=True)
        self.slots = None

    @staticmethod
    def key(bucket_x, bucket_y):
        return bucket_x * (1 << 24) + bucket_y

    def near(self, box):
        if self.slots is None:
            self.slots = dict(zip(self.keys.tolist(), zip(self.start.tolist(), self.count.tolist())))
        found = set()
        for bucket_x in range(int(box[0] // self.bucket), int(box[2] // self.bucket) + 1):
            for bucket_y in range(int(box[1] // self.bucket), int(box[3] // self.bucket) + 1):
                start, count = self.slots.get(self.key(bucket_x, bucket_y), (0, 0))
                found.update(self.owner[start:start + count].tolist())
        return self.rects[sorted(found)].tolist()

    def candidates(self, x, y):
        keys = self.key(np.floor(x / self.bucket).astype(np.int64), np.floor(y / self.bucket).astype(np.int64))
        slot = np.clip(np.searchsorted(self.keys, keys), 0, len(self.keys) - 1)
        found = self.keys[slot] == keys
        count = np.where(found, self.count[slot], 0)
        start = self.start[slot]
        query = np.repeat(np.arange(len(x)), count)
        offset = np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
        return query, self.owner[np.repeat(start, count) + offset]


class Via:
    __slots__ = ("cuts", "box", "segments")

    def __init__(self, cuts):
        self.cuts = cuts
        self.box = (min(cut[0] for cut in cuts), min(cut[1] for cut in cuts),
                    max(cut[0] for cut in cuts), max(cut[1] for cut in cuts))
        self.segments = []


def build_geometry(nets, layers, units, vias, components, pin_shapes, wires, placements,
                   connections, macros):
    metals = [name for name, kind in layers if kind == "ROUTING"]
    cut_between = {}
    for index, (name, kind) in enumerate(layers):
        if kind == "CUT" and 0 < index < len(layers) - 1:
            cut_between[layers[index - 1][0]] = (name, layers[index + 1][0])

    shapes = collections.defaultdict(list)
    via_sites = collections.defaultdict(list)
    for net in nets:
        for (wire_net, layer), rects in wires.items():
            if wire_net == net:
                shapes[net, layer].append(np.array(rects, dtype=float))
        for (pin_net, layer), rects in pin_shapes.items():
            if pin_net == net:
                shapes[net, layer].append(np.array(rects, dtype=float))
        for key, blocks in cell_pin_shapes(net, connections[net], components, macros, units).items():
            shapes[key].extend(blocks)

        for name, x, y in placements[net]:
            rects = vias[name]
            cut_layers = {layer for layer, *_ in rects if layer not in metals}
            if len(cut_layers) != 1:
                raise Failure(f"via {name} has {len(cut_layers)} cut layers")
            cut = cut_layers.pop()
            bottom = [below for below, (between, _) in cut_between.items() if between == cut]
            if not bottom:
                raise Failure(f"via {name} uses {cut}, which the tech LEF does not place between two metals")
            cuts = []
            for layer, x0, y0, x1, y1 in rects:
                if layer == cut:
                    cuts.append(((x0 + x1) / 2 + x, (y0 + y1) / 2 + y))
                else:
                    shapes[net, layer].append(np.array([[x0 + x, y0 + y, x1 + x, y1 + y]]))
            via_sites[net, bottom[0]].append(Via(cuts))

    merged = {}
    for key, blocks in shapes.items():
        merged[key] = np.concatenate(blocks)
    return metals, cut_between, merged, via_sites


# -----------------------------------------------------------------------------
# Current files
# -----------------------------------------------------------------------------

def read_currents(path, units, metals):
    if not os.path.isfile(path):
        raise Failure(f"no current file {path}")
    with open(path) as source:
        header = source.readline().strip()
        lines = source.read().splitlines()
    if not header and not lines:
        raise Failure(f"{path} is empty")
    if header != HEADER:
        raise Failure(f"{path} has an unknown header: {header[:80]}")
    if not lines:
        raise Failure(f"{path} holds no segments")

    order = {name: index for index, name in enumerate(metals)}
    fields = [line.split(",") for line in lines]
    for number, parts in enumerate(fields, start=2):
        if len(parts) != 7:
            raise Failure(f"{path} line {number} has {len(parts)} fields: {lines[number - 2][:80]}")
    layer_0 = [parts[0] for parts in fields]
    layer_1 = [parts[3] for parts in fields]
    try:
        values = np.array([[parts[1], parts[2], parts[4], parts[5], parts[6]] for parts in fields],
                          dtype=float)
    except ValueError:
        for number, parts in enumerate(fields, start=2):
            try:
                [float(parts[index]) for index in (1, 2, 4, 5, 6)]
            except ValueError:
                raise Failure(f"{path} line {number} does not parse: {lines[number - 2][:80]}")
        raise
    bad = np.flatnonzero(~np.isfinite(values).all(axis=1))
    if len(bad):
        raise Failure(f"{path} line {bad[0] + 2} holds no finite number: {lines[bad[0]][:80]}")
    for number, (first, second) in enumerate(zip(layer_0, layer_1), start=2):
        if first not in order or second not in order:
            raise Failure(f"{path} line {number} names an unknown layer: {lines[number - 2][:80]}")
        if abs(order[first] - order[second]) > 1:
            raise Failure(f"{path} line {number} joins layers that no single via joins: {lines[number - 2][:80]}")

    codes_0 = np.array([order[name] for name in layer_0])
    codes_1 = np.array([order[name] for name in layer_1])
    points = np.rint(values[:, :4] * units).astype(np.int64)
    # Vias are kept with the lower layer first.
    flip = codes_1 < codes_0
    codes_0[flip], codes_1[flip] = codes_1[flip].copy(), codes_0[flip].copy()
    points[flip] = points[flip][:, [2, 3, 0, 1]]
    return codes_0, codes_1, points, np.abs(values[:, 4]) * 1e3


# -----------------------------------------------------------------------------
# Wire segments
# -----------------------------------------------------------------------------

def wire_widths(points, geometry):
    x0, y0, x1, y1 = (points[:, index].astype(float) for index in range(4))
    query, rect = geometry.candidates((x0 + x1) / 2, (y0 + y1) / 2)
    boxes = geometry.rects[rect]
    inside = ((boxes[:, 0] <= np.minimum(x0, x1)[query]) & (boxes[:, 2] >= np.maximum(x0, x1)[query])
              & (boxes[:, 1] <= np.minimum(y0, y1)[query]) & (boxes[:, 3] >= np.maximum(y0, y1)[query]))
    along_x = (np.abs(x1 - x0) > np.abs(y1 - y0))[query]
    across = np.where(along_x, boxes[:, 3] - boxes[:, 1], boxes[:, 2] - boxes[:, 0])
    widths = np.zeros(len(points))
    np.maximum.at(widths, query[inside], across[inside])
    return widths


# Narrowest cross-section of the merged shapes along each segment
def union_widths(points, geometry):
    widths = np.zeros(len(points))
    for number, (x0, y0, x1, y1) in enumerate(points.tolist()):
        low_x, high_x, low_y, high_y = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
        boxes = [box for box in geometry.near((low_x, low_y, high_x, high_y))
                 if box[0] <= high_x and box[2] >= low_x and box[1] <= high_y and box[3] >= low_y]
        if high_x - low_x > high_y - low_y:
            boxes = [(box[1], box[0], box[3], box[2]) for box in boxes]
            low_x, high_x, low_y, high_y = low_y, high_y, low_x, high_x
        steps = sorted({low_y, high_y} | {edge for box in boxes for edge in (box[1], box[3])
                                          if low_y < edge < high_y})
        levels = list(zip(steps, steps[1:])) or [(low_y, high_y)]
        narrowest = None
        for bottom, top in levels:
            spans = sorted((box[0], box[2]) for box in boxes if box[1] <= bottom and box[3] >= top)
            run = None
            for left, right in spans:
                if run and left <= run[1]:
                    run[1] = max(run[1], right)
                elif run and run[0] <= low_x and run[1] >= high_x:
                    break
                else:
                    run = [left, right]
            if not run or run[0] > low_x or run[1] < high_x:
                narrowest = 0
                break
            narrowest = run[1] - run[0] if narrowest is None else min(narrowest, run[1] - run[0])
        widths[number] = narrowest
    return widths


# -----------------------------------------------------------------------------
# Via segments
# -----------------------------------------------------------------------------

# The IR analysis gives a via array one resistor of all its cuts when the
# array is smaller than the node pitch of both its metals, and one resistor
# per cut otherwise. It then merges the nodes of a shape that lie within half
# the node pitch of each other, taking the nodes on the shape's centre lines
# first and the others in order of position, and joins resistors between the
# same two nodes into one with the sum of their cuts. A via with one segment
# so carries all of its cuts. The cuts of a via with several segments are
# handed out again the same way, from the nodes the segments end on, and a
# via whose segments do not fit that pattern is left unmatched.

def box_distance(box, point):
    return max(box[0] - point[0], point[0] - box[2], box[1] - point[1], point[1] - box[3], 0)


def attach_vias(points, sites, reach_bottom, reach_top, bucket):
    index = collections.defaultdict(list)
    for site in sites:
        low_x, low_y, high_x, high_y = (int(edge // bucket) for edge in (
            site.box[0] - reach_bottom, site.box[1] - reach_bottom,
            site.box[2] + reach_bottom, site.box[3] + reach_bottom))
        for bucket_x in range(low_x, high_x + 1):
            for bucket_y in range(low_y, high_y + 1):
                index[bucket_x, bucket_y].append(site)
    unmatched = []
    for number, (x0, y0, x1, y1) in enumerate(points.tolist()):
        best = None
        for site in index.get((int(x0 // bucket), int(y0 // bucket)), ()):
            bottom = box_distance(site.box, (x0, y0))
            top = box_distance(site.box, (x1, y1))
            if bottom <= reach_bottom and top <= reach_top and (best is None or bottom + top < best[0]):
                best = (bottom + top, site)
        if best is None:
            unmatched.append(number)
        else:
            best[1].segments.append(number)
    return unmatched


def share_cuts(site, points, radius_bottom, radius_top, centers):
    owners = []
    for side, radius in ((0, radius_bottom), (1, radius_top)):
        seeds = sorted({tuple(points[number][2 * side:2 * side + 2]) for number in site.segments},
                       key=lambda seed: (not centers[side](seed), seed))
        owner = [None] * len(site.cuts)
        for rank, seed in enumerate(seeds):
            if any(abs(seed[0] - other[0]) <= radius and abs(seed[1] - other[1]) <= radius
                   for other in seeds[:rank]):
                return None
            for position, (x, y) in enumerate(site.cuts):
                if owner[position] is None and abs(x - seed[0]) <= radius and abs(y - seed[1]) <= radius:
                    owner[position] = seed
        owners.append(owner)
    groups = collections.Counter(zip(*owners))
    keys = {(tuple(points[number][:2]), tuple(points[number][2:])) for number in site.segments}
    if None in {owner for pair in groups for owner in pair} or set(groups) != keys:
        return None
    return {number: groups[tuple(points[number][:2]), tuple(points[number][2:])] for number in site.segments}


def center_test(geometry):
    def is_center(point):
        x, y = point
        boxes = [box for box in (geometry.near((x, y, x, y)) if geometry else [])
                 if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if not boxes:
            return False
        box = max(boxes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
        return x == (box[0] + box[2]) // 2 or y == (box[1] + box[3]) // 2
    return is_center


# -----------------------------------------------------------------------------
# Checks of one analysis
# -----------------------------------------------------------------------------

def check_rail(path, net, units, metals, cut_between, geometries, via_sites, radii):
    codes_0, codes_1, points, currents = read_currents(path, units, metals)
    rows = []
    unmatched = []

    def location(number):
        return "({:.4f}, {:.4f}) to ({:.4f}, {:.4f})".format(*(points[number] / units))

    # Wires
    for code, metal in enumerate(metals):
        chosen = np.flatnonzero((codes_0 == code) & (codes_1 == code))
        if len(chosen) == 0:
            continue
        if metal not in METAL_LIMITS:
            raise Failure(f"{path} has {metal} segments, for which no limit is set")
        widths = np.zeros(len(chosen))
        if (net, metal) in geometries:
            # A shape holding the whole segment gives a width at once. Segments
            # across abutting shapes, such as the supply pins of cells in
            # adjacent rows, take the narrowest cross-section of their union.
            widths = wire_widths(points[chosen], geometries[net, metal])
            across = widths == 0
            widths[across] = union_widths(points[chosen[across]], geometries[net, metal])
        missing = chosen[widths == 0]
        unmatched.extend((number, metal) for number in missing)
        limits = np.array([metal_limit(metal, width) for width in widths / units])
        shares = np.where(widths > 0, currents[chosen] / np.where(limits > 0, limits, 1), 0)
        rows.append(summarize(metal, chosen, currents[chosen], shares, location))

    # Vias
    for code, metal in enumerate(metals[:-1]):
        chosen = np.flatnonzero((codes_0 == code) & (codes_1 == code + 1))
        if len(chosen) == 0:
            continue
        cut, upper = cut_between[metal]
        if cut not in CUT_LIMITS:
            raise Failure(f"{path} has {cut} segments, for which no limit is set")
        sites = via_sites.get((net, metal), [])
        for site in sites:
            site.segments = []
        # A node kept by one merge can be taken by another, so a segment may
        # end up to twice the merge radius away from its via.
        local = points[chosen]
        loose = attach_vias(local, sites, 2 * radii[metal], 2 * radii[upper], bucket=10 * units)
        unmatched.extend((chosen[number], cut) for number in loose)

        cuts = np.zeros(len(chosen))
        listed = local.tolist()
        centers = (center_test(geometries.get((net, metal))), center_test(geometries.get((net, upper))))
        for site in sites:
            if len(site.segments) == 1:
                cuts[site.segments[0]] = len(site.cuts)
            elif site.segments:
                shares = share_cuts(site, listed, radii[metal], radii[upper], centers)
                if shares is None:
                    unmatched.extend((chosen[number], cut) for number in site.segments)
                    continue
                for number, count in shares.items():
                    cuts[number] = count
        per_cut = np.where(cuts > 0, currents[chosen] / np.maximum(cuts, 1), 0)
        rows.append(summarize(cut, chosen, per_cut, per_cut / CUT_LIMITS[cut], location))
    return rows, unmatched, points


def summarize(layer, chosen, currents, shares, location):
    worst = int(np.argmax(shares))
    return {"layer": layer, "segments": len(chosen), "current": float(currents.max()),
            "share": float(shares[worst]), "where": location(chosen[worst]),
            "over": int((shares > 1).sum())}


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", required=True, nargs="+", help="tech, cell and SRAM LEFs")
    parser.add_argument("--ir", required=True, nargs="+", help="folders of the static IR analysis, one per run")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report", help="table of the worst segment of each layer")
    options = parser.parse_args()

    started = time.time()
    try:
        # Supply geometry
        for folder in options.ir:
            if not os.path.isdir(folder):
                raise Failure(f"no analysis in {folder}")
        layers, pitches, macros = read_lefs(options.lef)
        units, vias, components, pin_shapes, wires, placements, connections = read_def(options.def_path, options.nets)
        metals, cut_between, shapes, via_sites = build_geometry(
            options.nets, layers, units, vias, components, pin_shapes, wires, placements, connections, macros)
        geometries = {key: Geometry(rects, bucket=2 * units) for key, rects in shapes.items()}
        radii = {metal: min(NODE_PITCH_CAP, NODE_PITCHES * pitches.get(metal, NODE_PITCH_CAP)) * units // 2
                 for metal in metals}

        # Every rail of every run
        table = []
        unmatched = []
        segments = 0
        for folder in options.ir:
            for net in options.nets:
                path = os.path.join(folder, f"{net}.current.csv")
                rows, loose, points = check_rail(path, net, units, metals, cut_between,
                                                 geometries, via_sites, radii)
                for row in rows:
                    row.update(run=folder, rail=net)
                    segments += row["segments"]
                table.extend(rows)
                unmatched.extend((path, number, layer, points[number] / units) for number, layer in loose)
    except Failure as failure:
        print(f"FAIL current_density {failure}")
        return 1

    # Table
    width = max(len(row["run"]) for row in table)
    lines = [f"{'run':<{width}}  {'rail':<5} {'layer':<10} {'segments':>9} {'max mA':>10} "
             f"{'worst':>9}  worst segment (um)"]
    for row in table:
        lines.append(f"{row['run']:<{width}}  {row['rail']:<5} {row['layer']:<10} {row['segments']:>9} "
                     f"{row['current']:>10.4g} {100 * row['share']:>8.2f}%  {row['where']}")
    lines.append("Currents of via layers are per cut, the worst share is of the layer's limit.")
    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for path, number, layer, where in unmatched[:10]:
        print(f"no geometry for {layer} segment of {path} line {number + 2} at "
              f"({where[0]:.4f}, {where[1]:.4f}) to ({where[2]:.4f}, {where[3]:.4f})")
    print(f"checked in {time.time() - started:.1f} s")

    # Verdict
    worst = max(table, key=lambda row: row["share"])
    over = [row for row in table if row["over"]]
    reasons = []
    if unmatched:
        reasons.append(f"{len(unmatched)} segments match no geometry, first a {unmatched[0][2]} "
                       f"segment of {unmatched[0][0]} line {unmatched[0][1] + 2}")
    if over:
        layers_over = sorted({row["layer"] for row in over})
        reasons.append(f"over the limit on {', '.join(layers_over)} "
                       f"({sum(row['over'] for row in over)} segments), worst {worst['share']:.2f} times "
                       f"the limit in {worst['rail']} of {worst['run']} at {worst['where']}")
    if reasons:
        print(f"FAIL current_density {' and '.join(reasons)}")
        return 1
    runs = f"{len(options.ir)} run" + ("s" if len(options.ir) > 1 else "")
    print(f"PASS current_density worst {100 * worst['share']:.2f}% of the limit on {worst['layer']} "
          f"of {worst['rail']} in {worst['run']}, {segments} segments of {runs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
