#!/usr/bin/env python3
# Pin order and port budgets of the partition

import argparse
import ast
import re
import subprocess
import sys
from fnmatch import fnmatchcase
from pathlib import Path

import layout_db as db
from layout_db import MapError
from test_map import PARTITION, TOP, ROOT, relative, say, table, um

EDGE_TOLERANCE = 0.01
MODES = {"func": "functional", "mbist": "MBIST", "shift": "shift"}


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def bit_index(pin):
    match = re.search(r"\[(\d+)\]$", pin)
    return int(match.group(1)) if match else -1


# Constraints

def read_budgets(path):
    """Clocks, last port delays and case values of a constraints file."""
    result = subprocess.run(["tclsh", str(ROOT / "scripts/sdc_budgets.tcl"), str(path)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise MapError(f"{path} cannot be read: {result.stderr.strip() or result.stdout.strip()}")
    clocks, delays, cases = {}, [], []
    for line in result.stdout.splitlines():
        words = tcl_list(line)
        if words[0] == "clock":
            clocks[words[1]] = (float(words[2]), tcl_list(words[3]))
        elif words[0] == "delay":
            delays.append((words[1], words[2], float(words[3]), words[4], tcl_list(words[5])))
        elif words[0] == "case":
            cases.append((words[1], tcl_list(words[2])))
        elif words[0] != "skip":
            raise MapError(f"{path}: unexpected record {line}")
    if not clocks:
        raise MapError(f"{path} defines no clock")
    return {"path": path, "clocks": clocks, "delays": delays, "cases": cases}


def tcl_list(text):
    words = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", text):
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
    return words


def matches(patterns, port, direction):
    names = (port, base_name(port))
    for pattern in patterns:
        if pattern == "*inputs*" and direction == "input" or pattern == "*outputs*" and direction == "output":
            return True
        if any(fnmatchcase(name, pattern) for name in names):
            return True
    return False


def port_budget(budgets, port, direction):
    """Max delay, clock and period of a port, or the case value that holds it."""
    found = None
    for kind, limit, delay, clock, patterns in budgets["delays"]:
        if kind == direction and limit == "max" and matches(patterns, port, direction):
            found = (delay, clock, budgets["clocks"][clock][0])
    held = [value for value, patterns in budgets["cases"] if matches(patterns, port, direction)]
    clock = [name for name, (_, patterns) in budgets["clocks"].items() if matches(patterns, port, direction)]
    return {"delay": found, "held": held[-1] if held else None, "clock": clock[0] if clock else None}


def group_budget(budgets, group):
    values = {repr(port_budget(budgets, pin, group["direction"])) for pin in group["pins"]}
    if len(values) != 1:
        raise MapError(f"the bits of {group['name']} have {len(values)} different budgets in {budgets['path']}")
    return port_budget(budgets, group["pins"][0], group["direction"])


def share(budget):
    delay, _, period = budget["delay"]
    return 100.0 * delay / period


# Pins of the partition

def edge_of(rect, size):
    width, height = size
    if rect[0] <= EDGE_TOLERANCE:
        return "west", (rect[1] + rect[3]) / 2
    if rect[2] >= width - EDGE_TOLERANCE:
        return "east", (rect[1] + rect[3]) / 2
    if rect[1] <= EDGE_TOLERANCE:
        return "south", (rect[0] + rect[2]) / 2
    if rect[3] >= height - EDGE_TOLERANCE:
        return "north", (rect[0] + rect[2]) / 2
    return None, None


def pin_groups(master, lane):
    """Signal pins of the partition grouped by bus, each with its edge, layer and order."""
    groups = {}
    for name, pin in master.pins.items():
        if pin.use in ("POWER", "GROUND"):
            continue
        if not pin.shapes:
            raise MapError(f"pin {name} of {master.name} has no shape")
        layer, rect = pin.shapes[0]
        side, position = edge_of(rect, master.size)
        if side is None:
            raise MapError(f"pin {name} of {master.name} lies on no edge")
        group = groups.setdefault(base_name(name), {"name": base_name(name), "pins": [], "positions": {},
                                                   "sides": set(), "layers": set(), "direction": None})
        group["pins"].append(name)
        group["positions"][name] = position
        group["sides"].add(side)
        group["layers"].add(layer)
        group["direction"] = pin.direction.lower()

    # Hold the abstract to the netlist's ports
    for port, direction in lane.module.ports.items():
        group = groups.get(port)
        if group is None:
            raise MapError(f"port {port} of the partition netlist has no pin in the LEF")
        bits = set(lane.port_bits(port))
        if bits != set(group["pins"]):
            raise MapError(f"{port} has {len(bits)} bits in the netlist and {len(group['pins'])} pins in the LEF")
        if direction != group["direction"]:
            raise MapError(f"{port} is an {direction} in the netlist and an {group['direction']} in the LEF")
    extra = sorted(set(groups) - set(lane.module.ports))
    if extra:
        raise MapError(f"the LEF has pins that the netlist lacks: {', '.join(extra)}")

    for group in groups.values():
        group["pins"].sort(key=lambda pin: (group["positions"][pin], bit_index(pin)))
        if len(group["sides"]) != 1:
            raise MapError(f"{group['name']} spreads over the {' and '.join(sorted(group['sides']))} edges")
        group["side"] = group["sides"].pop()
    for side in ("north", "west", "east", "south"):
        on_edge = sorted((group for group in groups.values() if group["side"] == side),
                         key=lambda group: (min(group["positions"].values()), group["name"]))
        for rank, group in enumerate(on_edge, 1):
            group["rank"] = rank
            low, high = min(group["positions"].values()), max(group["positions"].values())
            group["mixed"] = sorted(other["name"] for other in on_edge if other is not group and any(
                low < position < high for position in other["positions"].values()))
    return groups


# Paths at the top

def pin_location(frames, master, instance, pin):
    rect = frames[instance].rect(master.pins[pin].shapes[0][1])
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def far_end(top, top_def, frames, master, end):
    """Name, kind and location of the far end of a top path."""
    instance, pin = end
    if instance == "":
        placed = top_def["pins"].get(pin)
        if placed is None or placed["origin"] is None:
            raise MapError(f"top port {pin} is not placed in the top DEF")
        return f"port {base_name(pin)}", "port", placed["origin"]
    family = top.family(instance)
    if family == "partition":
        return f"partition {base_name(pin)}", "partition", pin_location(frames, master, instance, pin)
    component = top_def["components"].get(instance)
    if component is None or component.origin is None:
        raise MapError(f"top cell {instance} is not placed in the top DEF")
    kind = "register" if family in ("scan flop", "flop") else family
    return f"{kind} {instance.split('.')[0]}" if kind in ("register", "logic", "latch") else kind, kind, component.origin


def top_paths(top, top_def, frames, master, partitions, group):
    """What feeds or reads a group at the top, the cells on the way and the longest wire span."""
    sources = {}
    cells = []
    span = 0.0
    for instance in partitions:
        for pin in group["pins"]:
            net = top.net(instance, pin)
            if net is None:
                raise MapError(f"{instance}/{pin} is not connected at the top")
            here = pin_location(frames, master, instance, pin)
            if group["direction"] == "input":
                driver, passed = top.back_through_buffers(net)
                ends = [(driver, passed)]
            else:
                ends = top.forward_through_buffers(net)
            for end, passed in ends:
                if end is None or end[0] and top.family(end[0]) == "tie":
                    sources.setdefault("tied", set()).add(instance)
                    continue
                if end[0] and top.family(end[0]) in ("buffer", "inverter") or end[0] == instance:
                    continue
                name, kind, there = far_end(top, top_def, frames, master, end)
                if kind == "clock gate" or group["name"].startswith("clk"):
                    name = f"clock tree from {end[1]}" if end[0] == "" else name
                sources.setdefault(name, set()).add(instance)
                cells.append(len(passed))
                span = max(span, abs(here[0] - there[0]) + abs(here[1] - there[1]))
    return sources, cells, span


def describe_sources(sources, partitions):
    parts = []
    for name, instances in sorted(sources.items(), key=lambda item: sorted(item[1])):
        if len(instances) == len(partitions):
            parts.append(name)
        else:
            parts.append(f"{name} ({', '.join(sorted(instance.replace('u_lane', '') for instance in instances))})")
    return "; ".join(dict.fromkeys(parts))


def held_output(lane, port, cases):
    """How a partition output is held low by a test control held at 0, or None if any bit is free."""
    found = set()
    for bit in lane.port_bits(port):
        driver, _ = lane.back_through_buffers(bit)
        if driver is None or not driver[0] or not lane.cell(driver[0]).startswith("AND"):
            return None
        controls = set()
        for _, net in lane.inputs(driver[0]):
            source, _ = lane.back_through_buffers(net)
            if source is not None and source[0] == "" and \
                    any(value == "0" and matches(patterns, source[1], "input") for value, patterns in cases):
                controls.add(source[1])
        if not controls:
            return None
        found |= controls
    return f"low while {' and '.join(sorted(found))} is held at 0"


def derivation(group, budget, top_budget, sources, lane, lane_budgets, copies):
    """How the partition's budget follows from the top's, for each kind of far end."""
    if budget["clock"]:
        return "clock"
    if budget["delay"] is None:
        return f"held at {budget['held']}" if budget["held"] is not None else "none"
    cases = lane_budgets["cases"]
    own = share(budget)
    parts = []
    for name, instances in sorted(sources.items(), key=lambda item: sorted(item[1])):
        kind = name.split()[0]
        lanes = "" if len(instances) == copies else f" ({', '.join(sorted(i.replace('u_lane', '') for i in instances))})"
        if kind == "port" and top_budget is not None and top_budget["delay"] is not None:
            extra = budget["delay"][0] - top_budget["delay"][0]
            text = f"top port {share(top_budget):.0f}%"
            parts.append((text if abs(extra) < 0.05 else f"{text} + {extra:.1f} ps") + lanes)
        elif kind == "partition":
            far_pin = name.split()[1]
            constant = held_output(lane, far_pin if group["direction"] == "input" else group["name"], cases)
            if constant:
                held = far_pin if group["direction"] == "input" else group["name"]
                parts.append(f"{held} {constant}{lanes}")
                continue
            opposite = "output" if group["direction"] == "input" else "input"
            far = port_budget(lane_budgets, far_pin, opposite)
            if far["delay"] is None:
                parts.append(f"far pin {far_pin} has no budget{lanes}")
                continue
            wire = own + share(far) - 100.0
            parts.append(f"hop: far partition keeps {100.0 - share(far):.0f}%, top wire {wire:.0f}%{lanes}")
        elif kind == "register":
            parts.append(f"top register, {own:.0f}% outside{lanes}")
        elif kind == "tied":
            parts.append(f"tied{lanes}")
        else:
            parts.append(f"{name}, {own:.0f}% outside{lanes}")
    return "; ".join(dict.fromkeys(parts))


# The document

def main():
    parser = argparse.ArgumentParser(description="Write the partition's pin order and port budgets")
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--stage-netlist", required=True)
    parser.add_argument("--stage-def", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--lane-sdc", nargs="+", required=True, help="MODE=FILE, the functional mode first")
    parser.add_argument("--stage-sdc", required=True, help="the top's functional constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        content, inputs = build(args)
    except (MapError, OSError, SyntaxError, KeyError, ValueError, IndexError) as error:
        say(f"FAIL: {error}")
        say(f"partition pins: nothing written to {args.out}")
        return 1
    lines = [".. Generated by scripts/partition_pins.py (make doc-maps); edit the generator, not this file.",
             "   Inputs:"]
    lines += [f"   {relative(item)} (sha256 {db.digest(item)})" for item in inputs]
    lines += ["", "Partition pins and budgets", "==========================", ""] + content
    temporary = Path(args.out + ".part")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(args.out)
    say(f"partition pins: wrote {args.out}")
    return 0


def build(args):
    modes = []
    for item in args.lane_sdc:
        mode, _, path = item.partition("=")
        modes.append((mode, db.require(path, "constraints file")))
    say("Reading the constraints")
    lane_budgets = {mode: read_budgets(path) for mode, path in modes}
    stage_budgets = read_budgets(db.require(args.stage_sdc, "constraints file"))
    say("Reading LEFs")
    masters = db.read_lef(args.cell_lefs + [args.lane_lef])
    master = masters.get(PARTITION)
    if master is None:
        raise MapError(f"{args.lane_lef} has no macro {PARTITION}")
    say(f"Reading {args.lane_netlist}")
    lane = db.Netlist(args.lane_netlist, PARTITION, masters)
    say(f"Reading {args.stage_netlist}")
    top = db.Netlist(args.stage_netlist, TOP, masters, [lane])
    say(f"Reading {args.stage_def}")
    top_def = db.read_def(args.stage_def, want_pins=True)

    say("Grouping the pins")
    groups = pin_groups(master, lane)
    partitions = sorted(name for name in top.instances if top.cell(name) == PARTITION)
    frames = {}
    for name in partitions:
        component = top_def["components"].get(name)
        if component is None or component.origin is None:
            raise MapError(f"{name} is not placed in {args.stage_def}")
        frames[name] = db.Frame(component.origin, component.orient, master.size)

    say("Reading the budgets and the paths at the top")
    func_mode = modes[0][0]
    rows = []
    for group in sorted(groups.values(), key=lambda group: (("north", "west", "east", "south").index(group["side"]),
                                                           group["rank"])):
        budgets = {mode: group_budget(lane_budgets[mode], group) for mode, _ in modes}
        budget = budgets[func_mode]
        if budget["delay"] is None and budget["held"] is None and budget["clock"] is None:
            raise MapError(f"{group['name']} has no budget in {lane_budgets[func_mode]['path']}")
        sources, cells, span = top_paths(top, top_def, frames, master, partitions, group)
        top_ports = [name.split()[1] for name in sources if name.startswith("port ")]
        top_budget = None
        if top_ports and budget["delay"] is not None:
            found = [port_budget(stage_budgets, bit, group["direction"])
                     for bit in top.port_bits(top_ports[0])]
            top_budget = found[0] if all(item == found[0] for item in found) else None
        group.update(budgets=budgets, sources=sources, cells=cells, span=span, top_budget=top_budget)
        group["derivation"] = derivation(group, budget, top_budget, sources, lane, lane_budgets[func_mode],
                                       len(partitions))
        rows.append(group)
        say(f"  {group['name']}: {group['side']} {len(group['pins'])} pins, {group['derivation']}")

    inputs = [args.lane_lef, args.lane_netlist, args.stage_netlist, args.stage_def] + \
             [path for _, path in modes] + [args.stage_sdc]
    return document(rows, modes, lane_budgets, stage_budgets, partitions, master), inputs


def budget_text(budget):
    if budget["clock"]:
        return "clock", ""
    if budget["delay"] is None:
        return "none", f"held at {budget['held']}" if budget["held"] is not None else ""
    return f"{budget['delay'][0]:.1f}", f"{share(budget):.1f}%"


def document(rows, modes, lane_budgets, stage_budgets, partitions, master):
    func_mode = modes[0][0]
    period = lane_budgets[func_mode]["clocks"]["clk_core"][0]
    width, height = master.size
    lines = [
        f"The partition ``{PARTITION}`` is a block of {width:.3f} x {height:.3f} um with {len(rows)} signal ports. "
        f"Every copy at the top ``{TOP}`` uses the same abstract, so the pin order below holds for all "
        f"{len(partitions)} copies in their own frame. This page is written by ``make doc-maps`` from the "
        "partition's abstract and constraints, the top's constraints and the routed top, so you should run that "
        "target again after a change to any of them.",
        "",
        "Pin order",
        "---------",
        "",
        "Positions are measured along the edge in the partition's own frame, from south to north on the west and "
        "east edges and from west to east on the north and south edges, at the centre of each pin. The order "
        "counts the port groups along their edge in the same direction. A copy that is placed mirrored (``FS``) "
        "at the top reverses north and south, and keeps the order along the west and east edges.",
        "",
    ]
    table_rows = []
    for group in rows:
        first, last = group["pins"][0], group["pins"][-1]
        low, high = group["positions"][first], group["positions"][last]
        table_rows.append([f"``{group['name']}``", group["direction"], len(group["pins"]), group["side"],
                           ", ".join(sorted(group["layers"])), group["rank"],
                           f"``{first}``", f"``{last}``", f"{low:.3f} to {high:.3f}"])
    lines += table(["group", "dir", "pins", "side", "layer", "order", "first pin", "last pin", "position (um)"],
                   table_rows)
    mixed = [group for group in rows if group["mixed"]]
    if mixed:
        lines += ["", "These groups share a stretch of their edge with others, whose pins lie between their own:", ""]
        lines += [f"* ``{group['name']}``: {', '.join(f'``{name}``' for name in group['mixed'])}" for group in mixed]

    # Budgets
    extra_modes = []
    for mode, _ in modes[1:]:
        same = all(repr(group["budgets"][mode]) == repr(group["budgets"][func_mode]) for group in rows)
        shares_same = all(budget_text(group["budgets"][mode])[1] == budget_text(group["budgets"][func_mode])[1]
                          for group in rows)
        if not same and not shares_same:
            extra_modes.append(mode)
    same_modes = [mode for mode, _ in modes[1:] if mode not in extra_modes]
    lines += [
        "",
        "Budgets",
        "-------",
        "",
        f"Budgets are the maximum input and output delays of the partition's {MODES.get(func_mode, func_mode)} "
        "constraints, counted "
        f"from the mean clock arrival at the partition's registers, in ps and as a share of the {period:g} ps "
        "period of ``clk_core``. The minimum delays are 0 throughout. "
        + (f"The {' and '.join(MODES.get(mode, mode) for mode in same_modes)} constraints give the same shares. "
           if same_modes else "")
        + (f"The {' and '.join(MODES.get(mode, mode) for mode in extra_modes)} shares are listed where they "
           "differ, at that mode's own period." if extra_modes else ""),
        "",
        "The top-level path is traced in the routed top for every bit of every copy, through buffers and "
        "inverters, to the port, register, partition pin or tie at its far end. The cells column counts the "
        "buffers and inverters on the way, and the span is the longest Manhattan distance between a partition "
        "pin and its far end. Where a top port feeds or reads the group, the partition's budget is the top "
        "port's budget plus an allowance for the top's port buffer and its wire to the pin, as the timing "
        "budgets of the plan (Chroma staging block plan, Timing budgets) set them. A ring or MBIST hop has no "
        "top port: each partition keeps part of the period on its side and the top's wire and repeaters take "
        "the rest, and flat timing checks the hop whole. Where a far end serves only some copies, the numbers in "
        "parentheses name them (``u_lane0`` to ``u_lane5``).",
        "",
    ]
    table_rows = []
    for group in rows:
        delay, portion = budget_text(group["budgets"][func_mode])
        row = [f"``{group['name']}``", group["direction"], delay, portion]
        for mode in extra_modes:
            other = group["budgets"][mode]
            row.append(budget_text(other)[1] if budget_text(other)[1] != portion else "same")
        counts = group["cells"]
        row += [describe_sources(group["sources"], partitions),
                f"{min(counts)} to {max(counts)}" if counts and min(counts) != max(counts) else
                (str(counts[0]) if counts else ""),
                f"{group['span']:.1f}" if counts else "",
                group["derivation"]]
        table_rows.append(row)
    header = ["group", "dir", "budget (ps)", "share"] + [f"{mode} share" for mode in extra_modes] + \
             ["far end at the top", "cells", "span (um)", "derivation"]
    lines += table(header, table_rows)
    return lines


if __name__ == "__main__":
    sys.exit(main())
