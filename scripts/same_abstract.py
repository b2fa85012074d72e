#!/usr/bin/env python3
# Compare two abstracts, pin by pin

import re
import sys


def blocks(path):
    """Split a LEF macro into its header, its pins keyed by name, and the rest, without comments."""
    text = "\n".join(line for line in open(path).read().split("\n") if not line.startswith("#"))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S):
        pins[match.group(1)] = match.group(0)
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.M | re.S)
    return pins, rest


def main():
    first, second = sys.argv[1:3]
    pins_a, rest_a = blocks(first)
    pins_b, rest_b = blocks(second)
    print(f"abstract: {len(pins_a)} and {len(pins_b)} pins", flush=True)
    failures = []
    if not pins_a:
        failures.append(f"{first} holds no pin")
    for name in sorted(set(pins_a) | set(pins_b)):
        if pins_a.get(name) != pins_b.get(name):
            failures.append(f"pin {name} differs")
    if rest_a != rest_b:
        failures.append("the abstract outside the pins differs")
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("abstract: same pins and obstructions, in any order")


if __name__ == "__main__":
    main()
