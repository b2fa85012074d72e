# Layout and netlist readers for the map generators

import hashlib
import re
from pathlib import Path

from scan_shift import read_netlist

ORIENTS = ("N", "S", "FN", "FS")

# Kit cell families, by master name
BUFFER = re.compile(r"(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"(INV|CKINV)")
SCAN_FLOP = re.compile(r"SDF")
PLAIN_FLOP = re.compile(r"(DFF|ASYNC_DFF)")
LATCH = re.compile(r"(DLL|DHL)")
CLOCK_GATE = re.compile(r"ICG")
TIE = re.compile(r"TIE(LO|HI)")


class MapError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def require(path, what):
    if not Path(path).is_file():
        raise MapError(f"no {what} at {path}")
    return Path(path)


# LEF macros

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}


class LefPin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


def read_lef(paths, masters=None):
    """Macros of LEF files: class, size, and pins with their direction and shapes in um."""
    masters = {} if masters is None else masters
    for path in paths:
        path = require(path, "LEF")
        text = re.sub(r"#[^\n]*", "", path.read_text())
        text = re.sub(r"PROPERTYDEFINITIONS.*?END\s+PROPERTYDEFINITIONS", "", text, flags=re.S)
        tokens = text.replace(";", " ; ").split()
        position = 0
        while position < len(tokens):
            if tokens[position] != "MACRO":
                position += 1
                continue
            master = Master(tokens[position + 1])
            position += 2
            pin = None
            shape_layer = None
            in_port = in_obs = False
            while position < len(tokens):
                word = tokens[position]
                if word == "END":
                    name = tokens[position + 1] if position + 1 < len(tokens) else ""
                    if pin is None and not in_obs and name == master.name:
                        position += 2
                        break
                    if in_port or in_obs:
                        in_port = in_obs = False
                        position += 1
                    elif pin is not None and name == pin.name:
                        master.pins[pin.name] = pin
                        pin = None
                        position += 2
                    else:
                        position += 1
                    continue
                statement_end = tokens.index(";", position) if word not in ("PIN", "PORT", "OBS") else position
                words = tokens[position:statement_end]
                if word == "CLASS" and pin is None:
                    master.kind = words[1]
                elif word == "SIZE":
                    try:
                        master.size = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise MapError(f"{path}: bad SIZE of {master.name}") from None
                elif word == "PIN":
                    pin = LefPin(tokens[position + 1])
                    position += 2
                    continue
                elif word == "PORT":
                    in_port = True
                elif word == "OBS":
                    in_obs = True
                elif pin is not None and word == "DIRECTION":
                    pin.direction = words[1]
                elif pin is not None and word == "USE":
                    pin.use = words[1]
                elif in_port and word == "LAYER":
                    shape_layer = words[1]
                elif in_port and word == "RECT":
                    numbers = [value for value in words[1:] if value != "MASK"]
                    try:
                        rect = tuple(float(value) for value in numbers[-4:])
                    except ValueError:
                        raise MapError(f"{path}: bad RECT in pin {pin.name} of {master.name}") from None
                    pin.shapes.append((shape_layer, rect))
                position = statement_end + 1 if word not in ("PORT", "OBS") else position + 1
            masters[master.name] = master
    return masters


# DEF components and pins

class Component:
    def __init__(self, name, master, status, origin, orient):
        self.name = name
        self.master = master
        self.status = status
        self.origin = origin
        self.orient = orient


def def_name(token):
    return token.replace("\\", "")


def read_def(path, want_pins=False):
    """Die area, components and (if asked) pins of a DEF, in um."""
    path = require(path, "DEF")
    units = None
    die = None
    components = {}
    pins = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    die = tuple(value / units for value in numbers[:4])
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] == "PINS" and want_pins:
                    section = "PINS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                component = read_component(statement, units, path)
                if component is not None:
                    components[component.name] = component
            else:
                pin = read_def_pin(statement, units, path)
                pins[pin["name"]] = pin
            statement = []
    if units is None or die is None:
        raise MapError(f"{path}: no UNITS or DIEAREA")
    if not components:
        raise MapError(f"{path}: no components")
    return {"die": die, "components": components, "pins": pins}


def read_component(words, units, path):
    if words[0] != "-":
        raise MapError(f"{path}: bad component statement {' '.join(words[:4])}")
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            try:
                origin = (float(words[at + 2]) / units, float(words[at + 3]) / units)
            except (IndexError, ValueError):
                raise MapError(f"{path}: bad placement of {words[1]}") from None
            return Component(def_name(words[1]), words[2], status, origin, words[at + 5])
    return Component(def_name(words[1]), words[2], "UNPLACED", None, None)


def read_def_pin(words, units, path):
    pin = {"name": def_name(words[1]), "layer": None, "rect": None, "origin": None, "orient": None}
    for at, word in enumerate(words):
        if word == "DIRECTION":
            pin["direction"] = words[at + 1]
        elif word == "LAYER" and pin["layer"] is None:
            pin["layer"] = words[at + 1]
            numbers = [float(value) / units for value in words[at + 2:at + 12] if re.fullmatch(r"-?\d+", value)]
            pin["rect"] = tuple(numbers[:4])
        elif word in ("PLACED", "FIXED") and pin["origin"] is None:
            try:
                pin["origin"] = (float(words[at + 2]) / units, float(words[at + 3]) / units)
            except (IndexError, ValueError):
                raise MapError(f"{path}: bad placement of pin {pin['name']}") from None
            pin["orient"] = words[at + 5]
    return pin


