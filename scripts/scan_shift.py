#!/usr/bin/env python3
# Scan shift simulation of the stitched chains

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
BALANCE = 1.10
CHECKED_BITS = 256
PARTITIONS = [f"u_lane{lane}" for lane in range(6)]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def say(text):
    print(text, flush=True)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = {}


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = start


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Read a structural netlist into modules whose instance pins list their nets bit by bit, MSB first."""
    text = Path(path).read_text()
    tokens = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(text)
              if not m.group(0).startswith(("//", "/*"))]
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise SyntaxError(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token[0] != expected:
            raise SyntaxError(f"{path}: expected '{expected}' at offset {token[1]}, found '{token[0]}'")
        position += 1
        return token

    def peek():
        return tokens[position][0] if position < len(tokens) else ""

    def span(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def read_expression(module):
        token = take()[0]
        if token == "{":
            bits = []
            while True:
                bits += read_expression(module)
                separator = take()[0]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise SyntaxError(f"{path}: bad concatenation near '{separator}'")
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            width, digits = token.split("'")
            digits = digits[1:].replace("_", "").rjust(int(width), "0")
            return [f"1'b{digit.lower()}" for digit in digits]
        name = unescape(token)
        if peek() == "[":
            take("[")
            high = int(take()[0])
            low = high
            if peek() == ":":
                take(":")
                low = int(take()[0])
            take("]")
            return [f"{name}[{i}]" for i in span(high, low)]
        if name in module.widths:
            return [f"{name}[{i}]" for i in span(*module.widths[name])]
        return [name]

    while position < len(tokens):
        if take()[0] != "module":
            continue
        module = Module(unescape(take()[0]))
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                token = take()[0]
                if token != ",":
                    module.port_order.append(unescape(token))
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword, start, _ = take()
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    high = int(take()[0])
                    take(":")
                    width = (high, int(take()[0]))
                    take("]")
                while True:
                    name = unescape(take()[0])
                    if width is not None:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if take()[0] == ";":
                        break
                continue
            if keyword == "assign":
                # Read a continuous assignment as one buffer a bit
                targets = read_expression(module)
                take("=")
                sources = read_expression(module)
                end = take(";")[2]
                if len(targets) != len(sources):
                    raise SyntaxError(f"{path}: assignment of unequal widths at offset {start}")
                for target, source in zip(targets, sources):
                    instance = Instance("assign", f"assign {target}", start)
                    instance.pins = {"A": [source], "Y": [target]}
                    instance.end = end
                    module.instances[instance.name] = instance
                continue
            if keyword == "#":
                raise SyntaxError(f"{path}: parameters at offset {start} are not read")
            instance = Instance(unescape(keyword), unescape(take()[0]), start)
            take("(")
            while peek() != ")":
                if take()[0] == ",":
                    continue
                pin = take()[0]
                take("(")
                instance.pins[pin] = read_expression(module) if peek() != ")" else []
                take(")")
            take(")")
            instance.end = take(";")[2]
            module.instances[instance.name] = instance
        take("endmodule")
    return modules, text


def cell_kind(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", cell)


def cell_outputs(model_dir, own_models):
    """Output pins of every cell and macro, from their Verilog models."""
    outputs = {}
    for source in sorted(Path(model_dir).glob("*.v")) + sorted(Path(own_models).glob("*.v")):
        text = re.sub(r"//[^\n]*", "", source.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", match.group(2)):
                for piece in declaration.group(1).split(","):
                    words = re.sub(r"\[[^\]]*\]", " ", piece).split()
                    if words and words[0] in ("input", "inout", "output"):
                        break
                    words = [word for word in words if word not in ("reg", "wire", "logic")]
                    if words:
                        names.add(words[-1])
            outputs[cell_kind(match.group(1))] = names
    return outputs


class Design:
    """Modules of a netlist with the loads of each net."""

    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.loads = {name: self.index_loads(module) for name, module in modules.items()}
        self.drivers = {}
        self.legs = {}
        self.plans = {}

    def is_output(self, cell, pin):
        if cell == "assign":
            return pin == "Y"
        if cell in self.modules:
            return self.modules[cell].ports.get(pin) == "output"
        names = self.outputs.get(cell_kind(cell))
        if names is None:
            raise KeyError(f"no model for cell {cell}")
        return pin in names

    def driver(self, module, net):
        """Input port or instance pin that drives a net, as ("port", name) or (instance, pin)."""
        if module.name not in self.drivers:
            drivers = {}
            for name, direction in module.ports.items():
                if direction == "input":
                    bits = [name]
                    if name in module.widths:
                        high, low = module.widths[name]
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    drivers.update((bit, ("port", name)) for bit in bits)
            for instance in module.instances.values():
                for pin, bits in instance.pins.items():
                    if self.is_output(instance.cell, pin):
                        drivers.update((bit, (instance, pin)) for bit in bits)
            self.drivers[module.name] = drivers
        return self.drivers[module.name].get(net)

    def index_loads(self, module):
        loads = {}
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                if self.is_output(instance.cell, pin):
                    continue
                for index, bit in enumerate(bits):
                    loads.setdefault(bit, []).append((instance, pin, len(bits) - 1 - index))
        return loads


def pin_bit(instance, pin, index=0):
    bits = instance.pins.get(pin, [])
    return bits[len(bits) - 1 - index] if len(bits) > index else None


class ChainError(Exception):
    def __init__(self, text, length=0, inverted=0, flops=()):
        super().__init__(text)
        self.length = length
        self.inverted = inverted
        self.flops = list(flops)


def scan_sinks(design, module, net):
    """Scan stages that a net reaches through buffers and inverters, with the inversions on the way."""
    sinks = []
    pending = [(net, 0)]
    seen = set()
    legs = design.legs.get(module.name, {})
    while pending:
        bit, inversions = pending.pop()
        if bit is None or bit in seen:
            continue
        seen.add(bit)
        if bit.startswith("scan_out[") and module.ports.get("scan_out") == "output":
            sinks.append(("port", bit, inversions))
        for instance, pin, index in design.loads[module.name].get(bit, []):
            kind = cell_kind(instance.cell)
            if (instance.name, pin) in legs:
                sinks.append(("leg", module.instances[legs[(instance.name, pin)]], inversions))
            elif instance.cell in design.modules:
                if pin == "scan_in":
                    sinks.append(("partition", (instance, index), inversions))
            elif kind.startswith("SDFH") and pin == "SI":
                sinks.append(("flop", instance, inversions))
            elif kind.startswith("DLL") and pin == "D" and instance.name.startswith("scan_lockup_"):
                sinks.append(("latch", instance, inversions))
            elif kind.startswith("AND2") and pin == "A" and instance.name.startswith("scan_out_gate_"):
                pending.append((pin_bit(instance, "Y"), inversions))
            elif re.match(r"(BUF|HB|assign$)", kind) and pin == "A":
                pending.append((pin_bit(instance, "Y"), inversions))
            elif re.match(r"(INV|CKINV)", kind) and pin == "A":
                pending.append((pin_bit(instance, "Y"), inversions ^ 1))
    return sinks


# Metal ECO plans

class PlanError(ValueError):
    pass


class Plan:
    """Items of one level's metal ECO plan: spares taken, pins moved and scan legs."""

    def __init__(self, paths=()):
        self.paths = [Path(path) for path in paths]
        self.spares = []
        self.moves = []
        self.legs = {}
        self.renamed = {}
        for path in self.paths:
            self.read(path)

        # Name the renamed spares of the legs by their new names
        self.legs = {self.renamed.get(flop, flop): [(self.renamed.get(gate, gate), pin) for gate, pin in leg]
                     for flop, leg in self.legs.items()}

    def read(self, path):
        if not path.is_file():
            raise PlanError(f"no plan file {path}")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = [unescape(word) for word in line.split("#", 1)[0].split()]
            if not words:
                continue
            where = f"{path}:{number}"
            keyword, fields = words[0], words[1:]
            if keyword == "spare" and len(fields) >= 3:
                pins = {}
                for field in fields[2:]:
                    pin, _, net = field.partition("=")
                    net = net.removeprefix("new:")
                    if not re.fullmatch(r"\w+", pin) or not net or pin in pins:
                        raise PlanError(f"{where}: bad connection '{field}'")
                    pins[pin] = net
                name = fields[1] if fields[1] != "-" else fields[0]
                if fields[0] in self.renamed or any(item["spare"] == fields[0] for item in self.spares):
                    raise PlanError(f"{where}: spare {fields[0]} is taken twice")
                if name != fields[0]:
                    self.renamed[fields[0]] = name
                self.spares.append({"spare": fields[0], "name": name, "pins": pins, "where": where})
            elif keyword == "pin" and len(fields) == 3:
                net = fields[2].removeprefix("new:")
                if not net:
                    raise PlanError(f"{where}: no net for pin {fields[1]} of {fields[0]}")
                self.moves.append({"instance": fields[0], "pin": fields[1], "net": net, "where": where})
            elif keyword == "scan" and len(fields) >= 2:
                leg = []
                for field in fields[1:]:
                    instance, _, pin = field.rpartition("/")
                    if not instance or not re.fullmatch(r"\w+", pin):
                        raise PlanError(f"{where}: bad leg pin '{field}'")
                    leg.append((unescape(instance), pin))
                if fields[0] in self.legs:
                    raise PlanError(f"{where}: a second scan leg for {fields[0]}")
                self.legs[fields[0]] = leg
            else:
                raise PlanError(f"{where}: cannot read '{line.strip()}'")


