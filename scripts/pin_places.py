#!/usr/bin/env python3
"""Pin places of both tops, held since release 1.0.

Usage: pin_places.py TOP_DEF PLACES_TCL
       pin_places.py --check PLACES_TCL DEF [--all]

The first form writes the signal pins of a top's DEF (name, layer, x, edge, size) as a Tcl list;
flow/top/pin_places.tcl was written so from release 1.0's eight-bank top. The second fails unless
every signal pin of the DEF stands at the list's place, layer, edge and size, in the list's order
along each edge; with --all, every pin of the list must also be a pin of the DEF.
"""
import re
import sys

HEADER = ("# Pin places of both tops since release 1.0, written by scripts/pin_places.py from the final DEF"
          " of release 1.0's eight-bank top: do not edit")


def fail(message):
    print(f"FAIL pin_places: {message}")
    sys.exit(1)


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no units, die area or pin section")
    dbu = int(units.group(1))
    top = int(die.group(4))
    pins = {}
    entries = re.split(r"^    - ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        fail(f"{path} announces {section.group(1)} pins and holds {len(entries)}")
    for entry in entries:
        name = entry.split()[0]
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shape or not place:
            fail(f"pin {name} in {path} has no shape or place")
        if place.group(3) not in ("N", "S"):
            fail(f"pin {name} in {path} is turned {place.group(3)}, expected N or S")
        layer = shape.group(1)
        x1, y1, x2, y2 = (int(shape.group(i)) for i in range(2, 6))
        x, y = int(place.group(1)), int(place.group(2))
        middle = (2 * y + y1 + y2) / 2
        edge = "north" if middle > top / 2 else "south"
        pins[name] = (layer, (2 * x + x1 + x2) / 2 / dbu, edge, (x2 - x1) / dbu, (y2 - y1) / dbu)
    if not pins:
        fail(f"{path} has no signal pins")
    return pins


def render(pins):
    lines = [HEADER, "set pin_places {"]
    for name in sorted(pins):
        layer, x, edge, width, height = pins[name]
        lines.append(f"  {{{{{name}}} {layer} {x:.3f} {edge} {width:.3f} {height:.3f}}}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def read_places(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    places = {}
    for line in text.splitlines()[2:-1]:
        match = re.fullmatch(r"  \{\{(\S+)\} (M\d) (-?[\d.]+) (north|south) ([\d.]+) ([\d.]+)\}", line)
        if not match:
            fail(f"{path}: cannot read the line '{line}'")
        name, layer, x, edge, width, height = match.groups()
        places[name] = (layer, float(x), edge, float(width), float(height))
    if not places:
        fail(f"{path} holds no pin places")
    return places


def edge_order(pins, names):
    return {edge: [name for name in sorted(names, key=lambda name: (pins[name][1], name)) if pins[name][2] == edge]
            for edge in ("north", "south")}


def check(places_path, def_path, every):
    places = read_places(places_path)
    pins = read_pins(def_path)
    moved = []
    for name, (layer, x, edge, width, height) in sorted(pins.items()):
        if name not in places:
            moved.append(f"{name} (not in the list)")
            continue
        place = places[name]
        if (layer, round(x, 3), edge, round(width, 3), round(height, 3)) != \
                (place[0], round(place[1], 3), place[2], round(place[3], 3), round(place[4], 3)):
            moved.append(f"{name} {edge} {layer} {x:.3f} (list: {place[2]} {place[0]} {place[1]:.3f})")
    if moved:
        fail(f"{len(moved)} of {len(pins)} pins of {def_path} are not at the list's places: " + "; ".join(moved[:5]))
    if edge_order(pins, pins) != edge_order(places, pins):
        fail(f"the pins of {def_path} are not in the list's order along an edge")
    absent = sorted(set(places) - set(pins))
    if every and absent:
        fail(f"{len(absent)} pins of the list are not pins of {def_path}: " + ", ".join(absent[:5]))
    print(f"PASS pin_places: {len(pins)} pins of {def_path} at the list's places and in its order, "
          f"{len(absent)} of the list's {len(places)} pins not in the design")


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    if len(args) != 2:
        fail("usage: pin_places.py TOP_DEF PLACES_TCL | --check PLACES_TCL DEF [--all]")
    if "--check" in sys.argv:
        check(args[0], args[1], "--all" in sys.argv)
        return
    text = render(read_pins(args[0]))
    open(args[1], "w").write(text)
    print(f"wrote {text.count(chr(10)) - 3} pin places to {args[1]}")


if __name__ == "__main__":
    main()
