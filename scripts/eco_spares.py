#!/usr/bin/env python3
# =============================================================================
# eco_spares.py : metal-only change on the spare cells of a routed DEF
# =============================================================================
"""Rewires spare cells of a routed DEF after a spare map, and splices routes.

apply     the map's connections on the final DEF, the scratch DEF for the
          router (nets routed whole, and branches of nets that keep their
          wire) and a route plan
again     the scratch DEF of a later session: the nets routed whole again,
          or one branch again, beside every route drawn so far
splice    the routes of the scratch sessions into the rewired DEF
drc       markers of the scratch session's report on the nets that it drew
"""

import argparse
import json
import re
import sys
import tomllib

WIDTHS = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200,
          "TopMetal1": 1640, "TopMetal2": 2000}


def fail(message):
    print(f"eco_spares: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

class Net:
    def __init__(self, name, pins, props, routes):
        self.name = name
        self.pins = pins
        self.props = props
        self.routes = routes

    def text(self, routes=None):
        routes = self.routes if routes is None else routes
        head = f"    - {self.name}"
        for inst, pin in self.pins:
            head += f" ( {inst} {pin} )"
        if self.props:
            head += " " + self.props
        lines = [head]
        for number, route in enumerate(routes):
            lines.append(("      + ROUTED " if number == 0 else "      NEW ") + route)
        return "\n".join(lines) + " ;\n"


class Def:
    def __init__(self, path, nets_only=False):
        with open(path) as handle:
            text = handle.read()
        start = text.index("\nNETS ")
        end = text.index("\nEND NETS")
        self.before = text[:start + 1]
        self.after = text[end + 1:]
        self.order = []
        self.nets = {}
        body = text[text.index("\n", start + 1) + 1:end + 1]
        for chunk in re.split(r";\s*\n", body):
            chunk = chunk.strip()
            if not chunk:
                continue
            self.add(self.parse_net(chunk))
        self.components = {}
        self.pin_net = {}
        if nets_only:
            return
        section = self.section("COMPONENTS")
        for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
            self.components[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                      match.group(5))
        self.pin_net = {}
        for net in self.nets.values():
            for inst, pin in net.pins:
                self.pin_net[(plain(inst), pin)] = net.name

    def section(self, name):
        start = self.before.find(f"\n{name} ")
        end = self.before.find(f"\nEND {name}")
        if start < 0 or end < 0:
            fail(f"the DEF has no {name} section")
        return self.before[start:end]

    @staticmethod
    def parse_net(chunk):
        lines = chunk.split("\n")
        head = []
        routes = []
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("+ ROUTED "):
                routes.append(stripped[len("+ ROUTED "):].strip())
            elif stripped.startswith("NEW "):
                routes.append(stripped[len("NEW "):].strip())
            elif routes:
                fail(f"unparsed routing line: {stripped}")
            else:
                head.append(stripped)
        head = " ".join(head)
        match = re.match(r"- (\S+)\s*(.*)$", head)
        if not match:
            fail(f"unparsed net: {head[:80]}")
        name, rest = match.group(1), match.group(2)
        pins = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
        props = ""
        if "+" in rest:
            props = "+" + rest.split("+", 1)[1]
        if re.search(r"\+ (SHIELDNET|VPIN|SUBNET|FIXED|COVER|NOSHIELD)", props):
            fail(f"net {name} has routing kinds that this script does not read")
        return Net(name, pins, props.strip(), routes)

    def add(self, net):
        if net.name in self.nets:
            fail(f"net {net.name} appears twice")
        self.order.append(net.name)
        self.nets[net.name] = net

    def net_of(self, inst, pin):
        return self.pin_net.get((plain(inst), pin))

    def write(self, path, routes=None, nets=None):
        routes = routes or {}
        names = self.order if nets is None else nets
        with open(path, "w") as handle:
            handle.write(self.before)
            handle.write(f"NETS {len(names)} ;\n")
            for name in names:
                handle.write(self.nets[name].text(routes.get(name)))
            handle.write(self.after)


# -----------------------------------------------------------------------------
# Route shapes
# -----------------------------------------------------------------------------

def route_shapes(route):
    """Rectangles and vias of one routing statement: (layer, box) or (via, x, y)."""
    tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)",
                        route)
    layer = None
    points = []
    shapes = []
    last = None
    for x, y, r1, r2, r3, r4, word in tokens:
        if word:
            if layer is None:
                layer = word
                continue
            if word == "TAPER" and not points:
                continue
            if word in ("MASK", "VIRTUAL", "TAPERRULE", "STYLE"):
                fail(f"unsupported routing keyword {word}")
            if last is None:
                fail(f"a via without a point: {route}")
            shapes.append(("via", word, last[0], last[1]))
            continue
        if r1:
            if last is None:
                fail(f"a patch without a point: {route}")
            shapes.append(("box", layer, (last[0] + int(r1), last[1] + int(r2), last[0] + int(r3), last[1] + int(r4))))
            continue
        px = last[0] if x == "*" else int(x)
        py = last[1] if y == "*" else int(y)
        if last is not None and points:
            half = WIDTHS[layer] // 2
            shapes.append(("box", layer, (min(last[0], px) - half, min(last[1], py) - half,
                                          max(last[0], px) + half, max(last[1], py) + half)))
        points.append((px, py))
        last = (px, py)
    return layer, shapes


