#!/usr/bin/env python3
# Static IR drop of the top grid

import argparse
import json
import os
import re
import sys
import time
import tomllib

# Set the thread count before numpy starts its BLAS pool
os.environ["OPENBLAS_NUM_THREADS"] = "4"
os.environ["OMP_NUM_THREADS"] = "4"

import numpy as np

# Sheet (ohm per square) and cut (ohm per cut) resistances of the sign-off IR check
SHEET_OHMS = {"M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT_OHMS = {"V6": 8.2, "V7": 8.2, "V8": 6.3}
METALS = ("M6", "M7", "M8", "M9")
RAILS = ("VDD", "VSS")
PLANTS = ("m7", "current")


class Unreadable(Exception):
    pass


def statements(text, first_line=1):
    """Split DEF text into statements: their tokens, first line and the line of each token."""
    tokens, lines = [], []
    line = first_line
    for chunk in re.split(r"(\n)", text):
        if chunk == "\n":
            line += 1
            continue
        chunk = chunk.split("#", 1)[0]
        for token in re.findall(r"\(|\)|;|[^\s();]+", chunk):
            tokens.append(token)
            lines.append(line)
    current, places, start = [], [], None
    for token, line in zip(tokens, lines):
        if start is None:
            start = line
        if token == ";":
            yield current, start, places
            current, places, start = [], [], None
        else:
            current.append(token)
            places.append(line)
    if current:
        raise Unreadable(f"statement at line {start} is not closed")


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise Unreadable(f"{where}: expected a number, found {token!r}") from None


def transform(rect, origin, orient, size):
    """Place a rect of a master, given in its own frame, at an instance's origin and orientation."""
    width, height = size
    x0, y0 = origin
    maps = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    if orient not in maps:
        raise Unreadable(f"unknown orientation {orient}")
    corners = [maps[orient](rect[0], rect[1]), maps[orient](rect[2], rect[3])]
    xs = sorted(point[0] + x0 for point in corners)
    ys = sorted(point[1] + y0 for point in corners)
    return (xs[0], ys[0], xs[1], ys[1])


# Technology LEF

def read_tech_lef(path):
    layers, vias = {}, {}
    with open(path) as stream:
        text = stream.read()
    lines = text.split("\n")
    index = 0
    block = None
    for number_, raw in enumerate(lines, 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        if block is None:
            if words[0] == "LAYER" and len(words) == 2:
                block = ("layer", words[1])
                layers[words[1]] = {"index": index, "type": None, "direction": None, "width": None}
                index += 1
            elif words[0] == "VIA" and len(words) >= 2:
                block = ("via", words[1])
                vias[words[1]] = {"rects": [], "layer": None}
            continue
        kind, name = block
        if words[0] == "END" and len(words) == 2 and words[1] == name:
            block = None
            continue
        if kind == "layer":
            entry = layers[name]
            if words[0] == "TYPE" and entry["type"] is None:
                entry["type"] = words[1]
            elif words[0] == "DIRECTION" and entry["direction"] is None:
                entry["direction"] = words[1]
            elif words[0] == "WIDTH" and len(words) >= 3 and words[2] == ";" and entry["width"] is None:
                entry["width"] = number(words[1], f"{path}:{number_}")
        else:
            entry = vias[name]
            if words[0] == "LAYER":
                entry["layer"] = words[1]
            elif words[0] == "RECT":
                values = [number(word, f"{path}:{number_}") for word in words[1:5]]
                entry["rects"].append((entry["layer"], values))
    if block is not None:
        raise Unreadable(f"{path}: {block[0]} {block[1]} is not closed")
    for needed in METALS + tuple(CUT_OHMS):
        if needed not in layers:
            raise Unreadable(f"{path} has no layer {needed}")
    return layers, vias


# Partition LEF

def read_macro_lef(path, nets):
    macros = {}
    with open(path) as stream:
        lines = stream.read().split("\n")
    macro = pin = layer = None
    for number_, raw in enumerate(lines, 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number_}"
        if words[0] == "MACRO":
            macro = words[1]
            macros[macro] = {"size": None, "pins": {net: [] for net in nets}}
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            macros[macro]["size"] = (number(words[1], where), number(words[3], where))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin in nets:
            values = [number(word, where) for word in words[1:5]]
            macros[macro]["pins"][pin].append((layer, values))
        elif words[0] == "END" and len(words) == 2:
            if words[1] == pin:
                pin = layer = None
            elif words[1] == macro:
                macro = None
    for name, entry in macros.items():
        if entry["size"] is None:
            raise Unreadable(f"{path}: macro {name} has no SIZE")
        for net in nets:
            if not any(layer == "M6" for layer, _ in entry["pins"][net]):
                raise Unreadable(f"{path}: macro {name} has no {net} pin on M6")
    if not macros:
        raise Unreadable(f"{path} defines no macro")
    return macros


# Top DEF

def def_sections(path):
    wanted = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")
    sections, header = {}, []
    with open(path) as stream:
        name, body, start = None, [], 0
        for number_, line in enumerate(stream, 1):
            words = line.split()
            if name is None:
                if words and words[0] in wanted:
                    name, body, start = words[0], [], number_ + 1
                elif words and words[0] in ("UNITS", "DIEAREA", "DESIGN"):
                    header.append(line)
                continue
            if words[:2] == ["END", name]:
                sections[name] = ("".join(body), start)
                name = None
            else:
                body.append(line)
    if name is not None:
        raise Unreadable(f"{path}: section {name} is not closed")
    for name in wanted[1:]:
        if name not in sections:
            raise Unreadable(f"{path} has no {name} section")
    units = None
    for line in header:
        if match := re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line):
            units = int(match[1])
    if units is None:
        raise Unreadable(f"{path} gives no UNITS DISTANCE MICRONS")
    return sections, units


def read_def_vias(text, start, path, units, tech_vias, layers):
    """Via definitions as bottom metal, cut layer, top metal, cut count and cut size in microns."""
    vias = {}
    for tokens, line, _ in statements(text, start):
        if not tokens or tokens[0] != "-":
            continue
        name, where = tokens[1], f"{path}:{line}"
        options = {}
        rects = []
        position = 2
        while position < len(tokens):
            token = tokens[position]
            if token != "+":
                raise Unreadable(f"{where}: unexpected {token!r} in via {name}")
            key = tokens[position + 1]
            position += 2
            values = []
            while position < len(tokens) and tokens[position] != "+":
                values.append(tokens[position])
                position += 1
            if key in ("RECT", "POLYGON"):
                coordinates = [number(value, where) for value in values[1:] if value not in ("(", ")")]
                if key == "POLYGON":
                    xs, ys = coordinates[0::2], coordinates[1::2]
                    coordinates = [min(xs), min(ys), max(xs), max(ys)]
                rects.append((values[0], [value / units for value in coordinates]))
            else:
                options[key] = values
        if "VIARULE" in options:
            try:
                bottom, cut, top = options["LAYERS"]
                rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
                size = [number(value, where) / units for value in options["CUTSIZE"]]
                spacing = [number(value, where) / units for value in options.get("CUTSPACING", ["0", "0"])]
                origin = [number(value, where) / units for value in options.get("ORIGIN", ["0", "0"])]
            except (KeyError, ValueError) as error:
                raise Unreadable(f"{where}: via {name} lacks {error}") from None
            pitch_x, pitch_y = size[0] + spacing[0], size[1] + spacing[1]
            at = [(origin[0] + (column - (columns - 1) / 2) * pitch_x, origin[1] + (row - (rows - 1) / 2) * pitch_y)
                  for row in range(rows) for column in range(columns)]
            vias[name] = {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns, "size": size, "at": at}
        else:
            vias[name] = via_from_rects(name, rects, layers, where)
    for name, entry in tech_vias.items():
        if name not in vias:
            vias[name] = via_from_rects(name, entry["rects"], layers, f"technology LEF via {name}")
    return vias


def via_from_rects(name, rects, layers, where):
    cuts = [rect for layer, rect in rects if layers.get(layer, {}).get("type") == "CUT"]
    metals = sorted({layer for layer, _ in rects if layers.get(layer, {}).get("type") == "ROUTING"},
                    key=lambda layer: layers[layer]["index"])
    cut_layers = {layer for layer, _ in rects if layers.get(layer, {}).get("type") == "CUT"}
    if len(metals) != 2 or len(cut_layers) != 1 or not cuts:
        raise Unreadable(f"{where}: via {name} is not one cut layer between two metals")
    size = [cuts[0][2] - cuts[0][0], cuts[0][3] - cuts[0][1]]
    at = [((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2) for rect in cuts]
    return {"bottom": metals[0], "cut": cut_layers.pop(), "top": metals[1], "cuts": len(cuts), "size": size, "at": at}


def read_def_components(text, start, path, units, masters):
    parts = []
    for tokens, line, _ in statements(text, start):
        if len(tokens) < 3 or tokens[0] != "-" or tokens[2] not in masters:
            continue
        where = f"{path}:{line}"
        for position, token in enumerate(tokens):
            if token in ("FIXED", "PLACED", "COVER") and tokens[position + 1] == "(":
                x = number(tokens[position + 2], where) / units
                y = number(tokens[position + 3], where) / units
                parts.append({"name": tokens[1], "master": tokens[2], "origin": (x, y),
                              "orient": tokens[position + 5]})
                break
        else:
            raise Unreadable(f"{where}: partition {tokens[1]} is not placed")
    return parts


def read_def_pins(text, start, path, units, nets):
    """Pin shapes of the supply nets, in microns, per net."""
    shapes = {net: [] for net in nets}
    for tokens, line, _ in statements(text, start):
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        where = f"{path}:{line}"
        net = tokens[tokens.index("NET") + 1] if "NET" in tokens else tokens[1]
        if net not in nets:
            continue
        pending = []
        position = 2
        while position < len(tokens):
            token = tokens[position]
            if token == "LAYER":
                layer = tokens[position + 1]
                position += 2
                if tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                values = [number(tokens[index], where) for index in
                          (position + 1, position + 2, position + 5, position + 6)]
                pending.append((layer, [value / units for value in values]))
                position += 8
            elif token in ("FIXED", "PLACED", "COVER"):
                x = number(tokens[position + 2], where) / units
                y = number(tokens[position + 3], where) / units
                orient = tokens[position + 5]
                for layer, rect in pending:
                    placed = transform(rect, (0.0, 0.0), orient, (0.0, 0.0))
                    shapes[net].append((layer, (placed[0] + x, placed[1] + y, placed[2] + x, placed[3] + y)))
                pending = []
                position += 6
            else:
                position += 1
        if pending:
            raise Unreadable(f"{where}: pin of {net} has shapes but no placement")
    return shapes


def read_def_specialnets(text, start, path, units, nets):
    """Wires (layer, width, two points) and vias (name, point) of the supply nets, in microns."""
    routes = {}
    for tokens, _, places in statements(text, start):
        if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in nets:
            continue
        wires, vias = [], []
        position = 2
        while position < len(tokens) and tokens[position] not in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            position += 1
        while position < len(tokens):
            token = tokens[position]
            where = f"{path}:{places[position]}"
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                position += 2 if token == "SHIELD" else 1
                layer = tokens[position]
                width = number(tokens[position + 1], where) / units
                position += 2
                while position < len(tokens) and tokens[position] == "+" and \
                        tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                    position += 3
                point = None
                while position < len(tokens) and tokens[position] not in ("NEW", "+"):
                    token = tokens[position]
                    if token == "(":
                        close = tokens.index(")", position)
                        values = tokens[position + 1:close]
                        x = point[0] if values[0] == "*" else number(values[0], where) / units
                        y = point[1] if values[1] == "*" else number(values[1], where) / units
                        if point is not None:
                            wires.append((layer, width, point, (x, y)))
                        point = (x, y)
                        position = close + 1
                    elif token == "DO":
                        raise Unreadable(f"{where}: via arrays (DO ... BY) in {tokens[1]} are not read")
                    elif token == "MASK":
                        position += 2
                    else:
                        if point is None:
                            raise Unreadable(f"{where}: via {token} of {tokens[1]} has no point")
                        vias.append((token, point))
                        position += 1
            elif token == "+":
                key = tokens[position + 1]
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    position += 1
                elif key in ("RECT", "POLYGON"):
                    raise Unreadable(f"{where}: {key} shapes in {tokens[1]} are not read")
                else:
                    position += 2
                    while position < len(tokens) and tokens[position] != "+":
                        position += 1
            else:
                raise Unreadable(f"{where}: unexpected {token!r} in {tokens[1]}")
        routes[tokens[1]] = (wires, vias)
    for net in nets:
        if net not in routes:
            raise Unreadable(f"{path} has no special net {net}")
    return routes


# Network

class Wire:
    def __init__(self, layer, rect, owner=None):
        self.layer = layer
        self.rect = rect
        self.owner = owner
        self.horizontal = (rect[2] - rect[0]) >= (rect[3] - rect[1])
        self.width = (rect[3] - rect[1]) if self.horizontal else (rect[2] - rect[0])
        self.points = set()

    def project(self, point):
        if self.horizontal:
            return (round(point[0], 4), round((self.rect[1] + self.rect[3]) / 2, 4))
        return (round((self.rect[0] + self.rect[2]) / 2, 4), round(point[1], 4))

    def contains(self, point, slack=1e-6):
        x, y = point
        return self.rect[0] - slack <= x <= self.rect[2] + slack and self.rect[1] - slack <= y <= self.rect[3] + slack


def path_rect(width, start, end):
    half = width / 2
    (x1, y1), (x2, y2) = start, end
    if y1 == y2:
        return (min(x1, x2) - half, y1 - half, max(x1, x2) + half, y1 + half)
    if x1 == x2:
        return (x1 - half, min(y1, y2) - half, x1 + half, max(y1, y2) + half)
    raise Unreadable(f"diagonal wire from {start} to {end}")


def junction(first, second):
    """A point on both wires where they overlap, or None."""
    a, b = first.rect, second.rect
    left, bottom = max(a[0], b[0]), max(a[1], b[1])
    right, top = min(a[2], b[2]), min(a[3], b[3])
    if left > right or bottom > top:
        return None
    return (round((left + right) / 2, 4), round((bottom + top) / 2, 4))


class Network:
    def __init__(self):
        self.index = {}
        self.keys = []
        self.edges = []
        self.kinds = []

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.keys)
            self.keys.append(key)
        return self.index[key]

    def resistor(self, first, second, ohms, kind):
        if first != second:
            self.edges.append((first, second, 1.0 / ohms))
            self.kinds.append(kind)

    def arrays(self, keep):
        """Resistors as arrays, without those that join two held nodes or lie apart from every supply."""
        first = np.array([edge[0] for edge in self.edges], dtype=np.int64)
        second = np.array([edge[1] for edge in self.edges], dtype=np.int64)
        conductance = np.array([edge[2] for edge in self.edges])
        kinds = np.array(self.kinds)
        return first[keep], second[keep], conductance[keep], kinds[keep]


def build(net, routes, pin_shapes, parts, macros, vias, mode, plant, log):
    wires_raw, via_points = routes
    wires = []
    for layer, width, start, end in wires_raw:
        if layer in METALS and width > 0:
            wires.append(Wire(layer, path_rect(width, start, end)))

    # Drop every other M7 strap for the planted fault
    if plant == "m7":
        straps = sorted((wire for wire in wires if wire.layer == "M7"), key=lambda wire: wire.rect[0])
        dropped = set(id(wire) for wire in straps[1::2])
        wires = [wire for wire in wires if id(wire) not in dropped]
        log(f"  planted: {len(dropped)} of {len(straps)} M7 straps of {net} removed")

    # Add the partitions' M6 pins as wires of their own
    centres = {}
    for part in parts:
        macro = macros[part["master"]]
        rects = [transform(rect, part["origin"], part["orient"], macro["size"])
                 for layer, rect in macro["pins"][net] if layer == "M6"]
        left = min(rect[0] for rect in rects)
        right = max(rect[2] for rect in rects)
        bottom = min(rect[1] for rect in rects)
        top = max(rect[3] for rect in rects)
        centres[part["name"]] = (round((left + right) / 2, 4), round((bottom + top) / 2, 4))
        for rect in rects:
            wires.append(Wire("M6", rect, owner=part["name"]))

    by_layer = {layer: [wire for wire in wires if wire.layer == layer] for layer in METALS}
    network = Network()

    # Tie every pin strap to the partition's centre node in the single-node mode
    alias = {}
    if mode == "centre":
        for wire in by_layer["M6"]:
            if wire.owner:
                point = wire.project(centres[wire.owner])
                wire.points.add(point)
                alias[("M6", point)] = ("centre", wire.owner)

    def node(layer, point):
        return network.node(alias.get((layer, point), (layer, point)))

    # Place the vias on the wires they join
    via_count = {}
    dangling = 0
    crossings = {part["name"]: [] for part in parts}
    own_crossings = []
    for name, point in via_points:
        if name not in vias:
            raise Unreadable(f"via {name} of {net} is defined neither in the DEF nor in the technology LEF")
        via = vias[name]
        if via["bottom"] not in METALS or via["top"] not in METALS:
            continue
        point = (round(point[0], 4), round(point[1], 4))
        below = [wire for wire in by_layer[via["bottom"]] if wire.contains(point)]
        above = [wire for wire in by_layer[via["top"]] if wire.contains(point)]
        if not below or not above:
            dangling += 1
            continue
        # Give every cut its own resistor, from its place along the wire below to its place along the wire above
        lower_nodes = set()
        for offset in via["at"]:
            spot = (point[0] + offset[0], point[1] + offset[1])
            low, high = below[0].project(spot), above[0].project(spot)
            for wire in below:
                wire.points.add(low)
            for wire in above:
                wire.points.add(high)
            lower = node(via["bottom"], low)
            network.resistor(lower, node(via["top"], high), CUT_OHMS[via["cut"]], via["cut"])
            lower_nodes.add(lower)
        via_count[via["cut"]] = via_count.get(via["cut"], 0) + 1
        if via["cut"] == "V6":
            owner = next((wire.owner for wire in below if wire.owner), None)
            (crossings[owner] if owner else own_crossings).append(sorted(lower_nodes))
    if dangling:
        log(f"  {net}: {dangling} vias on M6 to M9 touch no wire above or below and are left out")

    # Join wires that touch on the same layer
    for layer, group in by_layer.items():
        rects = np.array([wire.rect for wire in group]) if group else np.zeros((0, 4))
        for position, wire in enumerate(group):
            overlap = (rects[position + 1:, 0] <= wire.rect[2]) & (rects[position + 1:, 2] >= wire.rect[0]) & \
                      (rects[position + 1:, 1] <= wire.rect[3]) & (rects[position + 1:, 3] >= wire.rect[1])
            for other in np.nonzero(overlap)[0]:
                neighbour = group[position + 1 + other]
                point = junction(wire, neighbour)
                if point is None:
                    continue
                wire.points.add(point)
                neighbour.points.add(point)

    # Split each wire at its points
    for layer, group in by_layer.items():
        for wire in group:
            if len(wire.points) < 2:
                continue
            axis = 0 if wire.horizontal else 1
            ordered = sorted(wire.points, key=lambda point: (point[axis], point[1 - axis]))
            nodes = [node(layer, point) for point in ordered]
            for first, second, start, end in zip(nodes, nodes[1:], ordered, ordered[1:]):
                # Take two points level along the wire as a step across it, to avoid a zero resistor
                length = abs(end[axis] - start[axis]) or abs(end[1 - axis] - start[1 - axis])
                network.resistor(first, second, SHEET_OHMS[layer] * length / wire.width, layer)

    # Hold every node inside a pin shape at the supply
    fixed = np.zeros(len(network.keys), dtype=bool)
    for position, key in enumerate(network.keys):
        if key[0] == "centre":
            continue
        layer, point = key
        for shape_layer, rect in pin_shapes:
            if shape_layer == layer and rect[0] - 1e-6 <= point[0] <= rect[2] + 1e-6 and \
                    rect[1] - 1e-6 <= point[1] <= rect[3] + 1e-6:
                fixed[position] = True
                break
    if not fixed.any():
        raise Unreadable(f"no node of {net} lies on its pin shapes")
    centre_nodes = {part: network.index[("centre", part)] for part in centres
                    if ("centre", part) in network.index}
    return network, fixed, crossings, own_crossings, centre_nodes, centres, via_count


def spread(injected, crossings, amperes):
    """Share a current evenly over crossings, and each crossing's share over its cuts' nodes below."""
    for nodes in crossings:
        injected[nodes] += amperes / len(crossings) / len(nodes)


def pin_nodes(crossings):
    return sorted({node for nodes in crossings for node in nodes})


def reachable(count, first, second, fixed):
    """Nodes with a path to a supply."""
    neighbours = [[] for _ in range(count)]
    for one, other in zip(first.tolist(), second.tolist()):
        neighbours[one].append(other)
        neighbours[other].append(one)
    seen = fixed.copy()
    stack = np.nonzero(fixed)[0].tolist()
    while stack:
        node = stack.pop()
        for other in neighbours[node]:
            if not seen[other]:
                seen[other] = True
                stack.append(other)
    return seen


def solve(count, first, second, conductance, fixed, injected, log, tolerance=1e-11, limit=200000):
    """Drops of the free nodes by conjugate gradients on the conductance matrix, with a Jacobi preconditioner."""
    diagonal = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
    free = ~fixed
    inner = free[first] & free[second]
    a, b, g = first[inner], second[inner], conductance[inner]

    def apply(vector):
        result = diagonal * vector
        result -= np.bincount(a, g * vector[b], count) + np.bincount(b, g * vector[a], count)
        result[fixed] = 0.0
        return result

    drop = np.zeros(count)
    residual = np.where(free, injected, 0.0)
    scale = np.linalg.norm(residual)
    if scale == 0:
        return drop, 0
    inverse = np.where(free & (diagonal > 0), 1.0 / np.where(diagonal > 0, diagonal, 1.0), 0.0)
    step = inverse * residual
    direction = step.copy()
    product = residual @ step
    for iteration in range(1, limit + 1):
        image = apply(direction)
        alpha = product / (direction @ image)
        drop += alpha * direction
        residual -= alpha * image
        if np.linalg.norm(residual) < tolerance * scale:
            return drop, iteration
        step = inverse * residual
        update = residual @ step
        direction = step + (update / product) * direction
        product = update
        if iteration % 5000 == 0:
            log(f"    iteration {iteration}, residual {np.linalg.norm(residual) / scale:.2e}")
    raise Unreadable(f"the solver did not converge in {limit} iterations")


def location(key, owners, centres):
    if key[0] == "centre":
        x, y = centres[key[1]]
        return {"layer": "M6", "x": x, "y": y, "partition": key[1]}
    layer, (x, y) = key
    return {"layer": layer, "x": x, "y": y, "partition": owners.get(key)}


def analyse(net, inputs, arguments, log):
    """Solve one rail and print its tables; returns its summary."""
    started = time.time()
    parts = inputs["parts"]
    sources = [(layer, rect) for layer, rect in inputs["pins"][net] if layer in METALS]
    if not sources:
        raise Unreadable(f"{net} has no pin shape on M6 to M9")
    network, fixed, crossings, own, centre_nodes, centres, via_count = build(
        net, inputs["routes"][net], sources, parts, inputs["macros"], inputs["vias"], arguments.mode,
        arguments.plant, log)
    count = len(network.keys)
    log(f"  {count} nodes, {len(network.edges)} resistors, {int(fixed.sum())} nodes held at the supply on "
        f"{len(sources)} pin shapes; vias " + ", ".join(f"{cut} {via_count[cut]}" for cut in sorted(via_count)))
    log("  crossings per partition: " + ", ".join(f"{part['name']} {len(crossings[part['name']])}"
                                                   for part in parts) + f"; top's own {len(own)}")

    # Draw the current
    partition_amperes = inputs["partition_ma"] / 1000.0
    injected = np.zeros(count)
    owners = {}
    loads = {}
    for part in parts:
        name = part["name"]
        if arguments.mode == "centre":
            if name not in centre_nodes:
                raise Unreadable(f"{name} has no centre node on {net}")
            loads[name] = [centre_nodes[name]]
            injected[centre_nodes[name]] += partition_amperes
        else:
            if not crossings[name]:
                raise Unreadable(f"{name} has no M6-M7 crossing on {net}")
            loads[name] = pin_nodes(crossings[name])
            if arguments.mode == "mapped":
                peak = mapped(injected, crossings[name], partition_amperes, network, part,
                              inputs["macros"][part["master"]], inputs["pin_map"][net])
                log(f"  {name}: the busiest crossing draws {peak:.1f} times the mean")
            else:
                spread(injected, crossings[name], partition_amperes)
        for node in loads[name]:
            owners[network.keys[node]] = name
    if inputs["top_ma"] > 0:
        if not own:
            raise Unreadable(f"the top has no M6-M7 crossing of its own on {net} for its cells")
        spread(injected, own, inputs["top_ma"] / 1000.0)

    # Check that every load reaches a supply
    everything = np.ones(len(network.edges), dtype=bool)
    first, second, _, _ = network.arrays(everything)
    seen = reachable(count, first, second, fixed)
    stranded = np.nonzero((injected > 0) & ~seen)[0]
    if len(stranded):
        raise Unreadable(f"{len(stranded)} loaded nodes have no path to a supply, first {network.keys[stranded[0]]}")
    keep = seen[first] & ~(fixed[first] & fixed[second])
    first, second, conductance, kinds = network.arrays(keep)
    held = fixed | ~seen

    log("  solving")
    drop, iterations = solve(count, first, second, conductance, held, injected, log)
    total = injected.sum()
    current = conductance * (drop[first] - drop[second])
    into_supply = current[held[second] & ~held[first]].sum() - current[held[first] & ~held[second]].sum()
    if abs(into_supply - total) > 1e-6 * total:
        raise Unreadable(f"{into_supply * 1000:.4f} mA reach the supplies of the {total * 1000:.4f} mA drawn")
    log(f"  {iterations} iterations, {time.time() - started:.1f} s; total current {total * 1000:.2f} mA drawn, "
        f"{into_supply * 1000:.2f} mA into the supplies")

    worst = int(np.argmax(drop))
    worst_mv = drop[worst] * 1000
    worst_pct = drop[worst] / arguments.supply * 100
    where = location(network.keys[worst], owners, centres)
    log(f"  worst node: {where['layer']} ({where['x']:.3f}, {where['y']:.3f}) of "
        f"{where['partition'] or 'the top'}, {worst_mv:.2f} mV = {worst_pct:.3f}%")

    # Drop per partition
    reference = inputs["signoff"].get(net, {})
    if reference:
        log("\n  sign-off's drop is at the one node where it draws each partition")
    log(f"\n  {'partition':10} {'mA':>8} {'crossings':>9} {'worst mV':>9} {'mean mV':>8} {'worst %':>8}"
        + (f" {'sign-off mV':>11}" if reference else ""))
    rows = []
    for part in parts:
        name = part["name"]
        values = drop[loads[name]] * 1000
        row = {"partition": name, "current_ma": inputs["partition_ma"], "crossings": len(crossings[name]),
               "worst_mv": float(values.max()), "mean_mv": float(values.mean()),
               "worst_pct": float(values.max() / 10 / arguments.supply)}
        if name in reference:
            row["signoff_mv"] = reference[name]
        rows.append(row)
        log(f"  {name:10} {row['current_ma']:8.2f} {row['crossings']:9d} {row['worst_mv']:9.2f} "
            f"{row['mean_mv']:8.2f} {row['worst_pct']:8.3f}" +
            (f" {reference[name]:11.2f}" if name in reference else ""))

    # Split the worst drop by layer.  A node's drop is the sum of R * I * J over all resistors, where J is the
    # current that a unit load at that node alone drives, so the layers' parts add up to it exactly.
    log("\n  solving for a unit load at the worst node")
    unit = np.zeros(count)
    unit[worst] = 1.0
    sensitivity, _ = solve(count, first, second, conductance, held, unit, log)
    shares = current * (sensitivity[first] - sensitivity[second])
    log(f"\n  {'layer':6} {'resistors':>9} {'peak mA':>8} {'drop mV':>8} {'share %':>7} {'loss mW':>8}")
    table = []
    for kind in ("M6", "V6", "M7", "V7", "M8", "V8", "M9"):
        mask = kinds == kind
        if not mask.any():
            continue
        layer_mv = float(shares[mask].sum() * 1000)
        row = {"layer": kind, "resistors": int(mask.sum()), "peak_ma": float(np.abs(current[mask]).max() * 1000),
               "drop_mv": layer_mv, "share_pct": layer_mv / worst_mv * 100,
               "loss_mw": float((current[mask] ** 2 / conductance[mask]).sum() * 1000)}
        table.append(row)
        log(f"  {kind:6} {row['resistors']:9d} {row['peak_ma']:8.3f} {layer_mv:8.2f} {row['share_pct']:7.1f} "
            f"{row['loss_mw']:8.3f}")
    heaviest = max(table, key=lambda row: row["drop_mv"])
    return {"rail": net, "worst_drop_pct": worst_pct, "worst_drop_mv": worst_mv, "location": where,
            "total_current_ma": total * 1000, "heaviest_layer": heaviest["layer"],
            "heaviest_layer_mv": heaviest["drop_mv"], "partitions": rows, "layers": table, "nodes": count,
            "resistors": int(len(first)), "iterations": iterations, "seconds": time.time() - started}


# Loads and limits

def read_partition_mw(path):
    with open(path) as stream:
        report = json.load(stream)
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)) or value <= 0:
        raise Unreadable(f"{path} gives no figures.power_mw")
    return float(value)


