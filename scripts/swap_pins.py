#!/usr/bin/env python3
"""Swap pin nets in a netlist"""

# Plants a wiring fault for a proof that must then fail: the nets on two
# instance pins trade places.  Usage: swap_pins.py IN OUT INST/PIN INST/PIN

import re
import sys


def find_pin(text, instance, pin):
    escaped = instance.startswith("\\") or re.search(r"[^A-Za-z0-9_]", instance)
    name = ("\\" + instance.lstrip("\\") + " ") if escaped else instance + " "
    start = text.find(" " + name)
    while start >= 0 and not re.match(r"\s*\(", text[start + 1 + len(name):]):
        start = text.find(" " + name, start + 1)
    if start < 0:
        sys.exit(f"swap_pins: no instance {instance}")
    end = text.index(";", start)
    match = re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"swap_pins: instance {instance} has no pin {pin}")
    return match.start(1), match.end(1), match.group(1).strip()


def main():
    source, target, first, second = sys.argv[1:5]
    text = open(source).read()
    places = [find_pin(text, *item.rsplit("/", 1)) for item in (first, second)]
    if places[0][2] == places[1][2]:
        sys.exit(f"swap_pins: {first} and {second} are on the same net {places[0][2]}")

    # Replace the later place first, so that the earlier offsets hold
    swaps = sorted(zip(places, reversed([net for _, _, net in places])), reverse=True)
    for (begin, end, _), net in swaps:
        text = text[:begin] + net + text[end:]
    open(target, "w").write(text)
    print(f"swap_pins: {first} now on {places[1][2]}, {second} on {places[0][2]}")


if __name__ == "__main__":
    main()