def route_layers(route, vias):
    layer, shapes = route_shapes(route)
    used = set()
    for shape in shapes:
        if shape[0] == "box":
            used.add(shape[1])
        else:
            used.update(vias.get(shape[1], ("?",)))
    return used


def via_layers(before):
    """Metal and cut layers of every via named in the DEF or the library."""
    found = {}
    for match in re.finditer(r"- (\S+) \+ VIARULE \S+ .*?\+ LAYERS (\S+) (\S+) (\S+)", before):
        found[match.group(1)] = (match.group(2), match.group(3), match.group(4))
    return found


def lef_via_layers(paths):
    found = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^VIA\s+(\S+).*?^\s*END \1", text, re.S | re.M | re.I):
            layers = re.findall(r"^\s*LAYER\s+(\S+)", match.group(0), re.M)
            found[match.group(1)] = tuple(layers)
    return found


def lef_via_rects(paths):
    """Rectangles of each via on each of its layers, in DEF units."""
    found = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^VIA\s+(\S+).*?^\s*END \1", text, re.S | re.M | re.I):
            rects = {}
            layer = None
            for line in match.group(0).split("\n"):
                found_layer = re.match(r"\s*LAYER\s+(\S+)", line)
                if found_layer:
                    layer = found_layer.group(1)
                rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                if rect and layer:
                    rects.setdefault(layer, []).append(tuple(round(float(v) * 1000) for v in rect.groups()))
            found[match.group(1)] = rects
    return found


def lef_pins(paths):
    """Metal1 rectangles of every cell pin, and the cell sizes, in DEF units."""
    pins = {}
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name = macro.group(1)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            if size:
                sizes[name] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
                rects = []
                layer = None
                for line in pin.group(2).split("\n"):
                    found = re.match(r"\s*LAYER (\S+)", line)
                    if found:
                        layer = found.group(1)
                    found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
                    if found and layer == "Metal1":
                        rects.append(tuple(round(float(value) * 1000) for value in found.groups()))
                pins[(name, pin.group(1))] = rects
    return pins, sizes


def placed_rects(rects, size, x, y, orient):
    width, height = size
    placed = []
    for x1, y1, x2, y2 in rects:
        if orient == "N":
            box = (x + x1, y + y1, x + x2, y + y2)
        elif orient == "S":
            box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
        elif orient == "FN":
            box = (x + width - x2, y + y1, x + width - x1, y + y2)
        elif orient == "FS":
            box = (x + x1, y + height - y2, x + x2, y + height - y1)
        else:
            fail(f"orientation {orient} is not handled")
        placed.append(box)
    return placed


