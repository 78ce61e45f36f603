#!/usr/bin/env python3
"""Compare the PIN sections of two LEF abstracts: names, directions, layers and shapes."""
import re
import sys


def pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL lef_pins: cannot read {path}: {error.strerror}")
    found = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        found[name] = [line.split() for line in body.splitlines() if line.strip()]
    if not found:
        sys.exit(f"FAIL lef_pins: {path} has no PIN section")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_pins.py RELEASED_LEF NEW_LEF")
    old, new = pins(sys.argv[1]), pins(sys.argv[2])
    differ = sorted(name for name in old.keys() & new.keys() if old[name] != new[name])
    only_old = sorted(old.keys() - new.keys())
    only_new = sorted(new.keys() - old.keys())
    if differ or only_old or only_new:
        print(f"FAIL lef_pins: {len(differ)} pins differ ({', '.join(differ[:5])}), "
              f"{len(only_old)} only in {sys.argv[1]}, {len(only_new)} only in {sys.argv[2]}")
        sys.exit(1)
    shapes = sum(1 for body in new.values() for line in body if line[0] == "RECT")
    print(f"PASS lef_pins: {len(new)} pins with {shapes} rectangles equal in both abstracts")


if __name__ == "__main__":
    main()
