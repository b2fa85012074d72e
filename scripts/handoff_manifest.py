#!/usr/bin/env python3
# Manifest of the hand-off

import argparse
import hashlib
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
WARNING = re.compile(r"\[WARNING [A-Z]+-\d+\].*")


def say(text):
    print(f"handoff: {text}", flush=True)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(values):
    found = {}
    for value in values:
        name, _, source = value.partition("=")
        found[name] = source
    return found


def rests_on(name, level, source):
    """What the file rests on, and whether it is an estimate."""
    partition = level == "chroma_lane"
    suffix = Path(name).suffix
    corner = next((corner for corner in CORNERS if name.endswith(f"_{corner}{suffix}")), None)
    if suffix == ".def":
        return "routed layout" + ("" if partition else ", with the partition's abstract LEF"), False
    if suffix == ".odb":
        return "the flow's final database of the routed layout", False
    if suffix == ".gds":
        return "routed layout merged with the kit's cell and SRAM layouts" + ("" if partition else \
            " and the partition's GDS"), False
    if suffix == ".lef":
        return "abstract of the routed database" + ("" if partition else ", written by make handoff"), False
    if suffix == ".v":
        return "netlist written from the routed DEF, against which the parasitics were extracted", False
    if suffix == ".spef":
        return f"the sign-off command's extraction of the routed layout ({Path(source).parent})", False
    if suffix == ".lib":
        text = f"timing model at {corner} on extracted wires, func mode without driver or case analysis"
        if not partition:
            text += f", with the partition's {corner} Liberty"
        if corner == "TT":
            return text + ", SRAM views typical", False
        return text + ", SRAM views typical only", True
    if suffix == ".sdc":
        return f"{source} on the hand-off netlist and SPEF, written by make handoff", False
    return "", False


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="manifest to write")
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="folder of the hand-off logs and check results")
    parser.add_argument("--commit", required=True, help="commit of the checkout")
    parser.add_argument("--run", default="", help="run name")
    parser.add_argument("--copy", nargs="*", default=[], help="NAME=SOURCE of each file taken over as it is")
    parser.add_argument("--written", nargs="*", default=[], help="NAME=SOURCE of each file written by the hand-off")
    args = parser.parse_args()

    root = Path(args.root)
    copies, written = pairs(args.copy), pairs(args.written)
    problems = []
    entries = []
    for name, source in sorted({**copies, **written}.items()):
        path = root / name
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"missing or empty {path}")
            continue
        level = Path(name).parts[0]
        basis, estimate = rests_on(name, level, source)
        origin = f"copy of {source}" if name in copies else f"from {source}"
        entries.append((level, name, checksum(path), path.stat().st_size, origin, basis, estimate))
        say(f"{name} {entries[-1][2][:16]}")

    # Each constraint file must have passed its check
    results = {}
    for name in written:
        if name.endswith(".sdc"):
            result = Path(args.work) / (Path(name).stem + ".check")
            text = result.read_text().strip() if result.is_file() else ""
            if not text.startswith("PASS"):
                problems.append(f"no passing check for {name}: {text or 'no result'}")
            results[name] = text

    if problems:
        for problem in problems:
            say(f"FAIL {problem}")
        return 1

    lines = ["Hand-off of chroma_stage and chroma_lane", "=" * 40, ""]
    lines += [f"These are the views of the routed chroma_stage and of its partition chroma_lane for chip integration. "
              f"They were taken at commit {args.commit}"
              + (f" in run {args.run}." if args.run else ", with no run name given (HANDOFF_RUN).")
              + " Paths are relative to this folder, and sources to the project's root. Checksums are SHA-256.", ""]

    for level in ("chroma_lane", "chroma_stage"):
        lines += [level, "-" * len(level), ""]
        rows = [(name, f"{size:,}", digest, origin, basis + (" (estimate)" if estimate else ""))
                for entry_level, name, digest, size, origin, basis, estimate in entries if entry_level == level]
        lines += table(("file", "bytes", "sha256", "source", "rests on"), rows) + [""]

    lines += ["Parasitics", "----------", ""]
    for level in ("chroma_lane", "chroma_stage"):
        digests = {digest for entry_level, name, digest, *_ in entries if entry_level == level and name.endswith(".spef")}
        spef = [name for entry_level, name, *_ in entries if entry_level == level and name.endswith(".spef")]
        if len(digests) == 1 and len(spef) == len(CORNERS):
            lines += [f"The SPEF of {level} at SS, TT and FF are one and the same extraction by the sign-off command, "
                      "because ASAP7 has one set of extraction rules.", ""]
        else:
            lines += [f"The SPEF of {level} differ between the corners.", ""]

    lines += ["Estimates", "---------", ""]
    lines += ["The SRAM macros have typical Liberty views only. The Liberty files at SS and FF of both levels, and every "
              "slack below, therefore rest on typical SRAM timing and are estimates. The constraints of the partition "
              "derate the SRAM cells by 10% for that reason.", ""]

    lines += ["Constraints", "-----------", ""]
    lines += ["Each SDC was written from the project's constraints of its mode with all three corners loaded, and read "
              "again by the router's timing engine against the hand-off netlist, Liberty and SPEF. The check found no "
              "error or warning while reading, no source command, no variable and no expression, and the same worst "
              "slack and total negative slack as the source constraints (worst over SS, TT and FF, in ps). The top is "
              "timed here with the partition's Liberty in place of its netlist, so its figures are not the sign-off "
              "command's slack. A session at a single corner may choose another reference pin, so its port slack can differ "
              "slightly.", ""]
    rows = []
    for name, text in sorted(results.items()):
        found = re.search(r"setup WNS (\S+) TNS (\S+) hold WNS (\S+) TNS (\S+)", text)
        rows.append((name, *found.groups()) if found else (name, "-", "-", "-", "-"))
    lines += table(("file", "setup WNS", "setup TNS", "hold WNS", "hold TNS"), rows) + [""]

    warnings = []
    for log in sorted(Path(args.work).glob("views_*.log")):
        blocks = []
        for line in log.read_text(errors="replace").splitlines():
            found = WARNING.search(line)
            if found:
                blocks.append(found.group(0))
            elif blocks and blocks[-1] is not None and line.startswith("  "):
                blocks[-1] += " " + line.strip()
            else:
                blocks.append(None)
        for block in blocks:
            if block and block not in warnings:
                warnings.append(block)
    lines += ["Notes on the top's views", "------------------------", ""]
    lines += ["The top's LEF and Liberty were written one corner per session from its routed database, as the "
              "partition's are. Those sessions warned as follows:", ""]
    lines += [f"* ``{warning}``" for warning in warnings] or ["* no warning"]
    lines += ["", "Not checked here: the LEF, GDS and DEF are not compared with each other again, and the top's Liberty "
              "is not compared with flat timing of both levels.", ""]

    Path(args.out).write_text("\n".join(lines))
    say(f"wrote {args.out} with {len(entries)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
