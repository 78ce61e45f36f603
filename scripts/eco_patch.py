#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist onto a routed netlist.

Both netlists are simulated over one random boundary (register outputs paired by instance name,
input ports, macro and clock-gate outputs), with scan_en held at 0. The points whose function
differs are the register, clock-gate and macro inputs and the output ports where the two
disagree. We then look for one net of the routed netlist that, given the function of one net of
the new netlist, mends every differing point and disturbs no other. That new net's cone is
copied in, reusing every routed net whose simulated function equals one of its nets, and the
loads of the routed net move onto the copy. Cells left without loads are removed. Simulation
only proposes the patch: the equivalence proof of the patched netlist decides.

eco_patch.py --old ROUTED.v --new SYNTH.v --lib LIB... --prefix eco11_ --tcl OUT.tcl --json OUT.json
"""
import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1


# Cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block(text, match.end() - 1)
            cell = {"outputs": {}, "inputs": [], "state": False}
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell["state"] = True
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end() - 1)
                pin_body = re.sub(r"\b(timing|internal_power)\s*\(.*", "", pin_body, flags=re.S)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1 : index]
    raise ValueError("unbalanced braces")


def compile_function(expression):
    """Liberty's sum of products as a Python expression over pin values."""
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    python = re.sub(r"\b0\b", "0", python)
    python = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", python)
    return compile(python, expression, "eval")


# Netlists
class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
        if not module:
            sys.exit(f"no module {top} in {path}")
        body = module.group(1)
        self.inputs = []
        self.outputs = []
        for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
            for name in names.split(","):
                name = unescape(name.strip())
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.cells = {}
        statement = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
        for match in statement.finditer(body):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
                net = net.strip()
                if not net:
                    continue
                if net.startswith("{"):
                    parts = [unescape(part.strip()) for part in net[1:-1].split(",")]
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = part
                else:
                    pins[pin] = unescape(net)
            self.cells[unescape(name)] = (master, pins)


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\s+", "", name)


class Model:
    """One netlist's nets and the simulated value of each."""

    def __init__(self, netlist, library, boundary):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.points = {}
        self.gates = []
        for name, (master, pins) in netlist.cells.items():
            cell = None if master in BOX_OUTPUTS else library.get(master)
            if cell is None and master not in BOX_OUTPUTS:
                sys.exit(f"no function or box for {master} ({name})")
            combinational = cell is not None and not cell["state"] and all(
                function is not None for function in cell["outputs"].values())
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if cell is None:
                    output = self.box_output(master, pin)
                else:
                    output = base in cell["outputs"]
                if output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
                    if not combinational and base not in ("CLK", "SI", "SE"):
                        self.points[f"{name}:{pin}"] = net
            if combinational:
                self.gates.append(name)
        for port in netlist.outputs:
            self.points[f"port:{port}"] = port
        self.value = {}
        for port in netlist.inputs:
            self.value[port] = boundary(f"port:{port}")
        for name, (master, pins) in netlist.cells.items():
            cell = None if master in BOX_OUTPUTS else library.get(master)
            if cell is None or cell["state"]:
                for pin, net in pins.items():
                    if net in self.driver and self.driver[net][0] == name:
                        self.value[net] = boundary(f"{name}:{pin}")
        self.order = self.topological()
        for name in self.order:
            self.evaluate(name, self.value)

    @staticmethod
    def box_output(master, pin):
        base = pin.split("[")[0]
        return base in BOX_OUTPUTS.get(master, ())

    def topological(self):
        pending = {}
        ready = []
        users = defaultdict(list)
        for name in self.gates:
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            needed = {net for pin, net in pins.items() if pin in cell["inputs"] and net not in self.value}
            needed = {net for net in needed if net in self.driver and self.driver[net][0] in self.gate_set()}
            pending[name] = len(needed)
            for net in needed:
                users[net].append(name)
            if not needed:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = self.netlist.cells[name]
            for pin, net in pins.items():
                if pin in self.library[master]["outputs"]:
                    for user in users.get(net, ()):
                        pending[user] -= 1
                        if pending[user] == 0:
                            ready.append(user)
        if len(order) != len(self.gates):
            sys.exit(f"combinational loop: {len(self.gates) - len(order)} gates unordered")
        return order

    def gate_set(self):
        if not hasattr(self, "_gates"):
            self._gates = set(self.gates)
        return self._gates

    def evaluate(self, name, value):
        master, pins = self.netlist.cells[name]
        cell = self.library[master]
        inputs = {pin: value.get(pins.get(pin), 0) for pin in cell["inputs"]}
        for pin, function in cell["outputs"].items():
            if pin in pins:
                value[pins[pin]] = eval(CODE[function], {"MASK": MASK}, {"v": inputs}) & MASK