def special_text(shapes):
    """Routing statements of special wiring for held rectangles and vias."""
    statements = []
    for shape in shapes:
        if shape[0] == "via":
            _, via, x, y = shape
            statements.append(f"{via_bottom[via]} 0 ( {x} {y} ) {via}")
            continue
        _, layer, (x1, y1, x2, y2) = shape
        if (x2 - x1) >= (y2 - y1):
            if (y2 - y1) % 2:
                y2 += 1
            statements.append(f"{layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )")
        else:
            if (x2 - x1) % 2:
                x2 += 1
            statements.append(f"{layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )")
    return statements


via_bottom = {}


def clip(shape, box):
    """A held shape less the room around a branch's pin: a via inside goes,
    and a rectangle keeps its parts outside."""
    if not box_near(shape, box):
        return [shape]
    if shape[0] == "via":
        return []
    _, layer, (x1, y1, x2, y2) = shape
    bx1, by1, bx2, by2 = box
    pieces = []
    if x1 < bx1:
        pieces.append((x1, y1, bx1, y2))
    if x2 > bx2:
        pieces.append((bx2, y1, x2, y2))
    if y1 < by1:
        pieces.append((max(x1, bx1), y1, min(x2, bx2), by1))
    if y2 > by2:
        pieces.append((max(x1, bx1), by2, min(x2, bx2), y2))
    return [("box", layer, piece) for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def box_near(shape, box):
    if shape[0] == "via":
        x, y = shape[2], shape[3]
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]
    x1, y1, x2, y2 = shape[2]
    return not (x2 < box[0] or x1 > box[2] or y2 < box[1] or y1 > box[3])


# -----------------------------------------------------------------------------
# Scratch DEF
# -----------------------------------------------------------------------------

def write_scratch(design, path, held_routes, to_route, anchors, extra_pins=()):
    """Held wires as special nets, and the nets to route without wires."""
    routing = {(plain(inst), pin) for _, pins in to_route for inst, pin in pins}
    held = []
    for name in design.order:
        routes = held_routes.get(name)
        if not routes:
            continue
        net = design.nets[name]
        shapes = []
        for route in routes:
            shapes.extend(route_shapes(route)[1])
        entries = anchors.get(name, [])
        boxes = [box for _, pin_boxes in entries for box in pin_boxes]
        kept = shapes
        for box in boxes:
            kept = [piece for shape in kept for piece in clip(shape, box)]
        pins = [entry for entry in net.pins if (plain(entry[0]), entry[1]) not in routing]
        use = re.search(r"\+ USE (\S+)", net.props)
        held.append((name, pins, use.group(1) if use else "SIGNAL", special_text(kept)))
    before = design.before
    if extra_pins:
        match = re.search(r"\nPINS (\d+) ;", before)
        if not match:
            fail("the DEF has no PINS section")
        end = before.index("\nEND PINS")
        text = "".join(f"    - {name} + NET {name.replace('eco_anchor_', '')} + DIRECTION INPUT + USE SIGNAL\n"
                       f"      + PORT\n        + LAYER Metal2 ( {x1} {y1} ) ( {x2} {y2} )\n"
                       f"        + FIXED ( {x} {y} ) N ;\n" for name, x, y, (x1, y1, x2, y2) in extra_pins)
        before = before[:match.start()] + f"\nPINS {int(match.group(1)) + len(extra_pins)} ;" \
            + before[match.end():end + 1] + text + before[end + 1:]
    with open(path, "w") as handle:
        match = re.search(r"\nSPECIALNETS (\d+) ;", before)
        special_end = before.index("\nEND SPECIALNETS")
        handle.write(before[:match.start()])
        handle.write(f"\nSPECIALNETS {int(match.group(1)) + len(held)} ;")
        handle.write(before[match.end():special_end + 1])
        for name, pins, use, statements in held:
            text = f"    - {name}"
            for inst, pin in pins:
                text += f" ( {inst} {pin} )"
            text += f" + USE {use}"
            for number, statement in enumerate(statements):
                text += ("\n      + ROUTED " if number == 0 else "\n      NEW ") + statement
            handle.write(text + " ;\n")
        handle.write(before[special_end + 1:])
        handle.write(f"NETS {len(to_route)} ;\n")
        for name, pins in to_route:
            handle.write(Net(name, pins, "+ USE SIGNAL", []).text())
        handle.write(design.after)
    return held


