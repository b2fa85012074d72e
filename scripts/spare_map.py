#!/usr/bin/env python3
# Spare cell map of the routed layouts

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import layout_db as db
from layout_db import MapError
from scan_shift import Plan

ROOT = Path(__file__).resolve().parent.parent
PARTITION = "chroma_lane"
TOP = "chroma_stage"
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"spare_(?P<cluster>\w+)_(?P<kind>[a-z]+\d*)_(?P<index>\d+)")
TIE = re.compile(r"spare_tie_(?P<cluster>\w+)_(?P<index>\d+)")


def say(text):
    print(text, flush=True)


def relative(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def cluster_of(name):
    match = TIE.fullmatch(name) or SPARE.fullmatch(name)
    if match is None:
        raise MapError(f"spare {name} carries no cluster in its name")
    return match.group("cluster")


def centre(component, masters):
    master = masters.get(component.master)
    if master is None or master.size is None:
        raise MapError(f"no LEF size for {component.master} of {component.name}")
    width, height = master.size
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.origin[0] + width / 2, component.origin[1] + height / 2)


# Spares of one level

def read_level(label, netlist_path, def_path, top, masters, tie_fanout, plan, submodules=()):
    say(f"Reading {netlist_path}")
    netlist = db.Netlist(netlist_path, top, masters, submodules)
    say(f"Reading {def_path}")
    layout = db.read_def(def_path)
    components = layout["components"]
    original = {new: old for old, new in plan.renamed.items()}

    def instance_of(spare):
        return plan.renamed.get(spare, spare)

    # Sort the placed cells
    spares = {}
    ties = {}
    cells = []
    blocks = []
    for name, component in components.items():
        name = original.get(name, name)
        if component.origin is None:
            if name.startswith("spare_"):
                raise MapError(f"{label}: spare {name} is not placed")
            continue
        master = masters.get(component.master)
        if master is None:
            raise MapError(f"{label}: no LEF for {component.master}")
        if master.kind == "BLOCK":
            width, height = master.size
            if component.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((component.origin[0], component.origin[1],
                           component.origin[0] + width, component.origin[1] + height))
        elif PHYSICAL.match(component.master):
            continue
        elif name.startswith("spare_tie_"):
            ties[name] = component
        elif name.startswith("spare_"):
            spares[name] = component
        else:
            cells.append(centre(component, masters))
    if not spares:
        raise MapError(f"{label}: {def_path} holds no spare cells")
    say(f"  {len(spares)} spares, {len(ties)} tie cells, {len(cells)} other standard cells, {len(blocks)} blocks")

    # Check the connections: every input from a spare tie cell, every output open, but for the pins the plan uses
    for name in list(spares) + list(ties):
        instance = instance_of(name)
        master = (spares.get(name) or ties[name]).master
        if instance not in netlist.instances:
            raise MapError(f"{label}: spare {instance} is in the DEF but not in {netlist_path}")
        if netlist.cell(instance) != master:
            raise MapError(f"{label}: {instance} is {netlist.cell(instance)} in the netlist, {master} in the DEF")
    in_netlist = {name for name in netlist.instances if name.startswith("spare_")}
    if in_netlist - set(spares) - set(ties):
        raise MapError(f"{label}: {sorted(in_netlist - set(spares) - set(ties))[0]} is in the netlist but not placed")
    taken = {item["spare"]: item for item in plan.spares}
    strangers = sorted(set(taken) - set(spares))
    if strangers:
        raise MapError(f"{label}: the plan takes {strangers[0]}, which is no spare of the {label}")
    fed = Counter()
    used = {}
    for name in spares:
        instance = instance_of(name)
        cell = netlist.cell(instance)
        if db.SCAN_FLOP.match(cell):
            raise MapError(f"{label}: spare {name} is a scan flop ({cell})")
        master = masters[cell]
        planned = taken.get(name, {"pins": {}})["pins"]
        if set(planned) - set(master.pins):
            raise MapError(f"{label}: the plan connects pin {sorted(set(planned) - set(master.pins))[0]} of {name}, "
                           f"which {cell} lacks")
        drives = []
        for pin, lef_pin in master.pins.items():
            if lef_pin.use in ("POWER", "GROUND"):
                continue
            net = netlist.net(instance, pin)
            if pin in planned:
                if net != planned[pin]:
                    raise MapError(f"{label}: pin {pin} of {instance} is on net {net or 'none'}, "
                                   f"but the plan puts it on {planned[pin]}")
                if lef_pin.direction == "OUTPUT":
                    drives.append(net)
                continue
            if lef_pin.direction == "OUTPUT":
                if net and netlist.loads.get(net):
                    raise MapError(f"{label}: output {pin} of spare {name} drives {netlist.loads[net][0][0]}")
                continue
            driver = netlist.driver.get(net) if net else None
            if driver is None or driver[0] not in ties:
                raise MapError(f"{label}: input {pin} of spare {name} is not tied by a spare tie cell")
            if cluster_of(driver[0]) != cluster_of(name):
                raise MapError(f"{label}: input {pin} of spare {name} is tied from cluster {cluster_of(driver[0])}")
            fed[driver[0]] += 1
        if name in taken:
            used[name] = {"instance": instance, "drives": drives, "where": taken[name]["where"]}
    for move in plan.moves:
        if move["instance"] not in netlist.instances:
            raise MapError(f"{label}: the plan moves a pin of {move['instance']}, which the netlist lacks")
        net = netlist.net(move["instance"], move["pin"])
        if net != move["net"]:
            raise MapError(f"{label}: pin {move['pin']} of {move['instance']} is on net {net or 'none'}, "
                           f"but the plan moves it to {move['net']}")
        driver = netlist.driver.get(move["net"])
        if driver and driver[0] in ties:
            fed[driver[0]] += 1

    # A tie cell may be left without load where the plan took every spare input that it fed
    in_use = {cluster_of(name) for name in used}
    for name in ties:
        loads = sum(len(netlist.loads.get(net, [])) for net in netlist.pins[name].values())
        if loads > tie_fanout:
            raise MapError(f"{label}: tie cell {name} feeds {loads} inputs, over the limit of {tie_fanout}")
        if loads == 0 and cluster_of(name) not in in_use:
            raise MapError(f"{label}: tie cell {name} feeds nothing")
        others = loads - fed[name]
        if others:
            raise MapError(f"{label}: tie cell {name} feeds {others} inputs that are no spare's")
    if used:
        say(f"  {len(used)} spares used by the plan, {len(plan.moves)} pins moved")

    # Gather the clusters
    clusters = defaultdict(list)
    for name, component in list(spares.items()) + list(ties.items()):
        clusters[cluster_of(name)].append(centre(component, masters))
    middles = {}
    for cluster, points in clusters.items():
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        middles[cluster] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    return {"label": label, "die": layout["die"], "spares": spares, "ties": ties, "cells": cells,
            "blocks": blocks, "clusters": middles, "netlist": netlist, "used": used}