# Gate functions on a scan leg, by family
GATES = {
    "BUF": lambda v: v["A"],
    "HB": lambda v: v["A"],
    "INV": lambda v: 1 - v["A"],
    "AND2": lambda v: v["A"] & v["B"],
    "OR2": lambda v: v["A"] | v["B"],
    "NAND2": lambda v: 1 - (v["A"] & v["B"]),
    "NOR2": lambda v: 1 - (v["A"] | v["B"]),
    "XOR2": lambda v: v["A"] ^ v["B"],
    "XNOR2": lambda v: 1 - (v["A"] ^ v["B"]),
    "AOI21": lambda v: 1 - ((v["A1"] & v["A2"]) | v["B"]),
    "OAI21": lambda v: 1 - ((v["A1"] | v["A2"]) & v["B"]),
}


def gate_family(cell):
    match = re.match(r"HB|[A-Z]+\d*", cell_kind(cell))
    return match.group(0) if match else ""


def held_value(design, module, net):
    """Value of a net in shift mode if scan_en, scan_mode or a tie sets it, else None."""
    inverted = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            return int(net[-1]) ^ inverted
        driver = design.driver(module, net)
        if driver is None:
            return None
        if driver[0] == "port":
            return 1 ^ inverted if driver[1] in ("scan_en", "scan_mode") else None
        kind = cell_kind(driver[0].cell)
        if kind.startswith("TIELO"):
            return inverted
        if kind.startswith("TIEHI"):
            return 1 ^ inverted
        if re.match(r"(BUF|HB|INV|assign$)", kind) and pin_bit(driver[0], "A") is not None:
            inverted ^= kind.startswith("INV")
            net = pin_bit(driver[0], "A")
            continue
        return None
    return None