def load_vias(design, lefs):
    vias = via_layers(design.before)
    vias.update(lef_via_layers(lefs))
    for name, layers in vias.items():
        via_bottom[name] = layers[0]
    return vias


def routed_nets(plan, routed, names, vias):
    """Routes of the named nets from a routed scratch DEF, on the plan's layers."""
    allowed = set(plan["layers"])
    found = {}
    for name in names:
        if name not in routed.nets or not routed.nets[name].routes:
            fail(f"the router left net {name} unrouted")
        for route in routed.nets[name].routes:
            used = route_layers(route, vias)
            if not used <= allowed:
                fail(f"net {name} was routed on {sorted(used - allowed)}")
        found[name] = routed.nets[name].routes
    return found


def latest_routes(plan, paths, vias):
    """Routes of each drawn net from the sessions so far, later ones first."""
    found = {}
    for path in paths:
        routed = Def(path, nets_only=True)
        for name in [plain(name) for name in plan["routed"]] + [branch["name"] for branch in plan["branches"]]:
            match = next((key for key in routed.nets if plain(key) == name), None)
            if match and routed.nets[match].routes:
                found[name] = routed_nets(plan, routed, [match], vias)[match]
    return found


def pass_scratch(args):
    """Scratch DEF of a later session, beside every route drawn so far.

    The nets routed whole go again with every old wire held whole, and then
    each branch alone, with its own net held whole too, from the nearest of
    its old pins that the router can reach beside the old wire's via. No
    route then keeps room that an old wire needs, and each branch lands on
    its pin at a via of its own, spaced from the old one.
    """
    with open(args.plan) as handle:
        plan = json.load(handle)
    design = Def(args.rewired)
    vias = load_vias(design, args.lef)
    latest = latest_routes(plan, args.routed, vias)
    held_routes = {name: design.nets[name].routes for name in design.order}
    full = {plain(name): name for name in plan["routed"]}
    branches = plan["branches"]
    if args.branch is None:
        drawn = set(full)
        to_route = [(full[name], design.nets[full[name]].pins) for name in full]
        anchors = {}
    else:
        branch = branches[args.branch]
        if args.candidate >= len(branch["candidates"]):
            fail(f"branch {branch['name']} of {branch['net']} has no pin left to start from")
        inst, pin, boxes = branch["candidates"][args.candidate]
        owner = branch["net"]
        via_rects = lef_via_rects(args.lef)
        landing = None
        for index, route in enumerate(held_routes[owner]):
            via = re.fullmatch(r"Metal1 \( (-?\d+) (-?\d+) \) (\S+)", route.strip())
            if via and via.group(3) in via_rects and any(
                    box[0] <= int(via.group(1)) <= box[2] and box[1] <= int(via.group(2)) <= box[3] for box in boxes):
                landing = (index, int(via.group(1)), int(via.group(2)), via.group(3))
                break
        if landing is None:
            fail(f"no via of {owner} lands on {plain(inst)}/{pin}")
        # The branch ends on the old via's Metal2 pad, held as a pin of its
        # own, and the old via leaves the held wire of its net.
        index, x, y, via = landing
        held_routes[owner] = held_routes[owner][:index] + held_routes[owner][index + 1:]
        pad = via_rects[via]["Metal2"][0]
        anchor_pin = (f"eco_anchor_{branch['name']}", x, y, pad)
        drawn = {branch["name"]}
        to_route = [(branch["name"], [tuple(branch["pin"]), ("PIN", anchor_pin[0])])]
        anchors = {}
        print(f"eco_spares: branch {branch['name']} of {owner} onto the via of {plain(inst)}/{pin} at ({x}, {y})")
    for name, routes in latest.items():
        if name in drawn:
            continue
        if name in full:
            held_routes[full[name]] = routes
        else:
            owner = next(branch["net"] for branch in branches if branch["name"] == name)
            held_routes[owner] = held_routes[owner] + routes
    held = write_scratch(design, args.scratch, held_routes, to_route, anchors,
                         [anchor_pin] if args.branch is not None else [])
    print(f"eco_spares: {len(to_route)} nets to route again, {len(held)} nets held")


