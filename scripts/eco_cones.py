#!/usr/bin/env python3
"""Fan-in cones of changed registers, as a patch list for the routed database"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN"}
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_netlist(path, top):
    """Instances of the top module as name -> (master, {pin: net})"""
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        fail(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
    body = re.sub(r"//[^\n]*", "", body)
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} holds assign statements, which this reader does not follow")
    ports = set()
    for kind, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]*);", body, re.M):
        for name in names.split(","):
            ports.add(name.strip())
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "reg", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:].strip()
            connections[pin] = net
        instances[name] = (master, connections)
    return instances, ports


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="regular expressions for the registers whose fan-in cone is copied")
    parser.add_argument("--prefix", default="eco_fn_")
    parser.add_argument("--out", required=True, help="Tcl list of cells and connections")
    args = parser.parse_args()

    print(f"eco_cones: reading {args.netlist}")
    instances, ports = read_netlist(args.netlist, args.top)
    base, _ = read_netlist(args.base, args.top)

    # Drivers of every net
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)

    registers = sorted(name for name, (master, _) in instances.items()
                       if is_sequential(master) and any(re.fullmatch(p, name) for p in args.registers))
    if not registers:
        fail("no register matches " + " ".join(args.registers))
    for pattern in args.registers:
        if not any(re.fullmatch(pattern, name) for name in registers):
            fail(f"pattern {pattern} matches no register")
    added = [name for name in registers if name not in base]
    changed = [name for name in registers if name in base]
    print(f"eco_cones: {len(changed)} changed and {len(added)} added registers")

    # Walk back from each register's data pin to registers, ports and constants
    cone = set()
    leaves = {}
    stack = [instances[name][1]["D"] for name in registers]
    seen_nets = set()
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if net in ports or net.split("[")[0] in ports:
            fail(f"the cone reaches port {net}, which this ECO does not join")
        if net not in driver:
            fail(f"net {net} has no driver")
        name, pin = driver[net]
        master, pins = instances[name]
        if is_sequential(master):
            if name not in base and name not in registers:
                fail(f"register {name} feeds the cone but is neither in the base nor copied")
            leaves[net] = (name, pin)
            continue
        if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")):
            fail(f"the cone reaches {master} {name}, which this ECO does not join")
        cone.add(name)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUT_PINS:
                stack.append(input_net)

    # Nets: made new inside the cone, or taken from a register of the base
    net_names = {}

    def net_ref(net):
        if net in leaves and leaves[net][0] in base:
            register, pin = leaves[net]
            return f"base {{{db_name(register)}}} {pin}"
        if net not in net_names:
            net_names[net] = f"{args.prefix}net_{len(net_names)}"
        return f"new {net_names[net]}"

    def db_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    lines = [f"# Generated by scripts/eco_cones.py from {args.netlist}: do not edit"]
    cell_names = {}
    for name in sorted(cone):
        cell_names[name] = f"{args.prefix}{len(cell_names)}"
    lines.append("set eco_cells {")
    for name in sorted(cone):
        lines.append(f"  {{{cell_names[name]} {instances[name][0]} {{{name}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name in added:
        lines.append(f"  {{{{{db_name(name)}}} {instances[name][0]}}}")
    lines.append("}")
    lines.append("set eco_changed {")
    for name in changed:
        lines.append(f"  {{{db_name(name)}}}")
    lines.append("}")
    lines.append("set eco_links {")
    for name in sorted(cone):
        for pin, net in sorted(instances[name][1].items()):
            lines.append(f"  {{{cell_names[name]} {pin} {net_ref(net)}}}")
    for name in registers:
        for pin in ("D", "QN", "Q"):
            if pin in instances[name][1]:
                net = instances[name][1][pin]
                if pin != "D" and (name in base or net not in net_names):
                    continue
                lines.append(f"  {{{{{db_name(name)}}} {pin} {net_ref(net)}}}")
    lines.append("}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    masters = {}
    for name in cone:
        masters[instances[name][0]] = masters.get(instances[name][0], 0) + 1
    print(f"eco_cones: {len(cone)} gates in the cones, {len(leaves)} inputs from base registers, "
          f"{len(net_names)} new nets")
    for master in sorted(masters):
        print(f"  {masters[master]:4d} {master}")
    print(f"eco_cones: wrote {args.out}")


if __name__ == "__main__":
    main()