def gate_inversion(design, module, gate, pin):
    """Inversion from one input of a gate to its output with scan_en high; raises if the input does not steer it."""
    function = GATES.get(gate_family(gate.cell))
    if function is None:
        raise ValueError(f"{gate.name} is a {gate.cell}, whose function the walk does not know")
    inputs = [name for name in gate.pins if not design.is_output(gate.cell, name)]
    if pin not in inputs:
        raise ValueError(f"{gate.name} has no input {pin}")
    fixed = {name: held_value(design, module, pin_bit(gate, name)) for name in inputs if name != pin}
    free = [name for name, value in fixed.items() if value is None]
    results = set()
    for combination in range(1 << len(free)):
        values = dict(fixed)
        values.update({name: (combination >> position) & 1 for position, name in enumerate(free)})
        results.add((function(dict(values, **{pin: 0})), function(dict(values, **{pin: 1}))))
    low, high = results.pop() if len(results) == 1 else (0, 0)
    if low == high:
        held = ", ".join(f"{name}={value}" for name, value in sorted(fixed.items()) if value is not None)
        raise ValueError(f"{gate.name}/{pin} does not steer {gate.name} in shift mode ({held or 'no input held'})")
    return low


def follow_leg(design, module, flop, leg):
    """Check a scan leg from its last listed pin up to the flop's D; returns its inversion."""
    inverted = 0
    for position in range(len(leg) - 1, -1, -1):
        name, pin = leg[position]
        gate = module.instances[name]
        outputs = [bits[0] for output, bits in gate.pins.items() if design.is_output(gate.cell, output) and bits]
        target, target_pin = flop, "D"
        if position:
            target, target_pin = module.instances[leg[position - 1][0]], leg[position - 1][1]
        if pin_bit(target, target_pin) is None or pin_bit(target, target_pin) not in outputs:
            raise ValueError(f"{target.name}/{target_pin} is not driven by {name}")
        inverted ^= gate_inversion(design, module, gate, pin)
    return inverted


