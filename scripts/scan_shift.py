#!/usr/bin/env python3
"""Scan shift simulation inputs: cell models, chain lengths and a faulty netlist."""

import argparse
import re
import sys
from pathlib import Path

THRESHOLDS = ("R", "L", "SL")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# Cell models for every threshold
# The kit's models exist for RVT only. Each module is copied under the L and SL names, since the
# three thresholds share their function, and the UDPs they share are written once.
def write_cells(arguments):
    skip = set()
    for model in arguments.skip:
        skip.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))

    modules = []
    primitives = {}
    for source in sorted(Path(arguments.kit).glob("*.v")):
        if source.name == "dff.v":
            continue
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.append((match.group(1), match.group(0)))

    written = set()
    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    for name, body in modules:
        for threshold in THRESHOLDS:
            copy = name.replace("_ASAP7_75t_R", "_ASAP7_75t_" + threshold)
            if copy in skip or copy in written:
                continue
            written.add(copy)
            text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + threshold, body)
            lines += ["`celldefine", text, "`endcelldefine"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{len(written)} cell models, {len(primitives)} primitives")


# Netlist reading
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.driver = {}


def parse_netlists(paths):
    modules = {}
    for path in paths:
        tokens = TOKEN.findall(Path(path).read_text())
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(tokens[position + 1])
                modules[module.name] = module
                position = skip_to(tokens, position, ";")
            elif token == "endmodule":
                module = None
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position = declaration(tokens, position, module)
            elif module is not None and token != ";":
                position = instance(tokens, position, module)
            else:
                position += 1
    for module in modules.values():
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                if is_output(modules, cell, pin):
                    for index, bit in enumerate(bits):
                        module.driver[bit] = (cell, name, pin, index)
    return modules


def skip_to(tokens, position, mark):
    while tokens[position] != mark:
        position += 1
    return position + 1


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def declaration(tokens, position, module):
    kind = tokens[position]
    position += 1
    msb = lsb = None
    if tokens[position] == "[":
        msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
        position += 5
    while tokens[position] != ";":
        if tokens[position] != ",":
            name = name_of(tokens[position])
            module.width[name] = (msb, lsb)
            if kind != "wire":
                module.direction[name] = kind
                module.ports.append(name)
        position += 1
    return position + 1


def bits_of(module, name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expression(tokens, position, module):
    """Bits of one connection, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = expression(tokens, position, module)
            bits += part
        return bits, position + 1
    if re.match(r"\d+'", token):
        width, value = token.split("'")
        if re.search(r"[xXzZ]", value):
            return ["constx"] * int(width), position + 1
        number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
        return [f"const{bit}" for bit in format(number, f"0{width}b")], position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] == "]":
            return [f"{name}[{tokens[position + 1]}]"], position + 3
        msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
        return bits_of(module, name, msb, lsb), position + 5
    msb, lsb = module.width.get(name, (None, None))
    return bits_of(module, name, msb, lsb), position


def instance(tokens, position, module):
    cell = tokens[position]
    name = name_of(tokens[position + 1])
    position += 3
    pins = {}
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        pin = tokens[position + 1]
        position += 3
        if tokens[position] == ")":
            pins[pin] = []
            position += 1
            continue
        pins[pin], position = expression(tokens, position, module)
        position += 1
    module.instances.append((cell, name, pins))
    return skip_to(tokens, position, ";")


def is_output(modules, cell, pin):
    if cell in modules:
        return modules[cell].direction.get(pin) == "output"
    return pin in OUTPUT_PINS


# Chain tracing, backwards from each scan output
# A chain may pass buffers, inverters and the scan ports of a hardened block, and nothing else.
class Trace:
    def __init__(self):
        self.flops = []
        self.inversions = 0
        self.fault = None


def trace_back(modules, module, bit, trace, path, limit):
    while len(trace.flops) <= limit:
        if module.direction.get(re.sub(r"\[\d+\]$", "", bit)) == "input":
            return bit
        if bit not in module.driver:
            trace.fault = f"{path}{bit} has no driver"
            return None
        cell, name, pin, index = module.driver[bit]
        pins = module.pins_of[name]
        if cell.startswith("SDFH") and pin == "QN":
            trace.flops.append(path + name)
            bit = pins["SI"][0] if pins.get("SI") else None
        elif re.match(r"(BUF|HB)", cell):
            bit = pins["A"][0]
        elif re.match(r"(INV|CKINV)", cell):
            trace.inversions += 1
            bit = pins["A"][0]
        elif cell in modules:
            inner = modules[cell]
            inner_bit = bits_of(inner, pin, *inner.width.get(pin, (None, None)))[index]
            start = trace_back(modules, inner, inner_bit, trace, f"{path}{name}/", limit)
            if start is None:
                return None
            start_port = re.sub(r"\[\d+\]$", "", start)
            start_bits = bits_of(inner, start_port, *inner.width.get(start_port, (None, None)))
            bit = pins[start_port][start_bits.index(start)]
        else:
            trace.fault = f"{path}{name} ({cell}) lies on the chain"
            return None
        if bit is None:
            trace.fault = f"{path}{name} has no scan input"
            return None
    trace.fault = "the chain loops or exceeds every flop of the design"
    return None


def index_pins(modules):
    for module in modules.values():
        module.pins_of = {name: pins for cell, name, pins in module.instances}


def count_flops(modules, module):
    total = 0
    for cell, name, pins in module.instances:
        if cell.startswith("SDFH") and not name.startswith("spare_"):
            total += 1
        elif cell in modules:
            total += count_flops(modules, modules[cell])
    return total


def scan_bits(module, port):
    return list(reversed(bits_of(module, port, *module.width[port])))


def write_chains(arguments):
    modules = parse_netlists(arguments.netlist)
    index_pins(modules)
    top = modules[arguments.top]
    outputs = scan_bits(top, "scan_out")
    inputs = scan_bits(top, "scan_in")
    total = count_flops(modules, top)

    lengths = []
    inverted = []
    faults = []
    seen = {}
    for chain, output in enumerate(outputs):
        trace = Trace()
        start = trace_back(modules, top, output, trace, "", total)
        if trace.fault is None and start != inputs[chain]:
            trace.fault = f"starts at {start}, not at {inputs[chain]}"
        for flop in trace.flops:
            if flop in seen:
                trace.fault = trace.fault or f"{flop} also lies on chain {seen[flop]}"
            seen[flop] = chain
        if len(trace.flops) > arguments.limit:
            trace.fault = trace.fault or f"{len(trace.flops)} flops, over the limit of {arguments.limit}"
        flip = (len(trace.flops) + trace.inversions) % 2
        lengths.append(len(trace.flops))
        inverted.append(flip)
        state = "FAIL" if trace.fault else "ok"
        detail = f" ({trace.fault})" if trace.fault else ""
        print(f"chain {chain}: {len(trace.flops)} flops, {trace.inversions} inverters, "
              f"{'inverted' if flip else 'true'} {state}{detail}")
        if trace.fault:
            faults.append(chain)

    print(f"{len(seen)} of {total} scan flops on {len(outputs)} chains, longest {max(lengths)}")
    if len(seen) != total:
        faults.append("coverage")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_chains_pkg.sv").write_text(
        "package scan_chains_pkg;\n"
        f"  localparam int CHAINS = {len(outputs)};\n"
        f"  localparam int LONGEST = {max(lengths)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(n) for n in inverted)}}};\n"
        "endpackage\n")
    write_wrapper(top, out / "scan_shift_dut.sv")
    return 1 if faults else 0


# Level wrapper: scan ports out, every other input held at zero
def write_wrapper(top, path):
    connections = []
    for port in top.ports:
        if port in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port} ({port})")
        elif top.direction[port] == "input":
            msb, lsb = top.width[port]
            width = 1 if msb is None else abs(msb - lsb) + 1
            connections.append(f"    .{port} ({width}'d0)")
        else:
            connections.append(f"    .{port} ()")
    chains = len(bits_of(top, "scan_in", *top.width["scan_in"]))
    path.write_text(
        "module scan_shift_dut (\n"
        "  input  logic clk,\n"
        "  input  logic scan_en,\n"
        f"  input  logic [{chains - 1}:0] scan_in,\n"
        f"  output logic [{chains - 1}:0] scan_out\n"
        ");\n\n"
        f"  {top.name} u_level (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def spelled(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$", name):
        return name
    return "\\" + name + " "


# Fault case: a flop a quarter down chain 0 and one halfway down chain 1 trade their scan inputs
def write_fault(arguments):
    text = Path(arguments.netlist).read_text()
    modules = parse_netlists([arguments.netlist])
    index_pins(modules)
    top = modules[arguments.top]
    total = count_flops(modules, top)

    picked = []
    for chain, share in ((0, 4), (1, 2)):
        trace = Trace()
        trace_back(modules, top, scan_bits(top, "scan_out")[chain], trace, "", total)
        flops = list(reversed(trace.flops))
        if trace.fault or len(flops) < 4 or "/" in flops[len(flops) // share]:
            sys.exit(f"chain {chain} has no flop of {arguments.top} to swap")
        name = flops[len(flops) // share]
        picked.append((name, top.pins_of[name]["SI"][0]))

    for (name, own), (_, other) in zip(picked, reversed(picked)):
        label = re.escape(spelled(name)) + r"\s*\([^;]*?\.SI\("
        pattern = re.compile("(" + label + ")" + re.escape(spelled(own)) + r"\)", re.S)
        text, count = pattern.subn(lambda match: match.group(1) + spelled(other) + ")", text, count=1)
        if count != 1:
            sys.exit(f"scan input of {name} not found")
    Path(arguments.out).write_text(text)
    print(f"swapped the scan inputs of {picked[0][0]} (chain 0) and {picked[1][0]} (chain 1)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells")
    cells.add_argument("--kit", required=True)
    cells.add_argument("--skip", nargs="*", default=[])
    cells.add_argument("--out", required=True)

    chains = commands.add_parser("chains")
    chains.add_argument("--top", required=True)
    chains.add_argument("--limit", type=int, default=800)
    chains.add_argument("--out", required=True)
    chains.add_argument("netlist", nargs="+")

    fault = commands.add_parser("fault")
    fault.add_argument("--top", required=True)
    fault.add_argument("--out", required=True)
    fault.add_argument("netlist")

    arguments = parser.parse_args()
    if arguments.command == "cells":
        write_cells(arguments)
        return 0
    if arguments.command == "chains":
        return write_chains(arguments)
    write_fault(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