def read_top_mw(path, masters):
    total = 0.0
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if "cell" not in header or "total_w" not in header:
            raise Unreadable(f"{path} has no cell and total_w columns")
        cell, power = header.index("cell"), header.index("total_w")
        for number_, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Unreadable(f"{path}:{number_}: {len(fields)} fields, expected {len(header)}")
            if fields[cell] not in masters:
                total += number(fields[power], f"{path}:{number_}")
    return total * 1000.0


def read_signoff_drops(folder, supply, parts):
    """Drop of each partition's single node in sign-off's own IR run, per rail, in mV."""
    drops = {}
    names = {part["name"] for part in parts}
    for net in RAILS:
        path = os.path.join(folder, f"{net}.voltage.csv")
        with open(path) as stream:
            header = stream.readline().strip().split(",")
            if header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
                raise Unreadable(f"{path} has an unknown header {header}")
            drops[net] = {}
            for line in stream:
                fields = line.strip().split(",")
                if fields[0] in names and fields[1] == net:
                    volts = number(fields[-1], path)
                    drops[net][fields[0]] = (supply - volts if net == "VDD" else volts) * 1000
        if set(drops[net]) != names:
            raise Unreadable(f"{path} lacks {', '.join(sorted(names - set(drops[net])))}")
    return drops