BOX_OUTPUTS = {}
CODE = {}


def fanin_cone(model, net, stop=lambda net: False):
    cone = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or stop(net):
            continue
        seen.add(net)
        driver = model.driver.get(net)
        if not driver or driver[0] not in model.gate_set():
            continue
        cone.add(driver[0])
        master, pins = model.netlist.cells[driver[0]]
        for pin in model.library[master]["inputs"]:
            if pin in pins:
                stack.append(pins[pin])
    return cone


def fanout_gates(model, net):
    gates = set()
    stack = [net]
    while stack:
        net = stack.pop()
        for name, pin in model.loads.get(net, ()):
            if name in model.gate_set() and name not in gates:
                gates.add(name)
                master, pins = model.netlist.cells[name]
                for out in model.library[master]["outputs"]:
                    if out in pins:
                        stack.append(pins[out])
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", default="mpls_lookup")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--box", nargs="*", default=[], help="MASTER:PIN,PIN outputs of black boxes")
    parser.add_argument("--constant", nargs="*", default=["scan_en=0"])
    parser.add_argument("--never", nargs="*", default=[], help="net name patterns never reused")
    parser.add_argument("--scan-output", default="scan_out", help="output bus that only the routed netlist drives")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect", help="the equivalence checker's differing points, as JSON")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    for cell in library.values():
        for function in cell["outputs"].values():
            if function is not None and function not in CODE:
                CODE[function] = compile_function(function)
    for entry in arguments.box:
        master, pins = entry.split(":")
        BOX_OUTPUTS[master] = set(pins.split(","))
    constants = dict(item.split("=") for item in arguments.constant)

    generator = random.Random(arguments.seed)
    values = {}

    def boundary(key):
        port = key[5:] if key.startswith("port:") else None
        if port is not None and port in constants:
            return MASK if constants[port] == "1" else 0
        if key not in values:
            values[key] = generator.getrandbits(WIDTH)
        return values[key]

    old = Model(Netlist(arguments.old, arguments.top), library, boundary)
    new = Model(Netlist(arguments.new, arguments.top), library, boundary)

    # Boundary pairing: every state output of the new netlist must exist in the old one
    unpaired = [key for key in values if not key.startswith("port:")]
    old_keys = {f"{name}:{pin}" for net, (name, pin) in old.driver.items() if net in old.value
                and name not in old.gate_set()}
    new_keys = {f"{name}:{pin}" for net, (name, pin) in new.driver.items() if net in new.value
                and name not in new.gate_set()}
    missing = sorted(key for key in new_keys - old_keys if key.split(":")[1] not in ("GCLK",))
    if missing:
        sys.exit(f"state outputs of the new netlist missing in the old one: {missing[:10]}")

    # Differing points
    scan = f"port:{arguments.scan_output}["
    common = sorted(key for key in set(old.points) & set(new.points) if not key.startswith(scan))
    only_new = sorted(key for key in set(new.points) - set(old.points))
    differing = [key for key in common if old.value.get(old.points[key], 0) != new.value.get(new.points[key], 0)]
    if arguments.expect:
        expected = json.load(open(arguments.expect))
        simulated = sorted(key.split(":")[0] for key in differing if key.endswith(":D"))
        others = sorted(key for key in differing if not key.endswith(":D"))
        if simulated != expected["registers"] or len(others) != len(expected["other"]):
            sys.exit(f"simulation and the equivalence checker disagree: {len(simulated)} registers and "
                     f"{len(others)} other points against {len(expected['registers'])} and "
                     f"{len(expected['other'])}; only simulated: "
                     f"{sorted(set(simulated) - set(expected['registers']))[:5]}, only checked: "
                     f"{sorted(set(expected['registers']) - set(simulated))[:5]}")
        print(f"{len(simulated)} registers differ, as the equivalence checker found")
    report = {"width": WIDTH, "seed": arguments.seed, "points_compared": len(common),
              "points_only_new": only_new, "differing": differing}
    if not differing:
        report["patch"] = None
        write(arguments, report, [])
        print("no point differs")
        return

    # Signatures of the old netlist's nets, both polarities
    never = [re.compile(pattern) for pattern in arguments.never]
    signature = {}
    for net, value in old.value.items():
        ones = bin(value).count("1")
        if ones < WIDTH // 64 or ones > WIDTH - WIDTH // 64:
            continue
        if any(pattern.search(net) for pattern in never):
            continue
        signature.setdefault(value, net)

    # Candidate rectification nets: in the old fan-in of any differing point
    candidates = set()
    for key in differing:
        for gate in fanin_cone(old, old.points[key]):
            master, pins = old.netlist.cells[gate]
            candidates.update(pins[pin] for pin in old.library[master]["outputs"] if pin in pins)

    # New nets without an equal in the old netlist, in the new fan-in of the differing points
    fresh = set()
    for key in differing:
        for gate in fanin_cone(new, new.points[key]):
            master, pins = new.netlist.cells[gate]
            for pin in new.library[master]["outputs"]:
                net = pins.get(pin)
                if net is not None and new.value[net] not in signature:
                    fresh.add(net)
    print(f"{len(differing)} points differ; {len(candidates)} candidate nets, {len(fresh)} new functions")

    # Substitutions: an old net takes a new function, in either polarity, and every point in its
    # fan-out then matches. Only pairs that differ on few vectors are simulated.
    points_by_net = defaultdict(list)
    for key, net in old.points.items():
        if key in new.points:
            points_by_net[net].append(key)
    differing_set = set(differing)
    valid = []
    for candidate in sorted(candidates):
        value = old.value[candidate]
        trials = []
        for source in sorted(fresh):
            for inverted in (False, True):
                wanted = (~new.value[source] & MASK) if inverted else new.value[source]
                distance = bin(value ^ wanted).count("1")
                if 0 < distance < WIDTH // 8:
                    trials.append((source, inverted, wanted))
        if not trials:
            continue
        downstream = fanout_gates(old, candidate)
        order = [gate for gate in old.order if gate in downstream]
        touched = {candidate}
        for gate in order:
            master, pins = old.netlist.cells[gate]
            touched.update(pins[pin] for pin in old.library[master]["outputs"] if pin in pins)
        affected = [key for net in touched for key in points_by_net.get(net, ())]
        mended = differing_set.intersection(affected)
        if not mended:
            continue
        for source, inverted, wanted in trials:
            view = ChainMap({candidate: wanted}, old.value)
            for gate in order:
                old.evaluate(gate, view)
            if all(view[old.points[key]] == new.value[new.points[key]] for key in affected):
                size = len(copy_plan(new, source, signature, old)[0]) + int(inverted)
                valid.append({"old_net": candidate, "new_net": source, "inverted": inverted,
                              "mends": sorted(mended), "cells": size})
    report["substitutions"] = [{k: v for k, v in item.items() if k != "mends"} | {"mends": len(item["mends"])}
                               for item in valid]

    # Cover: fewest substitutions, then fewest cells; each new net is copied once
    chosen = []
    left = set(differing)
    while left:
        best = None
        for item in valid:
            gain = len(left.intersection(item["mends"]))
            if gain == 0:
                continue
            shared = any(c["new_net"] == item["new_net"] and c["inverted"] == item["inverted"] for c in chosen)
            cost = 1 if shared else item["cells"]
            rank = (-gain, cost, -len(old.loads.get(item["old_net"], ())), item["old_net"])
            if best is None or rank < best[0]:
                best = (rank, item)
        if best is None:
            report["patch"] = None
            write(arguments, report, [])
            sys.exit(f"no substitution mends {sorted(left)[:5]} and {max(len(left) - 5, 0)} more")
        chosen.append(best[1])
        left -= set(best[1]["mends"])

    # The chosen substitutions together
    view = ChainMap({c["old_net"]: ((~new.value[c["new_net"]] & MASK) if c["inverted"] else new.value[c["new_net"]])
                     for c in chosen}, old.value)
    for gate in old.order:
        master, pins = old.netlist.cells[gate]
        if any(pins.get(pin) in view and dict.__contains__(view, pins.get(pin))
               for pin in old.library[master]["outputs"]):
            continue
        old.evaluate(gate, view)
    wrong = [key for key in common if view.get(old.points[key], 0) != new.value.get(new.points[key], 0)]
    if wrong:
        report["patch"] = None
        write(arguments, report, [])
        sys.exit(f"the substitutions together leave {len(wrong)} points differing: {wrong[:5]}")

    # The patch: one copy of each new net's cone, and a copy of its last gate for each further
    # old net, so that the old nets' loads stay split as the layout has them
    prefix = arguments.prefix
    existing = set(old.netlist.cells) | set(old.driver) | set(old.loads)
    lines = []
    added = []
    copies = {}
    net_names = {}
    reused_all = {}
    count = {"cell": 0, "net": 0}

    def fresh_name(kind):
        name = f"{prefix}{kind}_{count[kind]}"
        count[kind] += 1
        if name in existing:
            sys.exit(f"ECO name already in the database: {name}")
        return name

    def add_gate(gate, inputs, replaces=None):
        """Copies one gate; with replaces, it takes over that old net from its driver."""
        master, pins = new.netlist.cells[gate]
        name = fresh_name("cell")
        output_pin = next(pin for pin in new.library[master]["outputs"] if pin in pins)
        old_driver = None
        if replaces is not None:
            # The copy keeps the replaced driver's cell where both are one kind of gate, so the
            # drive that the layout chose stays, and it takes the driver's place and wires.
            old_driver = old.driver.get(replaces)
            if old_driver and old_driver[0] in old.gate_set():
                old_master = old.netlist.cells[old_driver[0]][0]
                if family(old_master) == family(master):
                    master = old_master
            else:
                old_driver = None
        if old_driver is None:
            # The patch puts gates in front of a select net that fans out to the changed
            # registers, so the copies take fast, strong cells to keep that path's delay.
            master = strongest(master, new.library, 2.0 if family(master) in ("INV", "BUF") else 4.0)
        added.append({"name": name, "master": master, "from": gate})
        lines.append(f"eco_add_cell {name} {master}")
        for pin in new.library[master]["inputs"]:
            if pin in pins:
                lines.append(f"eco_connect {name} {pin} {{{inputs(pins[pin])}}}")
        if old_driver is not None:
            lines.append(f"eco_take_driver {name} {output_pin} {{{replaces}}} {{{old_driver[0]}}}")
            removed.append(old_driver[0])
            return replaces
        output = fresh_name("net")
        lines.append(f"eco_add_net {output}")
        lines.append(f"eco_connect {name} {output_pin} {{{output}}}")
        return output

    removed = []
    for item in chosen:
        source = item["new_net"]
        cells, reused = copy_plan(new, source, signature, old)
        reused_all.update(reused)
        resolve = lambda net: net_names[net] if net in net_names else reused[net]
        target = item["old_net"] if not item["inverted"] else None
        if source not in net_names:
            for gate in cells[:-1]:
                master, pins = new.netlist.cells[gate]
                output_pin = next(pin for pin in new.library[master]["outputs"] if pin in pins)
                net_names[pins[output_pin]] = add_gate(gate, resolve)
        driven = add_gate(cells[-1], resolve, target)
        if source not in net_names:
            net_names[source] = driven
        if item["inverted"]:
            name = fresh_name("cell")
            inverted = fresh_name("net")
            added.append({"name": name, "master": "INVx2_ASAP7_75t_R", "from": "inversion"})
            lines += [f"eco_add_cell {name} INVx2_ASAP7_75t_R", f"eco_add_net {inverted}",
                      f"eco_connect {name} A {{{driven}}}", f"eco_connect {name} Y {{{inverted}}}"]
            driven = inverted
        if driven != item["old_net"]:
            lines.append(f"eco_move_loads {{{item['old_net']}}} {{{driven}}}")
            removed.extend(dead_cells(old, item["old_net"], set(reused_all.values())))

    # Cells of the old netlist left without loads
    kept = set(reused_all.values())
    for gate in list(removed):
        master, pins = old.netlist.cells[gate]
        for pin in old.library[master]["inputs"]:
            if pin in pins:
                source = pins[pin]
                old.loads[source] = [load for load in old.loads[source] if load[0] != gate]
                if not old.loads[source] and source not in kept:
                    removed.extend(dead_cells(old, source, kept))
    for gate in removed:
        if f"eco_take_driver" not in " ".join(line for line in lines if gate in line):
            lines.append(f"eco_remove_cell {{{gate}}}")

    report["patch"] = {"substitutions": [{k: v for k, v in c.items() if k != "mends"} | {"mends": c["mends"]}
                                         for c in chosen],
                       "cells_added": added, "nets_reused": reused_all, "cells_removed": removed}
    write(arguments, report, lines)
    print(f"patch: {len(chosen)} nets take new functions, {len(added)} cells added, "
          f"{len(removed)} removed, {len(reused_all)} nets reused")
    for item in chosen:
        print(f"  {item['old_net']} <- {'~' if item['inverted'] else ''}{item['new_net']}: "
              f"{len(item['mends'])} points")