def attach_plan(design, module, plan):
    """Hang a plan's scan legs on a module, keyed by the pin where each leg starts."""
    for flop, leg in plan.legs.items():
        for name in [flop] + [instance for instance, _ in leg]:
            if name not in module.instances:
                raise PlanError(f"the plan's scan leg of {flop} names {name}, which {module.name} lacks")
        if "D" not in module.instances[flop].pins or not {"Q", "QN"} & set(module.instances[flop].pins):
            raise PlanError(f"{flop} of {module.name} is no flop with D and Q or QN")
        design.legs.setdefault(module.name, {})[leg[-1]] = flop
    design.plans[module.name] = plan


def describe_sink(sink):
    kind, target, _ = sink
    if kind == "port":
        return target
    if kind == "partition":
        return f"{target[0].name}/scan_in[{target[1]}]"
    if kind == "leg":
        return f"the scan leg of {target.name}"
    return target.name


def walk_chain(design, module, chain, cache):
    """Follow a chain from scan_in[chain] to its scan output through SI and QN pins, latches and partitions."""
    key = (module.name, chain)
    if key in cache:
        return cache[key]
    net = f"scan_in[{chain}]"
    length = 0
    inverted = 0
    flops = []
    latches = 0
    partitions = []
    visited = set()

    def broken(text):
        return ChainError(f"chain {chain} of {module.name} {text}", length, inverted, flops)

    while True:
        sinks = scan_sinks(design, module, net)
        if not sinks:
            raise broken(f"is cut at net {net} after {length} flops")
        if len(sinks) > 1:
            raise broken(f"forks at net {net} into {', '.join(describe_sink(sink) for sink in sinks[:4])}")
        kind, target, inversions = sinks[0]
        inverted ^= inversions
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise broken(f"ends at {target}")
            break
        if kind == "leg":
            try:
                inverted ^= follow_leg(design, module, target, design.plans[module.name].legs[target.name])
            except ValueError as error:
                raise broken(f"is cut in the scan leg of {target.name} after {length} flops: {error}")
        if kind in ("flop", "leg"):
            if target.name in visited:
                raise broken(f"loops at {target.name}")
            visited.add(target.name)
            flops.append(target.name)
            length += 1
            inverted ^= "QN" in target.pins
            net = pin_bit(target, "QN" if "QN" in target.pins else "Q")
        elif kind == "latch":
            latches += 1
            net = pin_bit(target, "Q")
        else:
            instance, index = target
            if index != chain:
                raise broken(f"enters {instance.name} at scan_in[{index}]")
            if instance.name in partitions:
                raise broken(f"passes {instance.name} twice")
            try:
                inner = walk_chain(design, design.modules[instance.cell], index, cache)
            except ChainError as error:
                raise ChainError(f"chain {chain} of {module.name}, in {instance.name}: {error}",
                                 length + error.length, inverted ^ error.inverted, flops)
            partitions.append(instance.name)
            length += inner["length"]
            inverted ^= inner["inverted"]
            latches += inner["latches"]
            net = pin_bit(instance, "scan_out", index)
        if net is None:
            raise broken(f"is cut after {length} flops, at an open output")
    result = {"chain": chain, "length": length, "inverted": inverted, "own": len(flops), "latches": latches,
              "partitions": partitions, "flops": flops}
    cache[key] = result
    return result