# Strips of a level

def free_bands(low, high, spans):
    bands = []
    cursor = low
    for start, end in sorted(spans):
        if start > cursor:
            bands.append((cursor, start))
        cursor = max(cursor, end)
    if cursor < high:
        bands.append((cursor, high))
    return bands


def strips_of(level):
    """Name a cell's strip: the partition in two bands, the top in the bands that no block covers."""
    blocks = level["blocks"]
    die = level["die"]
    if level["label"] == "partition":
        macro_floor = min((block[1] for block in blocks), default=die[3])
        return lambda x, y: "macro band" if y >= macro_floor else "logic band"
    if not blocks:
        raise MapError("the top holds no partition")
    low = min(block[1] for block in blocks)
    high = max(block[3] for block in blocks)
    west = min(block[0] for block in blocks)
    east = max(block[2] for block in blocks)
    bands = []
    channel = 0
    for start, end in free_bands(die[1], die[3], [(block[1], block[3]) for block in blocks]):
        if start >= high:
            bands.append((start, end, "north"))
        elif end <= low:
            bands.append((start, end, "south"))
        else:
            channel += 1
            bands.append((start, end, f"channel {channel}"))

    def strip(x, y):
        for start, end, name in bands:
            if start <= y < end:
                return name
        if x < west:
            return "west"
        if x >= east:
            return "east"
        raise MapError(f"a top cell at ({x:.3f}, {y:.3f}) lies over a partition")
    return strip