def read_pin_map(folder):
    """Current into each M5-M6 via of the partition, in its own frame, from its sign-off run with ideal M6 pins."""
    shares = {}
    for net in RAILS:
        path = os.path.join(folder, f"{net}.current.csv")
        points = []
        with open(path) as stream:
            header = stream.readline().strip().split(",")
            if len(header) != 7 or header[-1] != "Current":
                raise Unreadable(f"{path} has an unknown header {header}")
            for number_, line in enumerate(stream, 2):
                fields = line.strip().split(",")
                if fields[0] == "M5" and fields[3] == "M6":
                    where = f"{path}:{number_}"
                    points.append((number(fields[1], where), number(fields[2], where), number(fields[6], where)))
        total = sum(point[2] for point in points)
        if not points or total <= 0:
            raise Unreadable(f"{path} has no current from M6 to M5")
        shares[net] = [(x, y, amperes / total) for x, y, amperes in points]
    return shares


def mapped(injected, crossings, amperes, network, part, macro, pin_map):
    """Give each of the partition's M5-M6 vias' current to the nearest crossing on its strap."""
    xs = np.array([np.mean([network.keys[node][1][0] for node in nodes]) for nodes in crossings])
    ys = np.array([network.keys[nodes[0]][1][1] for nodes in crossings])
    share = np.zeros(len(crossings))
    for x, y, fraction in pin_map:
        spot = transform((x, y, x, y), part["origin"], part["orient"], macro["size"])
        strap = np.abs(ys - spot[1]) < 0.2
        if not strap.any():
            raise Unreadable(f"no crossing of {part['name']} on the strap at y = {spot[1]:.3f}")
        choice = np.nonzero(strap)[0][np.argmin(np.abs(xs[strap] - spot[0]))]
        share[choice] += fraction
    for nodes, fraction in zip(crossings, share):
        injected[nodes] += amperes * fraction / len(nodes)
    return share.max() * len(crossings)


