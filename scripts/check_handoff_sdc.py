#!/usr/bin/env python3
# Check of a hand-off SDC

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TCL_COMMANDS = {"source", "set", "unset", "proc", "foreach", "for", "while", "if", "switch", "expr", "eval",
                "uplevel", "upvar", "global", "variable", "namespace", "package", "info"}
OBJECT_COMMANDS = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
                   "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}
MESSAGE = re.compile(r"\[(WARNING|ERROR) [A-Z]+-\d+\]|^(Warning|Error)\b", re.I)
TIMING = re.compile(r"^handoff: timing (setup WNS \S+ TNS \S+ hold WNS \S+ TNS \S+)$", re.M)
TOLERANCE = 0.01


def say(text):
    print(f"handoff-sdc: {text}", flush=True)


def commands(text):
    """Split the file into commands with their first line number, joining continued lines."""
    found = []
    pending, start = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        found.append((start, pending + line))
        pending = ""
    if pending:
        found.append((start, pending))
    return found


def outside_braces(command):
    """The command with every braced word blanked out, since Tcl substitutes nothing inside braces."""
    kept, depth = [], 0
    for char in command:
        if char == "{":
            depth += 1
        if depth == 0:
            kept.append(char)
        if char == "}" and depth > 0:
            depth -= 1
    return "".join(kept)


def text_problems(path):
    problems = []
    for number, command in commands(Path(path).read_text()):
        words = command.split()
        bare = outside_braces(command)
        if words[0] in TCL_COMMANDS:
            problems.append(f"line {number}: '{words[0]}' is Tcl, not a plain constraint")
        for variable in re.findall(r"\$(?:\{[^}]*\}|[A-Za-z_:][A-Za-z0-9_:]*)", bare):
            problems.append(f"line {number}: unresolved variable {variable}")
        for nested in re.findall(r"\[\s*([^\s\]]+)", bare):
            if nested not in OBJECT_COMMANDS:
                problems.append(f"line {number}: unresolved expression [{nested} ...]")
    return problems


def timing(text):
    found = TIMING.findall(text)
    return found[-1] if found else None


def figures(line):
    check = ""
    found = {}
    for check_name, measure, value in re.findall(r"(?:(setup|hold) )?(WNS|TNS) (\S+)", line):
        check = check_name or check
        found[f"{check} {measure}"] = float(value)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="hand-off SDC to check")
    parser.add_argument("--reference", required=True, help="log of the session that read the source constraints")
    parser.add_argument("--session", required=True, help="timing session command, to which HANDOFF_SDC is given")
    parser.add_argument("--log", required=True, help="log of the check session")
    parser.add_argument("--result", help="file for the one-line result")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the timing session")
    args = parser.parse_args()

    problems = []
    sdc = Path(args.sdc)
    say(f"checking {sdc}")

    # Check the text
    if not sdc.is_file():
        problems.append(f"missing input {sdc}")
    else:
        problems += text_problems(sdc)
        say(f"text: {'clean' if not problems else f'{len(problems)} problems'}")

    # Find the source constraints' timing
    reference = None
    if not Path(args.reference).is_file():
        problems.append(f"missing input {args.reference}")
    else:
        reference = timing(Path(args.reference).read_text())
        if reference is None:
            problems.append(f"{args.reference} has no timing line of the source constraints")

    # Read the file in the timing engine
    log_text = ""
    if sdc.is_file():
        environment = dict(os.environ, HANDOFF_SDC=str(sdc))
        environment.pop("HANDOFF_SDC_OUT", None)
        say("reading it in the timing engine")
        try:
            with open(args.log, "w") as log:
                status = subprocess.run(shlex.split(args.session), env=environment, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
            problems.append(f"the timing session did not end within {args.timeout} s")
        except OSError as error:
            status = None
            problems.append(f"the timing session could not start: {error}")
        log_text = Path(args.log).read_text(errors="replace")
        if status not in (0, None):
            problems.append(f"the timing session ended with exit {status}")
        lines = log_text.splitlines()
        begin = f"handoff: reading {sdc}"
        end = f"handoff: read {sdc}"
        if begin not in lines or end not in lines:
            problems.append("the timing session did not finish reading the SDC")
        else:
            for line in lines[lines.index(begin) + 1:lines.index(end)]:
                if MESSAGE.search(line):
                    problems.append(f"read with a message: {line.strip()}")

    # Compare its timing with the source constraints'
    checked = timing(log_text)
    if sdc.is_file() and checked is None:
        problems.append("the timing session gave no timing line")
    if reference and checked:
        source, written = figures(reference), figures(checked)
        for name, value in source.items():
            if abs(written[name] - value) > TOLERANCE:
                problems.append(f"timing differs from the source constraints: {name} {written[name]} against {value}")
        say(f"timing: {checked}")

    if problems:
        for problem in problems:
            say(f"FAIL {problem}")
        result = f"FAIL {sdc.name}: {problems[0]}"
    else:
        result = f"PASS {sdc.name}: read clean, no source or variable, {checked}"
    say(result)
    if args.result:
        Path(args.result).write_text(result + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
