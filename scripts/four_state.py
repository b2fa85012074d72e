#!/usr/bin/env python3
# Four-state simulation of the control outputs after reset

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import (ROOT, ChainError, Design, cell_kind, cell_outputs, read_netlist, run_simulation, say,
                        walk_chain, write_cell_models)


def output_driver(design, module, port):
    """The flop whose QN reaches an output port through buffers and inverters."""
    drivers = {}
    for instance in module.instances.values():
        for pin, bits in instance.pins.items():
            if design.is_output(instance.cell, pin):
                for bit in bits:
                    drivers[bit] = (instance, pin)
    net = port
    for _ in range(16):
        if net not in drivers:
            return None
        instance, pin = drivers[net]
        kind = cell_kind(instance.cell)
        if kind.startswith("SDFH") and pin == "QN":
            return instance
        if not re.match(r"(BUF|HB|INV|CKINV)", kind):
            return None
        net = instance.pins["A"][0]
    return None


def plant_reset_fault(text, design, top, port):
    """Feed a control output's flop from its own output, so that no reset reaches it."""
    module = design.modules[top]
    flop = output_driver(design, module, port)
    if flop is None:
        raise RuntimeError(f"no flop drives {port} in {top}")
    block = text[flop.start:flop.end]
    output = re.search(r"\.QN\(([^()]*)\)", block).group(1)
    data = re.search(r"\.D\(([^()]*)\)", block)
    start = flop.start + data.start(1)
    end = flop.start + data.end(1)
    return text[:start] + output + text[end:], f"D of {flop.name}, which drives {port}, fed from its own QN"


def chain_ends(netlists, cell_models, own_models):
    """The flop that each lane chain ends on, which drives scan_out in the functional modes."""
    modules = {}
    for netlist in netlists:
        modules.update(read_netlist(netlist)[0])
    design = Design(modules, cell_outputs(cell_models, own_models))
    ends = []
    for chain in range(8):
        try:
            ends.append(walk_chain(design, modules["chroma_lane"], chain, {})["flops"][-1])
        except (ChainError, IndexError) as error:
            ends.append(f"unknown ({error})")
    return ends