class ChainMap(dict):
    def __init__(self, first, second):
        super().__init__(first)
        self.second = second

    def __missing__(self, key):
        return self.second[key]

    def get(self, key, default=None):
        if key in self:
            return dict.__getitem__(self, key)
        return self.second.get(key, default)


def copy_plan(new, source, signature, old):
    """Gates of the new netlist to copy for one net, and the old nets reused at its inputs."""
    cells = []
    reused = {}
    seen = set()

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        value = new.value.get(net)
        if net != source and value in signature:
            reused[net] = signature[value]
            return
        driver = new.driver.get(net)
        if not driver or driver[0] not in new.gate_set():
            sys.exit(f"new net {net} has no equal in the old netlist and no gate to copy")
        master, pins = new.netlist.cells[driver[0]]
        for pin in new.library[master]["inputs"]:
            if pin in pins:
                visit(pins[pin])
        cells.append(driver[0])

    visit(source)
    return cells, reused


def drive(master):
    match = re.search(r"x(\d+)(?:p(\d+))?f?_", master)
    return float(f"{match.group(1)}.{match.group(2) or 0}") if match else 0.0


def strongest(master, library, limit=4.0):
    """The SLVT cell of the same gate with the most drive up to the limit."""
    cell = library[master]
    choices = [name for name, other in library.items()
               if family(name) == family(master) and name.endswith("_ASAP7_75t_SL")
               and other["outputs"] == cell["outputs"] and sorted(other["inputs"]) == sorted(cell["inputs"])
               and drive(name) <= limit]
    return max(choices, key=drive) if choices else master


def family(master):
    return re.match(r"([A-Z0-9]+?)x", master).group(1) if re.match(r"([A-Z0-9]+?)x", master) else master


def dead_cells(old, target, kept):
    removed = []
    stack = [target]
    while stack:
        net = stack.pop()
        if net in kept:
            continue
        driver = old.driver.get(net)
        if not driver or driver[0] not in old.gate_set():
            continue
        master, pins = old.netlist.cells[driver[0]]
        outputs = [pins[pin] for pin in old.library[master]["outputs"] if pin in pins]
        if any(old.loads.get(output) for output in outputs if output != target):
            continue
        if any(output in old.netlist.outputs for output in outputs):
            continue
        removed.append(driver[0])
        for pin in old.library[master]["inputs"]:
            if pin in pins:
                source = pins[pin]
                old.loads[source] = [load for load in old.loads[source] if load[0] != driver[0]]
                if not old.loads[source]:
                    stack.append(source)
    return removed


def write(arguments, report, lines):
    with open(arguments.json, "w") as handle:
        json.dump(report, handle, indent=1)
    with open(arguments.tcl, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py: do not edit\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
