#!/usr/bin/env python3
# Static IR drop of both levels

import argparse
import json
import os
import re
import sys
import tomllib

LEVELS = {"lane": "chroma_lane", "stage": "chroma_stage"}
RAIL_LIMIT_PCT = 3.0

# A planted report keeps the lane's VDD drop within its share and puts the top's over its own limit and the sum
PLANTED_PCT = {"lane": 0.90, "stage": 2.40}


class Unreadable(Exception):
    pass


def candidates(level, given):
    """Reports to try, the sign-off run's before the flow's own estimate."""
    if given:
        if os.path.isdir(given):
            return [os.path.join(given, "report.json"), os.path.join(given, "ir.log")], True
        return [given], True
    name = LEVELS[level]
    return [f"build/signoff/{name}/report.json", f"build/{name}/report/ir.log"], False


def read_signoff(path):
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        return None
    drops = {}
    for item in check.get("items", []):
        if item.get("status") == "error":
            raise Unreadable(f"the ir check could not run ({item.get('name')}: {item.get('text')})")
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if not value:
            raise Unreadable(f"unparsed item {item.get('name')}: {item.get('text')!r}")
        drops[match[1]] = float(value[1])
    if check.get("status") == "error":
        raise Unreadable("the ir check ended in an error")
    return drops


def read_spread(path):
    """Per-rail drops of the top from the project's own solver, which spreads each partition's current."""
    with open(path) as stream:
        report = json.load(stream)
    rails = report.get("rails")
    if not rails:
        raise Unreadable(f"{path} gives no rail")
    drops = {}
    for rail in rails:
        if "rail" not in rail or "worst_drop_pct" not in rail:
            raise Unreadable(f"unparsed rail in {path}: {rail!r}")
        drops[rail["rail"]] = float(rail["worst_drop_pct"])
    return drops


def read_report(path):
    if not path.endswith(".json"):
        return read_flow_log(path)
    with open(path) as stream:
        kind = "spread" if "rails" in json.load(stream) else "signoff"
    return read_spread(path) if kind == "spread" else read_signoff(path)


def read_flow_log(path):
    drops = {}
    net = None
    with open(path) as stream:
        for line in stream:
            if re.match(r"\[ERROR|Error:", line):
                raise Unreadable(f"the estimate stopped: {line.strip()}")
            if match := re.match(r"== IR drop of (\S+)", line):
                net = match[1]
                drops[net] = None
            elif net and (match := re.match(r"Percentage drop\s*:\s*([-+0-9.eE]+)\s*%", line)):
                drops[net] = float(match[1])
            elif net and (match := re.match(r"Supply voltage\s*:\s*([-+0-9.eE]+)\s*V", line)) and float(match[1]) > 0:
                print(f"  {net} taken at a supply of {float(match[1]):.3f} V")
    if missing := [name for name, value in drops.items() if value is None]:
        raise Unreadable(f"no drop given for {', '.join(missing)}")
    return drops


def read_level(level, given, layout):
    """Per-rail drops of one level and the report that gave them."""
    paths, explicit = candidates(level, given)
    for path in paths:
        if not os.path.isfile(path):
            continue
        drops = read_report(path)
        if drops is None:
            print(f"  {path} has no ir check")
            if explicit:
                raise Unreadable(f"{path} has no ir check")
            continue
        if not drops:
            raise Unreadable(f"{path} gives no drop for any supply net")
        if layout and os.path.isfile(layout) and os.path.getmtime(path) < os.path.getmtime(layout):
            raise Unreadable(f"{path} is older than {layout}")
        return drops, path
    raise Unreadable(f"no IR report among {', '.join(paths)}")


def level_limit(path):
    with open(path, "rb") as stream:
        limits = tomllib.load(stream).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise Unreadable(f"{path} has no [limits] ir_drop_pct")
    return float(limits["ir_drop_pct"])