def main():
    parser = argparse.ArgumentParser(description="Check that every control output is known after reset")
    parser.add_argument("top", choices=["chroma_stage", "chroma_lane"])
    parser.add_argument("--rtl", nargs="+", help="RTL sources of the top")
    parser.add_argument("--netlist", help="netlist of the top")
    parser.add_argument("--lane-netlist", help="netlist of chroma_lane, for the top's netlist")
    parser.add_argument("--cell-models", help="folder of the kit's standard-cell Verilog")
    parser.add_argument("--own-models", default=str(ROOT / "tb/models"))
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--simulate", required=True, help="simulator command, with {files} for the file list")
    parser.add_argument("--plant", choices=["reset"], help="check a copy of the netlist with a reset removed")
    parser.add_argument("--plant-port", default="luma_ready", help="control output whose flop loses its reset")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for the simulation")
    args = parser.parse_args()
    if bool(args.rtl) == bool(args.netlist):
        parser.error("give either --rtl or --netlist")
    if args.netlist and not args.cell_models:
        parser.error("a netlist needs --cell-models")
    if args.plant and not args.netlist:
        parser.error("a fault is planted in a netlist")
    if args.netlist and args.top == "chroma_stage" and not args.lane_netlist:
        parser.error("the top's netlist needs --lane-netlist")

    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Collect the sources
    if args.rtl:
        sources = [Path(source).resolve() for source in args.rtl]
        missing = [str(source) for source in sources if not source.is_file()]
        if missing:
            say(f"FAIL: missing sources {' '.join(missing)}")
            return 1
        files = sorted(Path(args.own_models).glob("*.v")) + sources
        say(f"RTL of {args.top}: {len(sources)} files")
    else:
        netlists = [Path(args.netlist)] + ([Path(args.lane_netlist)] if args.lane_netlist else [])
        for netlist in netlists:
            if not netlist.is_file():
                say(f"FAIL: no netlist {netlist}")
                return 1
        if args.plant:
            say(f"Reading {netlists[0]}")
            modules, text = read_netlist(netlists[0])
            if args.top not in modules:
                say(f"FAIL: {netlists[0]} has no module {args.top}")
                return 1
            design = Design(modules, cell_outputs(args.cell_models, args.own_models))
            faulty_text, note = plant_reset_fault(text, design, args.top, args.plant_port)
            faulty = out_dir / f"{args.top}_faulty.v"
            faulty.write_text(faulty_text)
            say(f"Planted fault: {note}, in {faulty}")
            netlists[0] = faulty
        files = write_cell_models(args.cell_models, args.own_models, out_dir / "models")
        files += [netlist.resolve() for netlist in netlists]
        say(f"Netlist of {args.top}: {' '.join(str(n) for n in netlists)}")

    # Choose the testbench's ports
    setup = out_dir / "four_state_dut.sv"
    kind = "STAGE" if args.top == "chroma_stage" else "LANE"
    setup.write_text(f"// Device under test of the four-state run\n`define FOUR_STATE_{kind}\n")
    files = [setup] + files + [ROOT / "tb/four_state_tb.sv"]

    # Simulate in four states from X
    status, log, seconds = run_simulation(args.simulate, files, out_dir, "four_state", args.timeout)
    say(f"Simulation ended after {seconds:.0f} s" + ("" if status is not None else ", out of time"))

    problems = []
    verdicts = {}
    closing = None
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"four state: output (\S+) (PASS|FAIL)\b(.*)", line)
        if match:
            verdicts[match.group(1)] = match.group(2)
            say(f"  {match.group(1)}: {match.group(2)}{match.group(3)}")
            if match.group(2) != "PASS":
                problems.append(f"{match.group(1)}{match.group(3)}")
            continue
        match = re.match(r"four state: (PASS|FAIL)\b", line)
        if match:
            closing = match.group(1)
        elif line.startswith("four state:"):
            say(f"  {line[len('four state: '):]}")
    ran = closing is not None and bool(verdicts)
    if not ran:
        problems.append("the testbench gave no verdict")
    if status != 0:
        problems.append("the simulation did not end" if status is None else f"the simulation exited with {status}")
        for line in log.read_text(errors="replace").splitlines()[-10:]:
            say(f"  | {line}")
    if closing != "PASS":
        problems.append("the testbench gave no passing verdict")
    elapsed = time.time() - started

    # Judge a planted fault: the run must have ended with the planted output alone unknown
    if args.plant:
        failed = sorted(name for name, verdict in verdicts.items() if verdict != "PASS")
        if ran and closing == "FAIL" and failed == [args.plant_port]:
            say(f"PASS: the planted fault was caught, {args.plant_port} alone unknown after reset, in {elapsed:.0f} s")
            return 0
        say(f"FAIL: the planted fault was not caught as it must be: unknown outputs {failed}")
        return 1

    # Name the chain ends behind an unknown scan output
    if args.netlist and verdicts.get("scan_out") == "FAIL":
        lane = "u_lane5/" if args.top == "chroma_stage" else ""
        for chain, flop in enumerate(chain_ends(netlists, args.cell_models, args.own_models)):
            say(f"  scan_out[{chain}] follows {lane}{flop} through its lockup latch")

    source = "RTL" if args.rtl else "netlist"
    if problems:
        say(f"FAIL: four-state run of the {args.top} {source}: {len(problems)} problems in {elapsed:.0f} s")
        for problem in problems:
            say(f"  {problem}")
        return 1
    say(f"PASS: four-state run of the {args.top} {source}, {len(verdicts)} control outputs known after reset, "
        f"in {elapsed:.0f} s")
    return 0

if __name__ == "__main__":
    sys.exit(main())
