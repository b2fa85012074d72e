#!/usr/bin/env python3
# Memory-to-BIST and scan map of the routed layouts

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

import layout_db as db
from layout_db import MapError
from scan_shift import Plan

ROOT = Path(__file__).resolve().parent.parent
PARTITION = "chroma_lane"
TOP = "chroma_stage"
STORAGE = ("scan flop", "flop", "latch", "macro", "partition", "clock gate", "tie")
CONE_LIMIT = 20000


def say(text):
    print(text, flush=True)


def relative(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# Partitions at the top

def partition_lanes(top, partitions):
    """Lane number of each partition, from the slices of the top's per-lane ports that reach its pins."""
    lanes = {}
    for name in partitions:
        found = set()
        for bit, net in top.inputs(name):
            if "[" in bit:
                continue
            driver, _ = top.back_through_buffers(net)
            if driver is None or driver[0] != "":
                continue
            match = re.fullmatch(r"(\w+)\[(\d+)\]", driver[1])
            if match and len(top.port_bits(match.group(1))) == len(partitions):
                found.add((bit, match.group(1), int(match.group(2))))
        numbers = {lane for _, _, lane in found}
        if len(numbers) != 1:
            raise MapError(f"{name}: its per-lane ports give lanes {sorted(numbers) or 'none'}")
        lanes[name] = numbers.pop()
        say(f"  {name} is lane {lanes[name]} ({len(found)} one-bit ports agree)")
    if sorted(lanes.values()) != list(range(len(partitions))):
        raise MapError(f"lane numbers {sorted(lanes.values())} are not 0 to {len(partitions) - 1}")
    return lanes


def status_ring(top, partitions):
    """Partitions in the order of the MBIST status ring, from the one whose status input is tied."""
    after = {}
    first = []
    for name in partitions:
        driver, _ = top.back_through_buffers(top.net(name, "mbist_in_status"))
        if driver is None or (driver[0] and top.family(driver[0]) == "tie"):
            first.append(name)
        elif driver[0] in partitions and driver[1] == "mbist_out_status":
            after[driver[0]] = name
        else:
            raise MapError(f"{name}/mbist_in_status is driven by {driver[0] or 'port'} {driver[1]}, "
                           f"not by a partition's mbist_out_status or a tie")
    if len(first) != 1:
        raise MapError(f"{len(first)} partitions start the MBIST status ring")
    ring = first
    while ring[-1] in after:
        if after[ring[-1]] in ring:
            raise MapError(f"the MBIST status ring loops at {after[ring[-1]]}")
        ring.append(after[ring[-1]])
    if len(ring) != len(partitions):
        raise MapError(f"the MBIST status ring passes {len(ring)} of {len(partitions)} partitions")
    ends = [load for load, _ in top.forward_through_buffers(top.net(ring[-1], "mbist_out_status"))]
    if not any(load[0] and top.family(load[0]) in ("scan flop", "flop") for load in ends):
        raise MapError(f"{ring[-1]}/mbist_out_status reaches no register of the top")
    return ring


# Macros and fail flags inside the partition

def cone_sources(netlist, net):
    """Registers, macros and ports that feed a net through logic."""
    sources = set()
    seen = set()
    pending = [net]
    cells = 0
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        if driver[0] == "":
            sources.add(("port", driver[1]))
            continue
        family = netlist.family(driver[0])
        if family in STORAGE:
            sources.add((family, driver[0]))
            continue
        cells += 1
        if cells > CONE_LIMIT:
            raise MapError(f"the logic cone of net {net} passes {CONE_LIMIT} cells")
        pending += [net for _, net in netlist.inputs(driver[0])]
    return sources


def flag_macros(lane):
    """Fail flag number of every macro of the partition, from the logic that sets each flag."""
    macros = sorted(name for name in lane.instances if lane.family(name) == "macro")
    say(f"  {len(macros)} macros in {PARTITION}")

    # Name the flag register by the flop that drives mbist_out_status
    driver, _ = lane.back_through_buffers("mbist_out_status")
    if driver is None or not driver[0] or lane.family(driver[0]) not in ("scan flop", "flop"):
        raise MapError("mbist_out_status is not driven by a flop")
    match = re.fullmatch(r"(.*)\[(\d+)\](\$.*)?", driver[0])
    if not match:
        raise MapError(f"the flop {driver[0]} behind mbist_out_status has no register index")
    register = match.group(1)
    flags = {}
    for name in lane.instances:
        found = re.fullmatch(re.escape(register) + r"\[(\d+)\](\$.*)?", name)
        if found and lane.family(name) in ("scan flop", "flop"):
            flags[int(found.group(1))] = name
    last = int(match.group(2))
    say(f"  flag register {register}, {len(flags)} flops, flag {last} drives mbist_out_status")
    if sorted(flags) != list(range(len(macros))) or last != len(macros) - 1:
        raise MapError(f"{register} has flags {sorted(flags)}, not 0 to {len(macros) - 1} with the last "
                       f"on mbist_out_status, for {len(macros)} macros")

    # Follow each flag's logic to the read-data registers and from them to the macro
    numbers = {}
    for flag, flop in sorted(flags.items()):
        reached = set()
        for family, source in cone_sources(lane, lane.net(flop, "D")):
            if family in ("scan flop", "flop") and source not in flags.values():
                reached |= {name for kind, name in cone_sources(lane, lane.net(source, "D")) if kind == "macro"}
            elif family == "macro":
                reached.add(source)
        if len(reached) != 1:
            raise MapError(f"fail flag {flag} is set from {len(reached)} macros: {', '.join(sorted(reached)) or 'none'}")
        macro = reached.pop()
        if macro in numbers:
            raise MapError(f"{macro} sets fail flags {numbers[macro]} and {flag}")
        numbers[macro] = flag
    unused = [macro for macro in macros if macro not in numbers]
    if unused:
        raise MapError(f"no fail flag covers {', '.join(unused)}")
    return numbers


def fail_registers(interface):
    """FAIL registers and the macro range of each, from the interface document's register table."""
    rows = re.findall(r"^``(0x[0-9A-Fa-f]+)``\s+(FAIL\d+)\s+R\s+fail flags of macros (\d+) to (\d+)",
                      Path(interface).read_text(), re.M)
    if not rows:
        raise MapError(f"{interface} lists no FAIL registers")
    registers = []
    for address, name, low, high in rows:
        registers.append((name, address, int(low), int(high)))
    return registers


def fail_bit(registers, number):
    owners = [(name, number - low) for name, _, low, high in registers if low <= number <= high]
    if len(owners) != 1:
        raise MapError(f"macro {number} falls in {len(owners)} FAIL registers")
    return owners[0]


# Clocks and scan chains

def clock_root(netlist, net):
    """Port that a clock net comes from, through buffers and clock gates; returns (port, gates)."""
    gates = []
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            return None, gates
        if driver[0] == "":
            return driver[1], gates
        family = netlist.family(driver[0])
        if family in ("buffer", "inverter"):
            net = netlist.net(driver[0], "A")
        elif family == "clock gate":
            gates.append(driver[0])
            net = netlist.net(driver[0], "CLK")
        else:
            return None, gates + [driver[0]]


class Design:
    def __init__(self, top, lane, top_def, lane_def, masters, top_plan, lane_plan):
        self.top = top
        self.lane = lane
        self.top_def = top_def
        self.lane_def = lane_def
        self.masters = masters
        self.frames = {}
        self.lane_chains = {}
        self.legs = {"": top_plan.legs, PARTITION: lane_plan.legs}
        for level, netlist in (("", top), (PARTITION, lane)):
            for flop, leg in self.legs[level].items():
                for name in [flop] + [gate for gate, _ in leg]:
                    if name not in netlist.instances:
                        raise MapError(f"the plan's scan leg of {flop} names {name}, which "
                                       f"{netlist.module.name} lacks")

    def follow_leg(self, netlist, flop, leg, chain):
        """Net at the start of a scan leg, found from the flop's D back through the listed gate pins."""
        net = netlist.net(flop, "D")
        for gate, pin in leg:
            driver = netlist.driver.get(net) if net else None
            if driver is None or driver[0] != gate:
                source = "nothing" if driver is None else driver[0] or f"port {driver[1]}"
                raise MapError(f"chain {chain} is cut in the scan leg of {flop}: net {net} is driven by "
                               f"{source}, not by {gate}")
            net = netlist.net(gate, pin)
            if net is None:
                raise MapError(f"chain {chain} is cut in the scan leg of {flop} at the open pin {gate}/{pin}")
        return net

    def clock(self, level, instance):
        """Root port, clock gates and the tree that clocks an instance."""
        netlist = self.lane if level else self.top
        root, gates = clock_root(netlist, netlist.net(instance, "CLK"))
        gates = [f"{level}/{gate}" if level else gate for gate in gates]
        if level and root == "clk_core":
            root, more = clock_root(self.top, self.top.net(level, "clk_core"))
            gates += more
        if root is None:
            raise MapError(f"the clock of {level + '/' if level else ''}{instance} comes from no port "
                           f"({', '.join(gates) or 'undriven'})")
        return root, tuple(gates), level

    def placement(self, level, instance):
        layout = self.lane_def if level else self.top_def
        component = layout["components"].get(instance)
        if component is None or component.origin is None:
            raise MapError(f"{instance} is not placed in the {'partition' if level else 'top'} DEF")
        if not level:
            return component.origin, component.orient
        return self.frames[level].place(component.origin, component.orient, self.masters[component.master].size)

    def trace(self, netlist, level, net, chain):
        """Scan stages from a net back to a port of its level; returns (stages in reverse order, port)."""
        stages = []
        visited = set()
        while True:
            driver = netlist.driver.get(net)
            where = f"{level + '/' if level else ''}{net}"
            if driver is None:
                raise MapError(f"chain {chain} is cut: net {where} has no driver")
            instance, pin = driver
            if instance == "":
                return stages, pin
            if instance in visited:
                raise MapError(f"chain {chain} loops at {instance}")
            visited.add(instance)
            family = netlist.family(instance)
            legs = self.legs[PARTITION if netlist is self.lane else ""]
            if family in ("buffer", "inverter"):
                net = netlist.net(instance, "A")
            elif family == "scan flop" and pin in ("Q", "QN"):
                stages.append({"kind": "flop", "level": level, "name": instance})
                net = netlist.net(instance, "SI")
            elif family == "flop" and instance in legs and pin in ("Q", "QN"):
                stages.append({"kind": "flop", "level": level, "name": instance, "leg": True})
                net = self.follow_leg(netlist, instance, legs[instance], chain)
            elif family == "tie":
                raise MapError(f"chain {chain} is cut: net {where} is tied by {instance}")
            elif family == "latch" and pin == "Q":
                stages.append({"kind": "latch", "level": level, "name": instance})
                net = netlist.net(instance, "D")
            elif family == "partition" and pin.startswith("scan_out["):
                index = int(pin[9:-1])
                stages.append({"kind": "partition", "name": instance, "chain": index})
                net = netlist.net(instance, f"scan_in[{self.partition_chain(index)[1]}]")
            elif family == "logic":
                data = [net for bit, net in netlist.inputs(instance) if not self.held(netlist, net)]
                if len(data) != 1:
                    raise MapError(f"chain {chain} meets {netlist.cell(instance)} {where} with "
                                   f"{len(data)} inputs that are not test controls")
                stages.append({"kind": "gate", "level": level, "name": instance})
                net = data[0]
            else:
                raise MapError(f"chain {chain} reaches {family} {level + '/' if level else ''}{instance} "
                               f"at pin {pin}")
            if net is None:
                raise MapError(f"chain {chain} is cut at an open pin of {where}")

    def held(self, netlist, net):
        driver, _ = netlist.back_through_buffers(net)
        return driver is not None and driver[0] == "" and driver[1] in ("scan_mode", "scan_en")

    def partition_chain(self, index):
        """Stages of one partition chain in shift order, and the scan_in bit it starts from."""
        if index not in self.lane_chains:
            stages, port = self.trace(self.lane, "", f"scan_out[{index}]", f"{index} of {PARTITION}")
            match = re.fullmatch(r"scan_in\[(\d+)\]", port)
            if not match:
                raise MapError(f"chain {index} of {PARTITION} starts at port {port}, not at a scan_in bit")
            self.lane_chains[index] = (stages[::-1], int(match.group(1)))
        return self.lane_chains[index]

    def top_chain(self, index):
        """Flattened stages of one top chain in shift order, with its segments."""
        stages, port = self.trace(self.top, "", f"scan_out[{index}]", index)
        if port != f"scan_in[{index}]":
            raise MapError(f"top chain {index} starts at port {port}")
        flat = []
        segments = []
        for stage in stages[::-1]:
            if stage["kind"] == "partition":
                inner, entry = self.partition_chain(stage["chain"])
                flops = sum(1 for item in inner if item["kind"] == "flop")
                segments.append({"level": stage["name"], "chain": stage["chain"], "entry": entry, "flops": flops,
                                 "latches": [item["name"] for item in inner if item["kind"] == "latch"]})
                flat += [dict(item, level=stage["name"]) for item in inner]
                continue
            if not segments or segments[-1]["level"] != "":
                segments.append({"level": "", "flops": 0, "latches": []})
            if stage["kind"] == "flop":
                segments[-1]["flops"] += 1
            elif stage["kind"] == "latch":
                segments[-1]["latches"].append(stage["name"])
            flat.append(stage)
        return flat, segments


def describe_clock(clock):
    root, gates, level = clock
    where = level or "top"
    gates = [gate[len(level) + 1:] if level and gate.startswith(level + "/") else gate for gate in gates]
    return f"{root} ({where}, gate {', '.join(gates)})" if gates else f"{root} ({where})"


def lockups(design, flat, chain):
    """Each lockup latch of a chain with the clocks of the stages on either side."""
    found = []
    storage = [stage for stage in flat if stage["kind"] in ("flop", "latch")]
    for position, stage in enumerate(storage):
        if stage["kind"] != "latch":
            continue
        before = storage[position - 1] if position > 0 else None
        after = storage[position + 1] if position + 1 < len(storage) else None
        origin, orient = design.placement(stage["level"], stage["name"])
        found.append({
            "chain": chain,
            "name": f"{stage['level']}/{stage['name']}" if stage["level"] else stage["name"],
            "clock": design.clock(stage["level"], stage["name"]),
            "from": design.clock(before["level"], before["name"]) if before else None,
            "to": design.clock(after["level"], after["name"]) if after else None,
            "origin": origin,
            "orient": orient,
        })
    return found


# The document

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def um(value):
    return f"{value:.3f}"


def write_document(path, inputs, content):
    lines = [".. Generated by scripts/test_map.py (make doc-maps); edit the generator, not this file.",
             "   Inputs:"]
    lines += [f"   {relative(item)} (sha256 {db.digest(item)})" for item in inputs]
    lines += ["", "Test map", "========", ""]
    lines += content
    temporary = Path(str(path) + ".part")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(path)


def main():
    parser = argparse.ArgumentParser(description="Write the memory-to-BIST and scan map of the routed layouts")
    parser.add_argument("--stage-netlist", required=True)
    parser.add_argument("--stage-def", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--interface", default=str(ROOT / "doc/interface.rst"))
    parser.add_argument("--stage-plan", nargs="+", default=[], help="metal ECO plan of the top")
    parser.add_argument("--lane-plan", nargs="+", default=[], help="metal ECO plan of the partition")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        content = build(args)
    except (MapError, OSError, SyntaxError, KeyError, ValueError) as error:
        say(f"FAIL: {error}")
        say(f"test map: nothing written to {args.out}")
        return 1
    inputs = [args.stage_netlist, args.stage_def, args.lane_netlist, args.lane_def, args.lane_lef, args.interface]
    inputs += args.stage_plan + args.lane_plan
    write_document(args.out, inputs, content)
    say(f"test map: wrote {args.out}")
    return 0


def build(args):
    say("Reading LEFs")
    masters = db.read_lef(args.cell_lefs + [args.lane_lef])
    if PARTITION not in masters:
        raise MapError(f"{args.lane_lef} has no macro {PARTITION}")
    say(f"Reading {args.lane_netlist}")
    lane = db.Netlist(args.lane_netlist, PARTITION, masters)
    say(f"Reading {args.stage_netlist}")
    top = db.Netlist(args.stage_netlist, TOP, masters, [lane])
    say(f"Reading {args.lane_def}")
    lane_def = db.read_def(args.lane_def)
    say(f"Reading {args.stage_def}")
    top_def = db.read_def(args.stage_def)
    top_plan = Plan(args.stage_plan)
    lane_plan = Plan(args.lane_plan)
    for path in args.stage_plan + args.lane_plan:
        say(f"Reading {path}")
    design = Design(top, lane, top_def, lane_def, masters, top_plan, lane_plan)

    # Place the partitions
    say("Placing the partitions")
    partitions = sorted(name for name in top.instances if top.cell(name) == PARTITION)
    if not partitions:
        raise MapError(f"{args.stage_netlist} has no {PARTITION} instance")
    lane_size = masters[PARTITION].size
    die = lane_def["die"]
    if abs(die[2] - die[0] - lane_size[0]) > 1e-3 or abs(die[3] - die[1] - lane_size[1]) > 1e-3:
        raise MapError(f"the partition DEF's die {die} differs from the LEF size {lane_size}")
    for name in partitions:
        component = top_def["components"].get(name)
        if component is None or component.origin is None:
            raise MapError(f"{name} is not placed in {args.stage_def}")
        design.frames[name] = db.Frame(component.origin, component.orient, lane_size)
    slots = {name: slot for slot, name in
             enumerate(sorted(partitions, key=lambda name: -design.frames[name].origin[1]))}
    lanes = partition_lanes(top, partitions)
    ring = status_ring(top, partitions)
    say(f"  MBIST status ring: {' '.join(ring)}")
    for position, name in enumerate(ring):
        if lanes[name] != position:
            raise MapError(f"{name} is lane {lanes[name]} but stands at place {position} of the status ring")

    # Number the macros
    say("Numbering the macros")
    flags = flag_macros(lane)
    registers = fail_registers(args.interface)
    per_lane = len(flags)
    macros = []
    for name in ring:
        for macro, flag in flags.items():
            number = per_lane * lanes[name] + flag
            component = lane_def["components"].get(macro)
            if component is None or component.origin is None:
                raise MapError(f"{macro} is not placed in {args.lane_def}")
            size = masters[component.master].size
            origin, orient = design.frames[name].place(component.origin, component.orient, size)
            register, bit = fail_bit(registers, number)
            macros.append({"number": number, "instance": f"{name}/{macro}", "lane": lanes[name],
                           "slot": slots[name], "flag": flag, "register": register, "bit": bit,
                           "origin": origin, "orient": orient, "master": component.master})
    macros.sort(key=lambda item: item["number"])
    expected = sum(high - low + 1 for _, _, low, high in registers)
    used = Counter((item["register"], item["bit"]) for item in macros)
    if len(macros) != expected or len(used) != expected or max(used.values()) != 1:
        raise MapError(f"{len(macros)} macros fill {len(used)} of the {expected} FAIL bits")
    say(f"  {len(macros)} macros, every FAIL bit used once")

    # Trace the chains
    say("Tracing the scan chains")
    chains = []
    latches = []
    top_chains = sorted(int(bit[9:-1]) for bit in top.port_bits("scan_out"))
    for index in top_chains:
        flat, segments = design.top_chain(index)
        length = sum(1 for stage in flat if stage["kind"] == "flop")
        chains.append({"index": index, "length": length, "segments": segments, "flat": flat})
        latches += lockups(design, flat, index)
        say(f"  chain {index}: {length} flops, {len(segments)} segments")
    scan_flops = {("", name) for name in top.instances if top.family(name) == "scan flop"}
    scan_flops |= {(part, name) for part in partitions for name in lane.instances
                   if lane.family(name) == "scan flop"}
    scan_flops |= {("", name) for name in top_plan.legs}
    scan_flops |= {(part, name) for part in partitions for name in lane_plan.legs}
    chained = Counter()
    for chain in chains:
        chained.update((stage["level"], stage["name"]) for stage in chain["flat"] if stage["kind"] == "flop")
    missing = scan_flops - set(chained)
    if missing:
        example = sorted(missing)[0]
        raise MapError(f"{len(missing)} scan flops are on no top chain, such as {'/'.join(filter(None, example))}")
    if max(chained.values()) > 1:
        raise MapError("a scan flop is on two chains")
    say(f"  {len(scan_flops)} scan flops, each on one chain")

    return document(args, design, partitions, lanes, slots, ring, flags, registers, macros, chains, latches)


def document(args, design, partitions, lanes, slots, ring, flags, registers, macros, chains, latches):
    lines = [
        f"The top ``{TOP}`` holds {len(partitions)} copies of ``{PARTITION}``, each with {len(flags)} SRAM macros, "
        f"{len(macros)} macros in all. This page maps every macro to its MBIST fail flag and FAIL register bit "
        "and to its place on the die, and follows each top scan chain through the partitions. It is written by "
        "``make doc-maps`` from the routed netlists and DEFs, so you should run that target again after every "
        "new layout of either level.",
        "",
        "Coordinates are die coordinates of the top in um, for the lower-left corner of the placed cell or macro, "
        "with the DEF orientation at the top.",
        "",
        "Partitions",
        "----------",
        "",
        "The lane of a partition is the slice of the top's per-lane ports that reaches its pins. Slots are "
        "counted from the north. The MBIST status ring runs from the controller through the lanes in the "
        "order below and back to the controller, so lane ``l`` holds macros ``17 l`` to ``17 l + 16``.",
        "",
    ]
    rows = []
    for name in sorted(partitions, key=lambda name: slots[name]):
        frame = design.frames[name]
        rows.append([f"``{name}``", lanes[name], slots[name], ring.index(name),
                     um(frame.origin[0]), um(frame.origin[1]), frame.orient])
    lines += db_table(["instance", "lane", "slot", "status ring", "x", "y", "orientation"], rows)

    # Macro numbers inside the partition
    lines += ["", "Macros in the partition", "-----------------------", "",
              "Each macro's number inside the partition is the fail flag that its compare sets. It is found in the "
              "netlist by following the logic that sets each flag to the read-data registers and from them to the "
              "macro's read port. Locations are in the partition's own frame.", ""]
    rows = []
    for macro, flag in sorted(flags.items(), key=lambda item: item[1]):
        component = design.lane_def["components"][macro]
        rows.append([flag, f"``{macro}``", component.master, um(component.origin[0]), um(component.origin[1]),
                     component.orient])
    lines += db_table(["flag", "instance", "macro", "x", "y", "orientation"], rows)

    # All macros at the top
    lines += ["", "Macro map", "---------", "",
              "Macro ``n`` is fail flag ``n % 17`` of lane ``n / 17``. The FAIL registers hold the flags as the "
              "interface document gives them (Chroma staging block interface, Register target):",
              ""]
    lines += [f"* {name} (``{address}``): macros {low} to {high} in bits {high - low}:0" for name, address, low, high in registers]
    lines += [""]
    rows = []
    for item in macros:
        rows.append([item["number"], f"``{item['instance']}``", item["lane"], item["slot"], item["flag"],
                     item["register"], item["bit"], um(item["origin"][0]), um(item["origin"][1]), item["orient"]])
    lines += db_table(["macro", "instance", "lane", "slot", "flag", "register", "bit", "x", "y", "orientation"], rows)

    # Scan chains
    lengths = [chain["length"] for chain in chains]
    lines += ["", "Scan chains", "-----------", "",
              f"The top has {len(chains)} chains of {min(lengths):,} to {max(lengths):,} flops. Each is traced "
              "backwards from its ``scan_out`` port through buffers, the scan output gate, lockup latches, the "
              "scan input of every scan flop and the partitions' ``scan_out`` and ``scan_in`` pins, down to its "
              "``scan_in`` port. The segments below are listed in shift order, from ``scan_in`` to ``scan_out``. "
              "Every scan flop of the top and of the six partitions lies on exactly one chain.", ""]
    rows = []
    for chain in chains:
        first = True
        for segment in chain["segments"]:
            if segment["level"]:
                place = f"``{segment['level']}``"
                part = f"chain {segment['chain']}"
                if segment["entry"] != segment["chain"]:
                    part += f" (from scan_in[{segment['entry']}])"
            else:
                place = "top"
                part = "own"
            rows.append([f"``scan_in[{chain['index']}]``" if first else "",
                         f"``scan_out[{chain['index']}]``" if first else "",
                         f"{chain['length']:,}" if first else "",
                         place, part, f"{segment['flops']:,}", len(segment["latches"])])
            first = False
    lines += db_table(["input", "output", "flops", "segment", "chain", "flops", "latches"], rows)

    # Spare flops behind scan legs
    rows = []
    for level, legs in design.legs.items():
        for flop, leg in sorted(legs.items()):
            if level:
                found = [index for index, (stages, _) in design.lane_chains.items()
                         if any(stage["name"] == flop for stage in stages)]
            else:
                found = [chain["index"] for chain in chains
                         if any(stage["name"] == flop and not stage["level"] for stage in chain["flat"])]
            rows.append([f"``{level or TOP}``", f"``{flop}``", ", ".join(str(index) for index in found),
                         ", ".join(f"``{gate}/{pin}``" for gate, pin in leg)])
    if rows:
        lines += ["", "Scan legs", "~~~~~~~~~", "",
                  "A spare flop that the metal ECO puts on a chain has no scan input. Its scan leg is a "
                  "multiplexer of spare gates on ``scan_en``, which the trace follows from the flop's ``D`` "
                  "through the gate inputs that the ECO plan lists, from ``D`` backwards. Such a flop counts on "
                  "its chain like a scan flop, once in each partition copy for a flop of the partition.", ""]
        lines += db_table(["level", "flop", "chain", "scan leg"], rows)

    lines += ["", "Lockup latches", "~~~~~~~~~~~~~~", "",
              "Each latch is listed with the clock at its own pin and the clocks of the scan stages before and "
              "after it in shift order. A clock is named by its port and the level whose tree delivers it, "
              "followed by the clock gate on the way if there is one (named inside that level).", ""]
    rows = []
    for latch in latches:
        rows.append([latch["chain"], f"``{latch['name']}``", describe_clock(latch["clock"]),
                     describe_clock(latch["from"]) if latch["from"] else "``scan_in`` port",
                     describe_clock(latch["to"]) if latch["to"] else "``scan_out`` port",
                     um(latch["origin"][0]), um(latch["origin"][1]), latch["orient"]])
    lines += db_table(["chain", "latch", "latch clock", "clock before", "clock after", "x", "y", "orientation"],
                      rows)
    return lines


def db_table(header, rows):
    return table(header, [[str(cell) for cell in row] for row in rows])


if __name__ == "__main__":
    sys.exit(main())