# -----------------------------------------------------------------------------
# apply
# -----------------------------------------------------------------------------

def resolve(design, reference, new_nets):
    if reference.startswith("new "):
        name = reference[4:].strip()
        new_nets.add(name)
        return name
    if "/" not in reference:
        fail(f"a reference is INSTANCE/PIN or 'new NAME': {reference}")
    inst, pin = reference.rsplit("/", 1)
    net = design.net_of(inst, pin)
    if net is None:
        fail(f"{reference} is on no net of the start DEF")
    return net


def apply(args):
    with open(args.map, "rb") as handle:
        spare_map = tomllib.load(handle)
    design = Def(args.start)
    vias = load_vias(design, args.lef)
    allowed = set(spare_map["layers"]["route"])
    allowed_all = allowed | set(spare_map["layers"]["cut"])

    # Connections, all resolved on the start DEF before any change
    new_nets = set()
    changes = []
    for cell in spare_map["cell"]:
        inst = cell["spare"]
        if plain(inst) not in design.components:
            fail(f"spare {inst} is not in the start DEF")
        for pin, reference in cell["pins"].items():
            changes.append((inst, pin, resolve(design, reference, new_nets), f"{inst}/{pin}"))
    for move in spare_map.get("move", []):
        inst, pin = move["pin"].rsplit("/", 1)
        if design.net_of(inst, pin) is None:
            fail(f"{move['pin']} is on no net of the start DEF")
        changes.append((inst, pin, resolve(design, move["net"], new_nets), move["pin"]))

    uses = spare_map.get("use", {})
    for name in sorted(new_nets):
        if name in design.nets:
            fail(f"new net {name} exists already")
        design.add(Net(name, [], f"+ USE {uses.get(name, 'SIGNAL')}", []))

    lost = {}
    gained = {}
    log = []
    for inst, pin, target, label in changes:
        old = design.net_of(inst, pin)
        def_inst = None
        if old is not None:
            net = design.nets[old]
            for entry in net.pins:
                if plain(entry[0]) == plain(inst) and entry[1] == pin:
                    def_inst = entry[0]
            net.pins = [entry for entry in net.pins if not (plain(entry[0]) == plain(inst) and entry[1] == pin)]
            lost.setdefault(old, []).append(label)
        def_inst = def_inst or escaped(plain(inst))
        design.nets[target].pins.append((def_inst, pin))
        design.pin_net[(plain(inst), pin)] = target
        gained.setdefault(target, []).append((def_inst, pin))
        log.append({"pin": label, "from": old, "to": target})

    # Every spare pin must lie within the map's reach of another pin of its
    # net (specification, section 11.5).
    reach = spare_map["reach_um"] * 1000
    spans = []
    for cell in spare_map["cell"]:
        here = design.components[plain(cell["spare"])][1:3]
        for pin in cell["pins"]:
            net = design.nets[design.net_of(cell["spare"], pin)]
            others = [design.components[plain(inst)][1:3] for inst, other in net.pins
                      if inst != "PIN" and plain(inst) != plain(cell["spare"])]
            if not others:
                fail(f"{cell['spare']}/{pin} is alone on net {net.name}")
            span = min(abs(here[0] - x) + abs(here[1] - y) for x, y in others)
            spans.append({"pin": f"{cell['spare']}/{pin}", "net": net.name, "nearest_um": span / 1000})
            if span > reach:
                fail(f"{cell['spare']}/{pin} lies {span / 1000:.0f} um from the nearest pin of {net.name}, "
                     f"beyond the reach of {reach / 1000:.0f} um")

    # Nets routed whole: new nets and nets that lost a pin. An old wire is
    # only replaced where it lies on the layers that the change may touch.
    full = sorted(new_nets | set(lost))
    for name in full:
        net = design.nets[name]
        used = set()
        for route in net.routes:
            used |= route_layers(route, vias)
        if not used <= allowed_all:
            fail(f"net {name} loses a pin but its wire uses {sorted(used - allowed_all)}")
    # A net left with its driver alone loses its wire. The driver is dead and
    # stays in place, with its inputs on their nets, so that none floats.
    dropped = []
    dead = []
    for name in full:
        net = design.nets[name]
        net.routes = []
        if len(net.pins) < 2:
            dropped.append(name)
            dead += [plain(inst) for inst, _ in net.pins if not plain(inst).startswith("spare_")]

    # Wires of other nets that cover a pin which the router must reach are
    # routed again, where they lie on the layers that the change may touch.
    cell_pins, sizes = lef_pins(args.cell_lef)
    held_shapes = {}
    for name in design.order:
        net = design.nets[name]
        if name in full or not net.routes:
            continue
        low = []
        used = set()
        for route in net.routes:
            for shape in route_shapes(route)[1]:
                layer = shape[1] if shape[0] == "box" else via_bottom.get(shape[1])
                if layer in ("Metal1", "Metal2"):
                    low.append(shape)
            used |= route_layers(route, vias)
        held_shapes[name] = (low, used <= allowed_all)

    def pin_boxes(inst, pin, margin):
        master, x, y, orient = design.components[plain(inst)]
        return [(b[0] - margin, b[1] - margin, b[2] + margin, b[3] + margin)
                for b in placed_rects(cell_pins[(master, pin)], sizes[master], x, y, orient)]

    # A net near the pin is routed again if it may be; one that may not
    # counts against the pin only where it lies on the pin itself.
    def covering(inst, pin, own):
        near = pin_boxes(inst, pin, args.margin)
        on = pin_boxes(inst, pin, 0)
        found = []
        for name, (low, movable) in held_shapes.items():
            if name == own:
                continue
            if any(box_near(shape, box) for shape in low for box in near):
                if movable or any(box_near(shape, box) for shape in low for box in on):
                    found.append((name, movable))
        return found

    freed = set()
    for cell in spare_map["cell"]:
        for pin in cell["pins"]:
            for name, movable in covering(cell["spare"], pin, None):
                if movable:
                    freed.add(name)
                else:
                    print(f"eco_spares: net {name} lies near {cell['spare']}/{pin} and runs above the layers of the change")

    # Nets that only gain pins keep their wire and get a branch from the new
    # pin to the nearest pin that they already had and that can be reached.
    branches = []
    for name, pins in sorted(gained.items()):
        if name in full:
            continue
        net = design.nets[name]
        old_pins = [entry for entry in net.pins if entry not in pins]
        for inst, pin in pins:
            here = design.components[plain(inst)][1:3]
            options = []
            for other in old_pins:
                if other[0] == "PIN":
                    continue
                there = design.components[plain(other[0])][1:3]
                options.append((abs(here[0] - there[0]) + abs(here[1] - there[1]), other))
            best = None
            for distance, other in sorted(options):
                blockers = covering(other[0], other[1], name)
                if all(movable for _, movable in blockers):
                    best = (distance, other)
                    freed.update(blocker for blocker, _ in blockers)
                    break
            if best is None:
                fail(f"net {name} has no cell pin to branch from")
            candidates = [list(other) + [pin_boxes(other[0], other[1], 0)]
                          for _, other in sorted(options)[:args.candidates]]
            branches.append({"net": name, "pin": [inst, pin], "anchor": list(best[1]), "candidates": candidates,
                             "name": f"eco_branch_{len(branches) + 1}", "distance_um": best[0] / 1000})
    branch_nets = {branch["net"] for branch in branches}
    freed = sorted(freed - branch_nets)
    for name in freed:
        design.nets[name].routes = []
    full = sorted(set(full) | set(freed))

    # Rewired DEF, without the wires of the nets routed whole
    design.write(args.rewired)

    # One scratch session routes the nets routed whole and the branches,
    # beside every other wire. A branch's net is opened only on the pin that
    # the branch starts from, so that no other net can take the room.
    routed = [name for name in full if name not in dropped]
    for branch in branches:
        branch["zone"] = pin_boxes(branch["anchor"][0], branch["anchor"][1], args.zone)
    anchors = {}
    for branch in branches:
        anchors.setdefault(branch["net"], []).append(
            ((plain(branch["anchor"][0]), branch["anchor"][1]), [tuple(box) for box in branch["zone"]]))
    to_route = [(name, design.nets[name].pins) for name in routed]
    to_route += [(branch["name"], [tuple(branch["pin"]), tuple(branch["anchor"])]) for branch in branches]
    held = write_scratch(design, args.scratch, {name: design.nets[name].routes for name in design.order
                                                if name not in full}, to_route, anchors)

    plan = {"routed": routed, "dropped": dropped, "branches": branches, "changes": log, "freed": freed,
            "spans": spans, "dead": dead,
            "lost": {name: labels for name, labels in lost.items()},
            "layers": sorted(allowed_all)}
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    print(f"eco_spares: {len(changes)} pins rewired, {len(new_nets)} new nets, {len(routed)} nets routed whole, "
          f"{len(branches)} branches, {len(freed)} covering nets freed, {len(dropped)} wires dropped, "
          f"{len(held)} nets held, dead cells: {' '.join(dead) or 'none'}")