# Placement frames

def flips(orient):
    if orient not in ORIENTS:
        raise MapError(f"orientation {orient} is not read; only N, S, FN and FS are")
    return orient in ("S", "FN"), orient in ("S", "FS")


def orient_of(flip_x, flip_y):
    return {(False, False): "N", (True, True): "S", (True, False): "FN", (False, True): "FS"}[(flip_x, flip_y)]


class Frame:
    """Placement of a block of a given size at an origin and orientation."""

    def __init__(self, origin, orient, size):
        self.origin = origin
        self.orient = orient
        self.size = size
        self.flip_x, self.flip_y = flips(orient)

    def point(self, x, y):
        width, height = self.size
        return (self.origin[0] + (width - x if self.flip_x else x),
                self.origin[1] + (height - y if self.flip_y else y))

    def rect(self, rect):
        x0, y0 = self.point(rect[0], rect[1])
        x1, y1 = self.point(rect[2], rect[3])
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    def place(self, origin, orient, size):
        """Origin and orientation at this frame's parent of a master placed inside the block."""
        inner_x, inner_y = flips(orient)
        box = self.rect((origin[0], origin[1], origin[0] + size[0], origin[1] + size[1]))
        return (box[0], box[1]), orient_of(inner_x != self.flip_x, inner_y != self.flip_y)


# Netlist connectivity

def bit_name(pin, index, width):
    return pin if width is None else f"{pin}[{index}]"


class Netlist:
    """One module of a structural netlist, with drivers and loads bit by bit."""

    def __init__(self, path, top, masters, submodules=()):
        path = require(path, "netlist")
        modules, _ = read_netlist(path)
        if top not in modules:
            raise MapError(f"{path} has no module {top}")
        self.path = path
        self.module = modules[top]
        self.masters = masters
        self.submodules = {module.module.name: module for module in submodules}
        self.instances = self.module.instances
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for name, direction in self.module.ports.items():
            for bit in self.port_bits(name):
                if direction == "input":
                    self.driver[bit] = ("", bit)
                else:
                    self.loads.setdefault(bit, []).append(("", bit))
        for instance in self.instances.values():
            pins = {}
            for pin, nets in instance.pins.items():
                width = self.pin_width(instance.cell, pin, len(nets))
                for offset, net in enumerate(nets):
                    bit = bit_name(pin, width[0] - offset if width else None, width)
                    pins[bit] = net
                    if self.direction(instance.cell, pin) == "output":
                        if net in self.driver and not net.startswith("1'b"):
                            raise MapError(f"{path}: net {net} has two drivers, {self.driver[net][0]} "
                                           f"and {instance.name}")
                        self.driver[net] = (instance.name, bit)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, bit))
            self.pins[instance.name] = pins

    def port_bits(self, name):
        width = self.module.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def pin_width(self, cell, pin, count):
        if cell == "assign":
            return None
        if cell in self.submodules:
            return self.submodules[cell].module.widths.get(pin)
        master = self.masters.get(cell)
        if master is None:
            raise MapError(f"{self.path}: no LEF for {cell}")
        indices = [int(match.group(1)) for name in master.pins
                   if (match := re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name))]
        if not indices:
            if count > 1:
                raise MapError(f"{self.path}: {count} nets on scalar pin {pin} of {cell}")
            return None
        return (max(indices), min(indices))

    def direction(self, cell, pin):
        if cell == "assign":
            return "output" if pin == "Y" else "input"
        if cell in self.submodules:
            return self.submodules[cell].module.ports.get(pin, "input")
        master = self.masters[cell]
        pin_names = [name for name in master.pins if name == pin or name.startswith(pin + "[")]
        if not pin_names:
            raise MapError(f"{self.path}: {cell} has no pin {pin}")
        return master.pins[pin_names[0]].direction.lower()

    def cell(self, name):
        return self.instances[name].cell

    def net(self, instance, bit):
        return self.pins[instance].get(bit)

    def inputs(self, instance):
        cell = self.cell(instance)
        return [(bit, net) for bit, net in self.pins[instance].items()
                if self.direction(cell, re.sub(r"\[\d+\]$", "", bit)) != "output"]

    def family(self, instance):
        cell = self.cell(instance)
        if cell == "assign":
            return "buffer"
        if cell in self.submodules:
            return "partition"
        if self.masters[cell].kind == "BLOCK":
            return "macro"
        for family, pattern in (("buffer", BUFFER), ("inverter", INVERTER), ("scan flop", SCAN_FLOP),
                                ("flop", PLAIN_FLOP), ("latch", LATCH), ("clock gate", CLOCK_GATE),
                                ("tie", TIE)):
            if pattern.match(cell):
                return family
        return "logic"

    def back_through_buffers(self, net):
        """Driver of a net seen through buffers and inverters; returns (driver, cells passed)."""
        passed = []
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "":
                return driver, passed
            if self.family(driver[0]) not in ("buffer", "inverter"):
                return driver, passed
            passed.append(driver[0])
            net = self.net(driver[0], "A")
            if net is None:
                return None, passed

    def forward_through_buffers(self, net):
        """Loads of a net seen through buffers and inverters; returns [(load, cells passed)]."""
        found = []
        pending = [(net, [])]
        while pending:
            net, passed = pending.pop()
            for load in self.loads.get(net, []):
                if load[0] and self.family(load[0]) in ("buffer", "inverter") and load[1] == "A":
                    pending.append((self.net(load[0], "Y"), passed + [load[0]]))
                else:
                    found.append((load, passed))
        return found
