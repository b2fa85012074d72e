#!/usr/bin/env python3
# Splice a metal ECO's new wiring into the patched DEF

import argparse
import re
import sys


def say(text):
    print(text, flush=True)


def plain(name):
    return name.replace("\\", "")


def sections(lines, keyword):
    """Return the index range of a DEF section's body."""
    start = next((i for i, line in enumerate(lines) if line.startswith(keyword + " ")), None)
    if start is None:
        return None
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + keyword))
    return start, end


def net_entries(lines, span):
    """Split the NETS section into entries of whole lines, keyed by the plain net name."""
    entries = {}
    order = []
    current = None
    for i in range(span[0] + 1, span[1]):
        line = lines[i]
        if line.lstrip().startswith("- "):
            name = plain(line.split()[1])
            current = [i, i]
            entries[name] = current
            order.append(name)
        if current is not None:
            current[1] = i
            if line.rstrip().endswith(";"):
                current = None
    return entries, order


def routing_of(text):
    """Return the wiring of an entry after its ROUTED keyword, without the closing semicolon."""
    match = re.search(r"\+ ROUTED\s(.*?)\s*;\s*$", text, re.S)
    return match.group(1).strip() if match else ""


def elements(route):
    """Split DEF wiring into its paths, each as (layer, points, rest); rest is None where the path holds more
    than plain points and an optional via, so that it is never split or dropped."""
    result = []
    for text in re.split(r"\s+NEW\s+", route.strip()):
        match = re.match(r"(\S+)\s+(.*)$", text.strip(), re.S)
        layer, body = match.group(1), match.group(2)
        points = []
        x = y = None
        plain = True
        for item in re.finditer(r"\(\s*([-\d*]+)\s+([-\d*]+)(\s+[-\d]+)?\s*\)", body):
            if item.group(3):
                plain = False
            x = x if item.group(1) == "*" else int(item.group(1))
            y = y if item.group(2) == "*" else int(item.group(2))
            points.append((x, y))
        rest = re.sub(r"\(\s*[-\d*]+\s+[-\d*]+(\s+[-\d]+)?\s*\)", "", body).strip()
        if re.search(r"RECT|MASK|VIRTUAL|STYLE|TAPER", rest) or len(rest.split()) > 1:
            plain = False
        result.append((layer, points, rest if plain else None, text.strip()))
    return result


def path_text(layer, points, rest):
    return " ".join([layer] + [f"( {x} {y} )" for x, y in points] + ([rest] if rest else []))


def inside(point, segment):
    (x, y), ((x1, y1), (x2, y2)) = point, segment
    if x1 == x2 == x:
        return min(y1, y2) < y < max(y1, y2)
    if y1 == y2 == y:
        return min(x1, x2) < x < max(x1, x2)
    return False


def covered(segment, old):
    """True if a two-point segment lies on one old segment of its layer."""
    return all(point in old[1] or inside(point, old[1]) for point in segment)