def reach(level):
    """Largest distance from a standard cell to the nearest cluster, for each strip."""
    strip = strips_of(level)
    middles = list(level["clusters"].items())
    worst = {}
    for x, y in level["cells"]:
        name = strip(x, y)
        distance, cluster = min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in middles)
        count, far = worst.get(name, (0, (-1.0, None, None)))
        worst[name] = (count + 1, max(far, (distance, (x, y), cluster)))
    clusters = Counter(strip(*middle) for _, middle in middles)
    return worst, clusters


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


def strip_order(name):
    order = ["logic band", "macro band", "north", "channel", "south", "west", "east"]
    for position, prefix in enumerate(order):
        if name.startswith(prefix):
            return (position, name)
    return (len(order), name)


def document(levels, reaches, tie_fanout):
    lane, top = levels
    lines = []
    total = {level["label"]: len(level["spares"]) for level in levels}
    in_use = any(level["used"] for level in levels)
    taken = (" The spares that the metal ECO uses are listed below with the nets that they now drive. Their pins "
             "that the ECO leaves alone stay tied.") if in_use else ""
    lines += [
        f"Spare cells are added to both routed levels by an ECO, in free sites and with every start cell left "
        f"where it stands. The partition ``{PARTITION}`` holds "
        f"{total['partition']} spares in {len(lane['clusters'])} clusters, once in each of its six copies, and the "
        f"top ``{TOP}`` holds {total['top']} in {len(top['clusters'])} clusters. This page lists every spare and "
        f"tie cell with its place, and gives for each strip of each level the largest distance from a standard "
        f"cell to the nearest cluster. It is written by ``make doc-maps`` from the routed netlists and DEFs of "
        f"the spare ECO, so you should run that target again after every new layout of either level.",
        "",
        f"Every input of a spare is tied low by a tie cell of its own cluster, which feeds at most {tie_fanout} "
        f"inputs, and every output is left open. Spare flops are plain flops on no scan chain, with clock and data "
        f"tied. To use a spare, you cut its input from the tie net and connect the new nets in metal.{taken}",
        "",
        "Count",
        "-----",
        "",
    ]
    kinds = sorted({component.master for level in levels for component in
                    list(level["spares"].values()) + list(level["ties"].values())})
    rows = []
    for kind in kinds:
        counts = [sum(1 for component in list(level["spares"].values()) + list(level["ties"].values())
                      if component.master == kind) for level in levels]
        rows.append([f"``{kind}``", counts[0], counts[1], 6 * counts[0] + counts[1]])
    rows.append(["spares without tie cells", total["partition"], total["top"], 6 * total["partition"] + total["top"]])
    lines += table(["cell", "partition", "top", "block"], rows)
    lines += ["", "The block column counts the six partitions and the top together.", ""]

    # Spares taken by the metal ECO
    if in_use:
        lines += ["Spares used by the metal ECO", "----------------------------", "",
                  f"The metal ECO uses {len(lane['used'])} spares of the partition, in each of its six copies, and "
                  f"{len(top['used']) or 'none'} of the top. A spare keeps its place and cell and takes the instance name "
                  f"that the ECO plan gives it. A spare flop that the ECO puts on a scan chain is listed in the "
                  f"test map (Test map, Scan legs).", ""]
        rows = []
        for level in levels:
            for name, item in sorted(level["used"].items(), key=lambda entry: (cluster_of(entry[0]), entry[0])):
                rows.append([level["label"], f"``{name}``", f"``{level['spares'][name].master}``", cluster_of(name),
                             f"``{item['instance']}``" if item["instance"] != name else "not renamed",
                             ", ".join(f"``{net}``" for net in item["drives"]) or "nothing"])
        lines += table(["level", "spare", "cell", "cluster", "instance", "drives"], rows)
        lines += ["", "Spares left", "~~~~~~~~~~~", "",
                  "The table counts the spares that the metal ECO leaves free, by cell and level. The block column "
                  "again counts the six partitions and the top together.", ""]
        rows = []
        spare_kinds = sorted({component.master for level in levels for component in level["spares"].values()})
        for kind in spare_kinds + [None]:
            figures = []
            for level in levels:
                names = [name for name, component in level["spares"].items() if kind in (None, component.master)]
                taken = sum(1 for name in names if name in level["used"])
                figures += [taken, len(names) - taken]
            rows.append([f"``{kind}``" if kind else "all spares"] + figures + [6 * figures[1] + figures[3]])
        lines += table(["cell", "partition used", "partition left", "top used", "top left", "block left"], rows)
        lines += [""]

    lines += ["Reach", "-----", "",
              "Distances are straight lines in um from the centre of a standard cell to the centre of the nearest "
              "cluster, whose centre is that of the box around its cells. Spare and tie cells, fillers and taps "
              "are not counted as standard cells. The partition's macro band holds the cells at or above the "
              "lowest macro edge, which includes the cells beside the macro pins.", ""]
    rows = []
    for level, (worst, clusters) in zip(levels, reaches):
        for name in sorted(worst, key=strip_order):
            count, (distance, point, cluster) = worst[name]
            rows.append([level["label"], name, count, clusters.get(name, 0), f"{distance:.1f}",
                         f"({point[0]:.1f}, {point[1]:.1f})", cluster])
    lines += table(["level", "strip", "cells", "clusters", "largest distance", "at cell", "nearest cluster"], rows)
    lines += [""]

    for level in levels:
        title = f"Spares of the {level['label']}"
        lines += [title, "-" * len(title), ""]
        if level is lane:
            lines += [f"Places are the partition's own coordinates in um, lower-left corner and DEF orientation. "
                      f"The top adds each copy's frame.", ""]
        else:
            lines += ["Places are the top's die coordinates in um, lower-left corner and DEF orientation.", ""]
        rows = []
        for name in sorted(list(level["spares"]) + list(level["ties"]), key=lambda item: (cluster_of(item), item)):
            component = level["spares"].get(name) or level["ties"][name]
            rows.append([f"``{name}``", f"``{component.master}``", cluster_of(name), um(component.origin[0]),
                         um(component.origin[1]), component.orient])
            if in_use:
                item = level["used"].get(name)
                rows[-1].append(("drives " + ", ".join(f"``{net}``" for net in item["drives"])) if item else "")
        lines += table(["instance", "cell", "cluster", "x", "y", "orient"] + (["metal ECO"] if in_use else []), rows)
        lines += [""]
    return lines