# -----------------------------------------------------------------------------
# splice
# -----------------------------------------------------------------------------

def segment(route):
    """Layer and end points of a plain two-point wire statement, or None."""
    match = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", route.strip())
    if not match:
        return None
    layer, x1, y1, x2, y2 = match.groups()
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    return layer, (x1, y1), (x2, y2)


def points_of(route):
    """Layers and points where a statement can meet another wire."""
    found = []
    wire = segment(route)
    if wire:
        found += [(wire[0], wire[1]), (wire[0], wire[2])]
    via = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) (\S+)", route.strip())
    if via and via.group(4) in via_bottom:
        point = (int(via.group(2)), int(via.group(3)))
        layers = [layer for layer in VIA_STACK.get(via.group(4)[:4], ())]
        found += [(layer, point) for layer in layers]
    return found


VIA_STACK = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
             "Via4": ("Metal4", "Metal5")}


def merge_branch(old, branch):
    """A branch's statements joined to a net's wire without a change of shape.

    Statements that repeat or lie inside the old wire are dropped, and an old
    segment is split where the branch meets it between its ends, so that the
    wire's graph holds the junction. The drawn shapes stay the same.
    """
    wires = [segment(route) for route in old]
    kept = []
    for route in branch:
        if route in old:
            continue
        wire = segment(route)
        if wire and any(other and other[0] == wire[0] and inside(wire[1], other) and inside(wire[2], other)
                        for other in wires):
            continue
        kept.append(route)
    joins = {point for route in kept for point in points_of(route)}
    merged = []
    for route, wire in zip(old, wires):
        cuts = sorted({point for layer, point in joins if wire and layer == wire[0] and inside(point, wire)
                       and point not in (wire[1], wire[2])})
        if not cuts:
            merged.append(route)
            continue
        ends = sorted([wire[1], *cuts, wire[2]])
        for first, second in zip(ends, ends[1:]):
            merged.append(f"{wire[0]} ( {first[0]} {first[1]} ) ( {second[0]} {second[1]} )")
    return merged + kept