def check_structure(design, top, partition_order):
    """Walk every chain of the top; returns the chains and the problems found."""
    cache = {}
    chains = []
    problems = []
    for chain in range(CHAINS):
        try:
            chains.append(walk_chain(design, design.modules[top], chain, cache))
        except ChainError as error:
            problems.append(str(error))
            chains.append({"chain": chain, "length": error.length, "inverted": error.inverted, "broken": True})
            cache[(top, chain)] = {"flops": error.flops, "broken": True}

    # Walk each partition's own chains too, so that its flops are counted where a top chain breaks early
    for name, module in design.modules.items():
        if name != top:
            for chain in range(CHAINS):
                try:
                    walk_chain(design, module, chain, cache)
                except ChainError as error:
                    problems.append(str(error))
                    cache[(name, chain)] = {"flops": error.flops, "broken": True}

    # Print the chains
    say(f"Chains of {top}:")
    say("  chain  length  own flops  latches  output    partitions")
    for result in chains:
        if result.get("broken"):
            say(f"  {result['chain']:5d}  broken after {result['length']} flops")
            continue
        polarity = "inverted" if result["inverted"] else "true"
        say(f"  {result['chain']:5d}  {result['length']:6d}  {result['own']:9d}  {result['latches']:7d}  "
            f"{polarity:8s}  {' '.join(result['partitions']) or '-'}")

    # Require the partitions in ring order
    for result in chains:
        if not result.get("broken") and partition_order and result["partitions"] != partition_order:
            problems.append(f"chain {result['chain']} passes {' '.join(result['partitions'])}, "
                            f"not {' '.join(partition_order)}")

    # Require every scan flop on exactly one chain
    for name, module in design.modules.items():
        owners = {}
        for (module_name, chain), result in cache.items():
            if module_name == name:
                for flop in result["flops"]:
                    owners.setdefault(flop, []).append(chain)
        flops = [i.name for i in module.instances.values() if cell_kind(i.cell).startswith("SDFH")]
        behind_legs = list(design.legs.get(name, {}).values())
        flops += behind_legs
        missing = [flop for flop in flops if flop not in owners]
        shared = [flop for flop, chains_on in owners.items() if len(chains_on) > 1]
        legs = f" ({len(behind_legs)} behind scan legs)" if behind_legs else ""
        say(f"  {name}: {len(flops)} scan flops{legs}, {len(missing)} on no chain, {len(shared)} on two chains")
        if missing:
            problems.append(f"{len(missing)} scan flops of {name} are on no chain, such as {missing[0]}")
        if shared:
            problems.append(f"{len(shared)} scan flops of {name} are on two chains, such as {shared[0]}")

    # Require balance within 10%
    lengths = [result["length"] for result in chains if not result.get("broken")]
    if len(lengths) == CHAINS:
        shortest, longest = min(lengths), max(lengths)
        spread = 100.0 * (longest - shortest) / shortest if shortest else float("inf")
        say(f"  lengths {shortest} to {longest}, {spread:.1f}% apart")
        if shortest == 0 or longest > BALANCE * shortest:
            problems.append(f"chains are not balanced within 10%: {shortest} to {longest} flops")
    return chains, problems


def replace_pin(text, instance, pin, replacement):
    """Offsets and new text for the net of one pin of an instance."""
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[instance.start:instance.end])
    if match is None:
        raise ValueError(f"{instance.name} has no pin {pin}")
    return instance.start + match.start(1), instance.start + match.end(1), replacement


