#!/usr/bin/env python3
"""Edits of a flat gate-level netlist for the equivalence check."""
import argparse
import re
import sys


def top_header(text, top):
    match = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"no module {top} in the netlist")
    return match


def drop_output(text, top, port):
    """Turns an output port of the top into an internal wire of the same width."""
    header = top_header(text, top)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"{top} has no port {port}")
    ports.remove(port)
    text = text[: header.start(1)] + ",\n    ".join(ports) + text[header.end(1) :]
    declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2 " + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
    return text


def swap_gate(text, cell, replacement):
    """Gives the first instance of a cell (any threshold) the function of another with the same pins."""
    instance = re.compile(r"^(\s*)" + re.escape(cell) + r"(_ASAP7_75t_[A-Z]+)(\s+)(\S+)", re.M)
    match = instance.search(text)
    if not match:
        sys.exit(f"no instance of {cell} in the netlist")
    print(f"swapped {match.group(4)}: {cell}{match.group(2)} to {replacement}{match.group(2)}")
    new = match.group(1) + replacement + match.group(2) + match.group(3) + match.group(4)
    return text[: match.start()] + new + text[match.end() :]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--swap", nargs=2, metavar=("CELL", "REPLACEMENT"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()
    for port in options.drop_output:
        text = drop_output(text, options.top, port)
    if options.swap:
        text = swap_gate(text, *options.swap)
    with open(options.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