def inside(point, wire):
    _, (x1, y1), (x2, y2) = wire
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2) \
        and (x1 == x2 == point[0] or y1 == y2 == point[1])


def splice(args):
    with open(args.plan) as handle:
        plan = json.load(handle)
    design = Def(args.rewired)
    vias = load_vias(design, args.lef)
    latest = latest_routes(plan, args.routed, vias)
    missing = [name for name in [plain(name) for name in plan["routed"]] + [b["name"] for b in plan["branches"]]
               if name not in latest]
    if missing:
        fail(f"no session routed {', '.join(missing)}")
    routes = {name: latest[plain(name)] for name in plan["routed"]}
    branch_routes = {branch["name"]: latest[branch["name"]] for branch in plan["branches"]}
    for branch in plan["branches"]:
        name = branch["net"]
        routes[name] = merge_branch(routes.get(name, design.nets[name].routes), branch_routes[branch["name"]])
    design.write(args.output, routes)
    added = sum(len(value) for value in branch_routes.values()) + sum(len(routes[name]) for name in plan["routed"])
    print(f"eco_spares: {len(plan['routed'])} nets and {len(plan['branches'])} branches spliced, "
          f"{added} routing statements")


# -----------------------------------------------------------------------------
# drc
# -----------------------------------------------------------------------------