def pin_text(text, instance, pin):
    return re.search(rf"\.{pin}\(([^()]*)\)", text[instance.start:instance.end]).group(1)


def plant_fault(text, design, top, chains, kind):
    """Write a faulty copy of the top's netlist; returns the text, a note and the chains that must fail."""
    module = design.modules[top]

    def middle(chain):
        return module.instances[chains[chain]["flops"][len(chains[chain]["flops"]) // 2]]

    if kind == "swap":
        first, second = middle(1), middle(2)
        edits = [replace_pin(text, first, "SI", pin_text(text, second, "SI")),
                 replace_pin(text, second, "SI", pin_text(text, first, "SI"))]
        note = f"scan inputs of {first.name} (chain 1) and {second.name} (chain 2) swapped"
        planted = {1, 2}
    elif kind == "swap-partition":
        instance = module.instances[PARTITIONS[2]]
        bits = [bit.strip() for bit in pin_text(text, instance, "scan_in").strip("{}").split(",")]
        bits[-2], bits[-3] = bits[-3], bits[-2]
        edits = [replace_pin(text, instance, "scan_in", "{" + ",\n    ".join(bits) + "}")]
        note = f"scan_in[1] and scan_in[2] of {instance.name} swapped"
        planted = {1, 2}
    elif kind == "cut":
        instance = middle(3)
        edits = [replace_pin(text, instance, "SI", "")]
        note = f"scan input of {instance.name} (chain 3) left open"
        planted = {3}
    elif kind == "enable":
        # The walk follows SI and QN only, so only the simulation can see this one.
        instance = middle(4)
        edits = [replace_pin(text, instance, "SE", "1'b0")]
        note = f"scan enable of {instance.name} (chain 4) tied low"
        planted = {4}
    else:
        raise ValueError(kind)
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, note, planted


def plant_leg_fault(text, design, module):
    """Move the first pin of a scan leg to a tie net in a copy of a netlist; returns the text, a note and the chain."""
    (name, pin), flop = next(iter(design.legs[module.name].items()))
    gate = module.instances[name]

    # Prefer a tie cell of the gate's own spare cluster
    cluster = re.match(r"spare_(.*)_[a-z]+\d*_\d+$", name)
    ties = sorted((not (cluster and tie.name.startswith(f"spare_tie_{cluster.group(1)}_")), tie.name)
                  for tie in module.instances.values() if cell_kind(tie.cell).startswith("TIELO"))
    if not ties:
        raise ValueError(f"{module.name} has no tie cell to cut the scan leg of {flop} with")
    tie_net = pin_bit(module.instances[ties[0][1]], "L")
    start, end, replacement = replace_pin(text, gate, pin, tie_net)
    text = text[:start] + replacement + text[end:]
    planted = {chain for chain in range(CHAINS)
               if flop in walk_chain(design, module, chain, {})["flops"]}
    return text, f"{name}/{pin} of the scan leg of {flop} moved to tie net {tie_net}", planted


def write_cell_models(model_dir, own_models, out_dir):
    """Copy the kit's cell models under the netlist's cell names, and add the own models of the macros."""
    out_dir.mkdir(parents=True, exist_ok=True)
    files = []
    kit_cells = set()
    for source in sorted(Path(model_dir).glob("asap7sc7p5t_*.v")):
        text = source.read_text()
        kit_cells.update(re.findall(r"\bmodule\s+(\w+)_ASAP7_75t_R\b", text))
        for flavour in ("L", "SL"):
            target = out_dir / f"{source.stem}_{flavour}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(target)
    if not files:
        raise FileNotFoundError(f"no cell models in {model_dir}")
    physical = out_dir / "physical_cells.v"
    lines = ["// Physical cells without function"]
    for flavour in ("L", "SL"):
        for cell in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
            lines.append(f"module {cell}_ASAP7_75t_{flavour}; endmodule")
    physical.write_text("\n".join(lines) + "\n")
    files.append(physical)

    # Leave out the behavioural models of kit cells that the RTL runs use, so that the kit's own model is simulated
    for source in sorted(Path(own_models).glob("*.v")):
        names = {cell_kind(name) for name in re.findall(r"\bmodule\s+(\w+)", source.read_text())}
        if not names & kit_cells:
            files.append(source)
    return files


def run_simulation(command, files, out_dir, name, timeout):
    """Run the simulator on a file list; returns the exit status (None on time-out), the log and the seconds."""
    file_list = out_dir / f"{name}.f"
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    log = out_dir / f"{name}.log"
    say(f"Simulating, log in {log}")
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(command.replace("{files}", str(file_list))), stdout=handle,
                                    stderr=subprocess.STDOUT, cwd=out_dir, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, log, time.time() - start


def write_chain_package(path, top, netlists, chains, cycles):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(chain["inverted"]) for chain in chains)
    lines = [f"// Scan chains of {top}, from {' and '.join(str(netlist) for netlist in netlists)}",
             "`define SCAN_STAGE" if top == "chroma_stage" else "`define SCAN_LANE",
             "package scan_chains;",
             f"  localparam int COUNT = {CHAINS};",
             f"  localparam int LENGTH [COUNT] = '{{{lengths}}};",
             f"  localparam bit INVERTED [COUNT] = '{{{inverted}}};",
             f"  localparam int CYCLES = {cycles};",
             "endpackage"]
    path.write_text("\n".join(lines) + "\n")


def read_verdicts(log):
    """Chain verdicts and the closing verdict of the testbench."""
    verdicts = {}
    closing = None
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"scan chain (\d+): (PASS|FAIL)\b(.*)", line)
        if match:
            verdicts[int(match.group(1))] = (match.group(2), match.group(3).strip())
        match = re.match(r"scan shift: (PASS|FAIL)\b", line)
        if match:
            closing = match.group(1)
    return verdicts, closing