def read_limit(path):
    with open(path, "rb") as stream:
        limits = tomllib.load(stream).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise Unreadable(f"{path} has no [limits] ir_drop_pct")
    return float(limits["ir_drop_pct"])


def read_inputs(arguments, log):
    inputs = {"limit": read_limit(arguments.limits)}
    log(f"Reading {arguments.tech_lef}")
    layers, tech_vias = read_tech_lef(arguments.tech_lef)
    log(f"Reading {arguments.partition_lef}")
    inputs["macros"] = read_macro_lef(arguments.partition_lef, RAILS)
    log(f"Reading {arguments.def_file}")
    sections, units = def_sections(arguments.def_file)
    inputs["vias"] = read_def_vias(*sections.get("VIAS", ("", 0)), arguments.def_file, units, tech_vias, layers)
    inputs["parts"] = read_def_components(*sections["COMPONENTS"], arguments.def_file, units, set(inputs["macros"]))
    if not inputs["parts"]:
        raise Unreadable(f"{arguments.def_file} places no {' or '.join(sorted(inputs['macros']))}")
    inputs["pins"] = read_def_pins(*sections["PINS"], arguments.def_file, units, RAILS)
    inputs["routes"] = read_def_specialnets(*sections["SPECIALNETS"], arguments.def_file, units, RAILS)
    inputs["layers"] = layers

    log(f"Reading {arguments.partition_power}")
    inputs["partition_mw"] = read_partition_mw(arguments.partition_power)
    inputs["top_mw"] = 0.0
    if arguments.top_power:
        log(f"Reading {arguments.top_power}")
        inputs["top_mw"] = read_top_mw(arguments.top_power, set(inputs["macros"]))
    inputs["pin_map"] = {}
    if arguments.mode == "mapped":
        if not arguments.partition_ir:
            raise Unreadable("--mode mapped needs --partition-ir")
        log(f"Reading {arguments.partition_ir}")
        inputs["pin_map"] = read_pin_map(arguments.partition_ir)
    inputs["signoff"] = {}
    if arguments.signoff_ir:
        log(f"Reading {arguments.signoff_ir}")
        inputs["signoff"] = read_signoff_drops(arguments.signoff_ir, arguments.supply, inputs["parts"])
    return inputs


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top's M6 to M9 grid with the partitions' "
                                                 "current on their supply pins")
    parser.add_argument("def_file", metavar="DEF", help="the top's final DEF")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                           "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--partition-lef", required=True, help="the partition's abstract LEF")
    parser.add_argument("--partition-power", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top-power", help="instances.tsv of the top's sign-off power run")
    parser.add_argument("--signoff-ir", help="the top's sign-off ir folder, to print its drops beside these")
    parser.add_argument("--limits", default="signoff/chroma_stage.limits.toml")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage (V)")
    parser.add_argument("--mode", choices=("spread", "centre", "mapped"), default="spread",
                        help="spread: each partition's current evenly over its M6-M7 crossings; centre: on one node "
                             "at the partition's centre, as sign-off draws it; mapped: over the crossings as the "
                             "partition's own sign-off IR run feeds its M6 pins (needs --partition-ir)")
    parser.add_argument("--partition-ir", help="the partition's sign-off ir folder, for --mode mapped")
    parser.add_argument("--plant", choices=PLANTS, help="m7: drop every other M7 strap; current: ten times the current")
    parser.add_argument("--json", help="summary to write")
    arguments = parser.parse_args()

    began = time.time()

    def log(text):
        print(text, flush=True)

    try:
        inputs = read_inputs(arguments, log)
    except (Unreadable, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError,
            json.JSONDecodeError) as error:
        print(f"FAIL: input: {error}")
        sys.exit(1)

    scale = 10.0 if arguments.plant == "current" else 1.0
    inputs["partition_ma"] = inputs["partition_mw"] / arguments.supply * scale
    inputs["top_ma"] = inputs["top_mw"] / arguments.supply * scale
    parts = inputs["parts"]
    log(f"{len(parts)} partitions ({', '.join(part['name'] for part in parts)}) at {inputs['partition_mw']:.2f} mW "
        f"each, the top's cells at {inputs['top_mw']:.2f} mW, on {arguments.supply:.3f} V")
    if arguments.plant == "current":
        log("  planted: current raised tenfold")
    if not arguments.top_power:
        log("  the top's own cells draw nothing: no --top-power given")
    log(f"Mode: {arguments.mode}")

    # List the vias between M6 and M9
    vias, layers = inputs["vias"], inputs["layers"]
    used = sorted({name for net in RAILS for name, _ in inputs["routes"][net][1]
                   if name in vias and vias[name]["bottom"] in METALS and vias[name]["top"] in METALS})
    log(f"\n{'via':34} {'cut':4} {'cuts':>5} {'cut um':>11} {'ohms':>8}")
    for name in used:
        via = vias[name]
        cut_width = layers[via["cut"]].get("width")
        note = "" if cut_width is None or abs(min(via["size"]) - cut_width) < 1e-6 else \
            f"  (the cut layer's width is {cut_width})"
        log(f"{name:34} {via['cut']:4} {via['cuts']:5d} {via['size'][0]:5.3f}x{via['size'][1]:5.3f} "
            f"{CUT_OHMS[via['cut']] / via['cuts']:8.4f}{note}")

    limit = inputs["limit"]
    summary = {"design": arguments.def_file, "mode": arguments.mode, "plant": arguments.plant,
               "supply_v": arguments.supply, "limit_pct": limit, "partition_mw": inputs["partition_mw"],
               "top_mw": inputs["top_mw"], "rails": []}
    failures = 0
    for net in RAILS:
        log(f"\n== {net}")
        try:
            rail = analyse(net, inputs, arguments, log)
        except Unreadable as error:
            print(f"FAIL: {net}: {error}")
            failures += 1
            continue
        rail["verdict"] = "PASS" if rail["worst_drop_pct"] <= limit else "FAIL"
        failures += rail["verdict"] == "FAIL"
        summary["rails"].append(rail)
        where = rail["location"]
        print(f"\n{rail['verdict']}: {net} drop {rail['worst_drop_pct']:.3f}% ({rail['worst_drop_mv']:.2f} mV, "
              f"at most {limit:.2f}%) at {where['layer']} ({where['x']:.3f}, {where['y']:.3f}) of "
              f"{where['partition'] or 'the top'}; {rail['heaviest_layer']} carries "
              f"{rail['heaviest_layer_mv']:.2f} mV of it", flush=True)

    summary["seconds"] = time.time() - began
    summary["verdict"] = "FAIL" if failures else "PASS"
    if arguments.json:
        os.makedirs(os.path.dirname(arguments.json) or ".", exist_ok=True)
        with open(arguments.json, "w") as stream:
            json.dump(summary, stream, indent=2)
        log(f"\nWrote {arguments.json}")
    print(f"\nTOP IR {summary['verdict']} ({arguments.mode}{', planted ' + arguments.plant if arguments.plant else ''}, "
          f"{summary['seconds']:.1f} s)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