def write_document(path, inputs, content):
    lines = [".. Generated by scripts/spare_map.py (make doc-maps); edit the generator, not this file.",
             "   Inputs:"]
    lines += [f"   {relative(item)} (sha256 {db.digest(item)})" for item in inputs]
    lines += ["", "Spare cells", "===========", ""]
    lines += content
    temporary = Path(str(path) + ".part")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(path)


def build(args):
    say("Reading LEFs")
    masters = db.read_lef(args.cell_lefs + [args.lane_lef])
    if PARTITION not in masters:
        raise MapError(f"{args.lane_lef} has no macro {PARTITION}")
    lane_plan = Plan(args.lane_plan)
    top_plan = Plan(args.stage_plan)
    for path in args.lane_plan + args.stage_plan:
        say(f"Reading {path}")
    lane = read_level("partition", args.lane_netlist, args.lane_def, PARTITION, masters, args.tie_fanout, lane_plan)
    top = read_level("top", args.stage_netlist, args.stage_def, TOP, masters, args.tie_fanout, top_plan,
                     [lane["netlist"]])
    levels = (lane, top)
    reaches = []
    for level in levels:
        say(f"Measuring the reach of the {level['label']}")
        worst, clusters = reach(level)
        for name in sorted(worst, key=strip_order):
            count, (distance, _, cluster) = worst[name]
            say(f"  {name}: {count} cells, largest distance {distance:.1f} um (cluster {cluster})")
        reaches.append((worst, clusters))
    return document(levels, reaches, args.tie_fanout)


def main():
    parser = argparse.ArgumentParser(description="Write the spare cell map of the routed layouts")
    parser.add_argument("--stage-netlist", required=True)
    parser.add_argument("--stage-def", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--stage-plan", nargs="+", default=[], help="metal ECO plan of the top")
    parser.add_argument("--lane-plan", nargs="+", default=[], help="metal ECO plan of the partition")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        content = build(args)
    except (MapError, OSError, SyntaxError, KeyError, ValueError) as error:
        say(f"FAIL: {error}")
        say(f"spare map: nothing written to {args.out}")
        return 1
    inputs = [args.stage_netlist, args.stage_def, args.lane_netlist, args.lane_def, args.lane_lef]
    inputs += args.stage_plan + args.lane_plan
    write_document(args.out, inputs, content)
    say(f"spare map: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