def plant(level, source, folder):
    """Copy a report with the VDD drop set to the planted value."""
    value = PLANTED_PCT[level]
    os.makedirs(folder, exist_ok=True)
    if source.endswith(".json"):
        with open(source) as stream:
            report = json.load(stream)
        items = [item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDD"]
        if not items:
            raise Unreadable(f"{source} has no drop/VDD item")
        items[0]["text"] = re.sub(r"^[-+0-9.eE]+ %", f"{value:.5g} %", items[0]["text"])
        target = os.path.join(folder, f"{level}_report.json")
        with open(target, "w") as stream:
            json.dump(report, stream, indent=2)
    else:
        with open(source) as stream:
            text = stream.read()
        text, count = re.subn(r"(== IR drop of VDD\n(?:(?!== IR).*\n)*?Percentage drop\s*:\s*)[-+0-9.eE]+", rf"\g<1>{value:.2f}", text)
        if count != 1:
            raise Unreadable(f"{source} has no VDD drop to raise")
        target = os.path.join(folder, f"{level}_ir.log")
        with open(target, "w") as stream:
            stream.write(text)
    print(f"Planted: VDD drop of the {level} at {value:.2f}% in {target}")


def main():
    parser = argparse.ArgumentParser(description="Sum the static IR drop of the lane and the top on each rail")
    parser.add_argument("--lane", help="sign-off report.json, its --out folder, or the flow's ir.log")
    parser.add_argument("--stage", help="the same for the top, or the JSON of the top's own spread solver")
    parser.add_argument("--lane-layout", help="the lane layout that the report must be newer than")
    parser.add_argument("--stage-layout", help="the top layout that the report must be newer than")
    parser.add_argument("--plant", metavar="FOLDER", help="write copies of both reports with the top's VDD drop over its limit, and stop")
    arguments = parser.parse_args()

    failures = 0
    drops, limits = {}, {}
    for level in LEVELS:
        print(f"Reading the IR drop of {LEVELS[level]}")
        try:
            limits[level] = level_limit(f"signoff/{LEVELS[level]}.limits.toml")
            drops[level], path = read_level(level, getattr(arguments, level), getattr(arguments, f"{level}_layout"))
            print(f"  from {path}: " + ", ".join(f"{net} {value:.2f}%" for net, value in sorted(drops[level].items())))
            if arguments.plant:
                plant(level, path, arguments.plant)
        except (Unreadable, OSError, ValueError, KeyError) as error:
            print(f"FAIL: {LEVELS[level]}: {error}")
            failures += 1
    if arguments.plant:
        sys.exit(1 if failures else 0)
    if failures:
        print("IR SUM FAIL")
        sys.exit(1)

    # Judge each rail at both levels and summed
    print(f"\n{'rail':6} {'lane %':>8} {'top %':>8} {'sum %':>8}")
    print(f"{'limit':6} {limits['lane']:8.2f} {limits['stage']:8.2f} {RAIL_LIMIT_PCT:8.2f}")
    rails = sorted(set(drops["lane"]) | set(drops["stage"]))
    for rail in rails:
        if rail not in drops["lane"] or rail not in drops["stage"]:
            print(f"FAIL: {rail} is analysed at one level only")
            failures += 1
            continue
        lane, stage = drops["lane"][rail], drops["stage"][rail]
        print(f"{rail:6} {lane:8.2f} {stage:8.2f} {lane + stage:8.2f}")
    print()
    for rail in rails:
        if rail not in drops["lane"] or rail not in drops["stage"]:
            continue
        lane, stage = drops["lane"][rail], drops["stage"][rail]
        for what, value, limit in (("lane", lane, limits["lane"]), ("top", stage, limits["stage"]),
                                   ("sum", lane + stage, RAIL_LIMIT_PCT)):
            verdict = "PASS" if value <= limit else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict}: {rail} {what} drop {value:.2f}% (at most {limit:.2f}%)")
    print(f"\n{failures} failed")
    print("IR SUM FAIL" if failures else "IR SUM PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