def drc(args):
    """Markers of the router's report that touch the nets it drew."""
    names = {plain(name) for name in Def(args.scratch, nets_only=True).nets}
    # A branch that overlaps its own net's held wire is one net in the
    # change's DEF, so a short between the two alone is no fault.
    owners = {}
    if args.plan:
        with open(args.plan) as handle:
            owners = {branch["name"]: plain(branch["net"]) for branch in json.load(handle)["branches"]}
    markers = []
    with open(args.report) as handle:
        for line in handle:
            if line.startswith("violation type"):
                markers.append([line.strip()])
            elif markers:
                markers[-1].append(line.strip())
    found = []
    same_net = 0
    for marker in markers:
        sources = next((line for line in marker if line.startswith("srcs:")), None)
        if sources is None:
            fail(f"a marker without sources: {marker}")
        nets = {plain(word[4:]) for word in sources.split()[1:] if word.startswith("net:")}
        kind = marker[0].split(":", 1)[1].strip()
        own = kind == "Short" and len(nets) == 2 and any(owners.get(name) in nets for name in nets)
        if own:
            same_net += 1
        elif nets & names:
            found.append(marker)
    for marker in found:
        print("eco_spares: " + " | ".join(marker))
    print(f"eco_spares: {len(markers)} markers in {args.report}, {len(found)} on the {len(names)} nets drawn, "
          f"{same_net} shorts of a branch with its own net's wire")
    if found:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("apply")
    first.add_argument("--map", required=True)
    first.add_argument("--start", required=True)
    first.add_argument("--lef", action="append", default=[])
    first.add_argument("--cell-lef", action="append", default=[])
    first.add_argument("--margin", type=int, default=400)
    first.add_argument("--zone", type=int, default=800)
    first.add_argument("--candidates", type=int, default=6)
    first.add_argument("--rewired", required=True)
    first.add_argument("--scratch", required=True)
    first.add_argument("--plan", required=True)
    third = commands.add_parser("splice")
    third.add_argument("--plan", required=True)
    third.add_argument("--rewired", required=True)
    third.add_argument("--routed", nargs="+", required=True)
    third.add_argument("--lef", action="append", default=[])
    third.add_argument("--output", required=True)
    fifth = commands.add_parser("again")
    fifth.add_argument("--plan", required=True)
    fifth.add_argument("--rewired", required=True)
    fifth.add_argument("--routed", nargs="+", required=True)
    fifth.add_argument("--lef", action="append", default=[])
    fifth.add_argument("--scratch", required=True)
    fifth.add_argument("--branch", type=int)
    fifth.add_argument("--candidate", type=int, default=0)
    fourth = commands.add_parser("drc")
    fourth.add_argument("--report", required=True)
    fourth.add_argument("--scratch", required=True)
    fourth.add_argument("--plan")
    args = parser.parse_args()
    {"apply": apply, "again": pass_scratch, "splice": splice, "drc": drc}[args.command](args)


if __name__ == "__main__":
    main()