def join_branch(old_route, new_route):
    """Append a branch to old wiring.  Extraction joins paths only at their points, so an old segment that a new
    path starts on is split there, and new segments that only retrace an old one (the pin of the scratch session)
    are dropped."""
    old = elements(old_route)
    new = elements(new_route)
    segments = [(layer, points) for layer, points, rest, _ in old if rest == "" and len(points) == 2]
    kept = []
    for layer, points, rest, text in new:
        if rest == "" and len(points) == 2 and any(l == layer and covered(points, (l, p)) for l, p in segments):
            continue
        kept.append((layer, points, rest, text))
    starts = {(layer, points[0]) for layer, points, rest, _ in kept if points}
    for layer, points, rest, _ in kept:
        if rest and points:
            starts.add((layer, points[-1]))
    rebuilt = []
    splits = 0
    for layer, points, rest, text in old:
        if rest == "" and len(points) == 2:
            cuts = sorted({p for l, p in starts if l == layer and inside(p, points)},
                          key=lambda p: abs(p[0] - points[0][0]) + abs(p[1] - points[0][1]))
            if cuts:
                chain = [points[0]] + cuts + [points[1]]
                for first, second in zip(chain, chain[1:]):
                    rebuilt.append(path_text(layer, [first, second], ""))
                splits += len(cuts)
                continue
        rebuilt.append(text)
    rebuilt += [text for _, _, _, text in kept]
    return "\n      NEW ".join(rebuilt), splits, len(new) - len(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--routes", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the route list
    whole, branch, empty = set(), set(), set()
    for line in open(args.routes):
        fields = line.split()
        if not fields:
            continue
        {"whole": whole, "branch": branch, "empty": empty}[fields[0]].add(plain(fields[1]))
    say(f"splice: {len(whole)} nets routed whole, {len(branch)} with a new branch, {len(empty)} emptied")

    patched = open(args.patched).read().split("\n")
    scratch = open(args.scratch).read().split("\n")

    # Take the new wiring from the scratch session
    scratch_nets, _ = net_entries(scratch, sections(scratch, "NETS"))
    wiring = {}
    failures = 0
    for name in whole | branch:
        if name not in scratch_nets:
            say(f"FAIL: net {name} is not in the scratch DEF")
            failures += 1
            continue
        first, last = scratch_nets[name]
        route = routing_of("\n".join(scratch[first:last + 1]))
        if not route:
            say(f"FAIL: net {name} has no wiring in the scratch DEF")
            failures += 1
            continue
        wiring[name] = route

    # Add via definitions that the router made
    patched_vias = sections(patched, "VIAS")
    scratch_vias = sections(scratch, "VIAS")
    known = set()
    if patched_vias:
        known = {line.split()[1] for line in patched[patched_vias[0] + 1:patched_vias[1]] if line.lstrip().startswith("- ")}
    added_vias = []
    if scratch_vias:
        block = []
        for line in scratch[scratch_vias[0] + 1:scratch_vias[1]]:
            if line.lstrip().startswith("- "):
                block = [line]
                name = line.split()[1]
            else:
                block.append(line)
            if line.rstrip().endswith(";") and block and name not in known:
                used = any(re.search(r"\s" + re.escape(name) + r"(\s|$)", route) for route in wiring.values())
                if used:
                    added_vias.append("\n".join(block))
                    known.add(name)
    if added_vias and not patched_vias:
        say("FAIL: the router made vias, and the patched DEF has no VIAS section to take them")
        failures += 1

    # Rewrite the patched DEF's entries
    entries, _ = net_entries(patched, sections(patched, "NETS"))
    replace = {}
    for name in whole | branch | empty:
        if name not in entries:
            say(f"FAIL: net {name} is not in the patched DEF")
            failures += 1
            continue
        first, last = entries[name]
        text = "\n".join(patched[first:last + 1])
        old = routing_of(text)
        head = re.sub(r"\s*\+ ROUTED\s.*$", "", text, flags=re.S).rstrip().rstrip(";").rstrip()
        if name in empty:
            replace[first] = (last, head + " ;")
        elif name in whole:
            if old:
                say(f"FAIL: net {name} still has wiring in the patched DEF")
                failures += 1
            replace[first] = (last, head + "\n      + ROUTED " + wiring.get(name, "") + " ;")
        else:
            if not old:
                say(f"FAIL: net {name} has no old wiring to branch from")
                failures += 1
            joined, splits, dropped = join_branch(old, wiring.get(name, ""))
            say(f"splice: {name}: branch joined at {splits} split old segments, {dropped} retraced segments dropped")
            replace[first] = (last, head + "\n      + ROUTED " + joined + " ;")
    if failures:
        say(f"splice: {failures} failures")
        sys.exit(1)

    out = []
    i = 0
    while i < len(patched):
        if patched_vias and i == patched_vias[0]:
            count = int(patched[i].split()[1]) + len(added_vias)
            out.append(f"VIAS {count} ;")
        elif patched_vias and i == patched_vias[1] and added_vias:
            out.extend(added_vias)
            out.append(patched[i])
        elif i in replace:
            last, text = replace[i]
            out.append(text)
            i = last
        else:
            out.append(patched[i])
        i += 1
    open(args.out, "w").write("\n".join(out))
    say(f"splice: {len(replace)} nets rewritten, {len(added_vias)} vias added, written to {args.out}")


if __name__ == "__main__":
    main()