def main():
    parser = argparse.ArgumentParser(description="Walk and shift every scan chain of a stitched netlist")
    parser.add_argument("level", choices=["lane", "stage"])
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--lane-netlist", help="netlist of chroma_lane, for the top")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's standard-cell Verilog")
    parser.add_argument("--own-models", default=str(ROOT / "tb/models"))
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--simulate", required=True, help="simulator command, with {files} for the file list")
    parser.add_argument("--plan", nargs="+", default=[], help="metal ECO plan of the level")
    parser.add_argument("--lane-plan", nargs="+", default=[], help="metal ECO plan of chroma_lane, for the top")
    parser.add_argument("--plant", choices=["swap", "swap-partition", "cut", "enable", "leg"],
                        help="check a faulty copy of the netlist, and pass only if the check catches the fault")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds allowed for the simulation")
    args = parser.parse_args()
    if args.level == "stage" and not args.lane_netlist:
        parser.error("the top needs --lane-netlist")
    if args.level == "lane" and args.lane_plan:
        parser.error("give the partition's plan as --plan")

    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    top = "chroma_stage" if args.level == "stage" else "chroma_lane"
    order = PARTITIONS if args.level == "stage" else []
    started = time.time()

    # Read the netlists
    netlists = [Path(args.netlist)] + ([Path(args.lane_netlist)] if args.level == "stage" else [])
    modules = {}
    sources = {}
    for position, netlist in enumerate(netlists):
        if not netlist.is_file():
            say(f"FAIL: no netlist {netlist}")
            return 1
        say(f"Reading {netlist}")
        found, text = read_netlist(netlist)
        sources.update((name, (position, text)) for name in found)
        modules.update(found)
    if top not in modules or "chroma_lane" not in modules:
        say(f"FAIL: the netlists lack {top} or chroma_lane")
        return 1
    outputs = cell_outputs(args.cell_models, args.own_models)

    # Read the metal ECO plans
    plan_files = {top: args.plan, "chroma_lane": args.lane_plan} if args.level == "stage" else {top: args.plan}
    try:
        plans = {name: Plan(paths) for name, paths in plan_files.items()}
    except PlanError as error:
        say(f"FAIL: {error}")
        return 1
    for name, plan in plans.items():
        for path in plan.paths:
            say(f"Plan of {name}: {path}, {len(plan.spares)} spares, {len(plan.moves)} pins moved, "
                f"{len(plan.legs)} scan legs")

    def build():
        built = Design(modules, outputs)
        for name, plan in plans.items():
            attach_plan(built, modules[name], plan)
        return built

    try:
        design = build()
    except PlanError as error:
        say(f"FAIL: {error}")
        return 1

    # Plant a fault in a copy of the netlist that holds it
    planted = set()
    if args.plant:
        chains, problems = check_structure(design, top, order)
        if problems:
            say("FAIL: the netlist is faulty before a fault is planted")
            return 1
        target = top
        if args.plant == "leg":
            target = next((name for name in (top, "chroma_lane") if design.legs.get(name)), None)
            if target is None:
                say("FAIL: no plan gives a scan leg to cut")
                return 1
            faulty_text, note, planted = plant_leg_fault(sources[target][1], design, modules[target])
        else:
            faulty_text, note, planted = plant_fault(sources[top][1], design, top, chains, args.plant)
        faulty = out_dir / f"{target}_faulty.v"
        faulty.write_text(faulty_text)
        say(f"Planted fault: {note}, in {faulty}")
        netlists[sources[target][0]] = faulty
        modules.update(read_netlist(faulty)[0])
        design = build()

    # Walk the chains
    say(f"Walking the chains of {netlists[0]}")
    chains, problems = check_structure(design, top, order)
    for problem in problems:
        say(f"FAIL: {problem}")

    # Shift a pseudo-random sequence through every chain
    cycles = max(chain["length"] for chain in chains) + CHECKED_BITS
    package = out_dir / "scan_chains.sv"
    write_chain_package(package, top, netlists, chains, cycles)
    files = write_cell_models(args.cell_models, args.own_models, out_dir / "models")
    files += [netlist.resolve() for netlist in netlists] + [package, ROOT / "tb/scan_shift_tb.sv"]
    say(f"Shifting {cycles} cycles with scan_mode and scan_en high")
    status, log, seconds = run_simulation(args.simulate, files, out_dir, "scan_shift", args.timeout)
    say(f"Simulation ended after {seconds:.0f} s" + ("" if status is not None else ", out of time"))

    # Read the testbench's verdicts
    verdicts, closing = read_verdicts(log)
    failed_chains = set()
    for chain in range(CHAINS):
        verdict, detail = verdicts.get(chain, ("FAIL", "no verdict in the log"))
        say(f"  chain {chain}: {verdict} {detail}")
        if verdict != "PASS":
            failed_chains.add(chain)
            problems.append(f"chain {chain} failed in simulation: {detail}")
    ran = closing is not None and len(verdicts) == CHAINS
    if not ran:
        problems.append("the testbench gave no verdict for every chain")
    if status != 0:
        problems.append("the simulation did not end" if status is None else f"the simulation exited with {status}")
        for line in log.read_text(errors="replace").splitlines()[-10:]:
            say(f"  | {line}")
    if closing != "PASS":
        problems.append("the testbench gave no passing verdict")
    elapsed = time.time() - started

    # Judge a planted fault: the simulation must have run and failed exactly the planted chains
    if args.plant:
        if ran and failed_chains == planted and closing == "FAIL":
            say(f"PASS: the planted fault was caught, {len(problems)} problems, chains "
                f"{' '.join(str(chain) for chain in sorted(failed_chains))} failed in simulation, in {elapsed:.0f} s")
            return 0
        say(f"FAIL: the planted fault was not caught as it must be: chains failing in simulation "
            f"{sorted(failed_chains)}, planted {sorted(planted)}")
        return 1

    if problems:
        say(f"FAIL: scan shift of {top}: {len(problems)} problems in {elapsed:.0f} s")
        for problem in problems:
            say(f"  {problem}")
        return 1
    lengths = [chain["length"] for chain in chains]
    say(f"PASS: scan shift of {top}, {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
