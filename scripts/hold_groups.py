#!/usr/bin/env python3
"""Hold buffers that the final timing needs, by group, and what moving a clock would save.

Reads endpoints.tsv and setup.tsv, which scripts/hold_groups.tcl writes at the fast and the slow
corner, and the scan census in its groups.txt.
"""

import argparse
import csv
import math
import re
import statistics
import sys
from pathlib import Path

INPUTS = re.compile(r"^(hdr_|pkt_in_|res_ready|stat_ready|rst_n|req_|scan_in)")


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def read_rows(folder):
    rows = list(csv.DictReader(open(folder / "endpoints.tsv"), delimiter="\t"))
    setup = {}
    if (folder / "setup.tsv").exists():
        for row in csv.DictReader(open(folder / "setup.tsv"), delimiter="\t"):
            setup[row["endpoint"]] = (number(row["setup_in_ps"]), number(row["setup_out_ps"]))
    for row in rows:
        row["setup_in"], row["setup_out"] = setup.get(row["endpoint"], (None, None))
        for key in ("cells", "buffer_delay", "bare_slack", "slack", "hold_out"):
            row[key] = number(row[key])
        row["hold_buffers"] = int(row["hold_buffers"])
        row["input"] = bool(INPUTS.match(row["start"]))
    return rows


def cell_delay(rows):
    delays = [r["buffer_delay"] / r["cells"] for r in rows if r["cells"]]
    return statistics.median(delays)


def needed(row, target, shift, step):
    """Hold buffers an endpoint needs for the target, with its requirement lowered by shift."""
    if row["bare_slack"] is None:
        return row["hold_buffers"]
    short = target - row["bare_slack"] - shift
    if short <= 0:
        return 0
    delay = row["buffer_delay"] / row["cells"] if row["cells"] else step
    return math.ceil(short / delay)


def census(folder):
    text = (folder / "groups.txt").read_text()
    links = {}
    for kind in ("same leaf", "same gate, other leaf", "other gate", "from a port"):
        match = re.search(rf"^{re.escape(kind)}\s+(\d+)\s+(\d+)\s+(\d+)$", text, re.M)
        if match:
            links[kind] = tuple(int(value) for value in match.groups())
    match = re.search(r"behind (\d+) clock gates", text)
    return links, int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--target", type=float, default=14.0, help="hold slack kept by the flow, ps")
    parser.add_argument("--keep", type=float, default=25.0, help="setup slack kept at SS, ps")
    parser.add_argument("--chains", type=int, default=16, help="scan chains of the level")
    parser.add_argument("--shift", action="append", default=[],
                        help="GROUP=PS: that group's capture clock taken earlier by PS")
    parser.add_argument("--earlier", type=Path,
                        help="the same script's output for an earlier stage of the same layout")
    parser.add_argument("--eco-step", type=float, default=11.0, help="delay of one ECO delay cell, ps")
    parser.add_argument("--eco-most", type=int, default=3, help="ECO delay cells an endpoint takes at most")
    options = parser.parse_args()

    rows = read_rows(options.folder)
    step = cell_delay(rows)
    groups = {}
    for row in rows:
        groups.setdefault(row["group"], []).append(row)

    lines = [f"{options.folder.name}: buffers needed by the final timing at FF, at 0 ps and at "
             f"{options.target:g} ps of hold, from {len(rows)} endpoints; median hold buffer "
             f"{step:.1f} ps", ""]
    lines.append(f"{'group':22s} {'buffers':>8s} {'at 0':>6s} {'at ' + format(options.target, 'g'):>6s}"
                 f" {'excess':>7s} {'inputs':>7s}")
    total = [0, 0, 0]
    for name, members in sorted(groups.items(), key=lambda item: -sum(r["hold_buffers"] for r in item[1])):
        count = sum(r["hold_buffers"] for r in members)
        zero = sum(needed(r, 0.0, 0.0, step) for r in members)
        kept = sum(needed(r, options.target, 0.0, step) for r in members)
        inputs = sum(r["hold_buffers"] for r in members if r["input"])
        total = [total[0] + count, total[1] + zero, total[2] + kept]
        lines.append(f"{name:22s} {count:8d} {zero:6d} {kept:6d} {count - kept:7d} {inputs:7d}")
    lines.append(f"{'all':22s} {total[0]:8d} {total[1]:6d} {total[2]:6d} {total[0] - total[2]:7d}")
    lines.append("")
    lines.append("buffers: hold buffers on each group's worst hold paths; at 0, at N: buffers that the")
    lines.append("path would still need for that hold slack, with the path's own buffer delay; excess:")
    lines.append("buffers beyond the second; inputs: buffers on paths that start at an input port.")

    # Clocks taken earlier
    for item in options.shift:
        name, value = item.split("=")
        shift = float(value)
        members = groups.get(name, [])
        if not members:
            sys.exit(f"no group {name}")
        now = sum(needed(r, options.target, 0.0, step) for r in members)
        after = sum(needed(r, options.target, shift, step) for r in members)
        setups = [r["setup_in"] for r in members if r["setup_in"] is not None]
        blocked = sum(1 for s in setups if s - shift < options.keep)
        outs = [r["hold_out"] for r in members if r["hold_out"] is not None]
        downstream = sum(max(0, math.ceil((options.target + shift - h) / step)) for h in outs
                         if h < options.target + shift)
        lines.append("")
        lines.append(f"{name}, capture clock {shift:g} ps earlier: {now} -> {after} buffers at "
                     f"{options.target:g} ps; setup in at SS least {min(setups, default=float('nan')):.1f}"
                     f" ps, median {statistics.median(setups) if setups else float('nan'):.1f} ps, "
                     f"{blocked} of {len(setups)} endpoints under {options.keep:g} ps after the move; "
                     f"hold out at FF least {min(outs, default=float('nan')):.1f} ps, about {downstream} "
                     f"buffers downstream")

    # Scan chains stitched within each clock gate
    links, gates = census(options.folder)
    scan = groups.get("scan", [])
    if links and gates and scan:
        other = links.get("other gate", (0, 0, 0))
        kept = sum(needed(r, options.target, 0.0, step) for r in scan if "/SI" in r["endpoint"])
        crossings = gates + options.chains
        per_link = kept / other[0] if other[0] else 0.0
        lines.append("")
        lines.append(f"scan: {other[0]} links across clock gates hold {other[2]} buffers on {other[1]} of "
                     f"them; their paths need {kept} at {options.target:g} ps, {per_link:.2f} a link. "
                     f"Stitched within each of the {gates} gates, about {crossings} crossings remain: "
                     f"about {round(crossings * per_link)} buffers at that rate, "
                     f"{round(crossings * other[2] / other[1]) if other[1] else 0} if every crossing "
                     f"took today's {other[2] / other[1] if other[1] else 0:.2f}.")

    # Buffers added after an earlier stage, and the ECO cells that would stand in for them
    if options.earlier:
        earlier = {r["buffer"] for r in csv.DictReader(open(options.earlier / "buffers.tsv"), delimiter="\t")}
        added = {}
        total_buffers = 0
        for row in csv.DictReader(open(options.folder / "buffers.tsv"), delimiter="\t"):
            total_buffers += 1
            if row["buffer"] not in earlier:
                first = row["endpoints"].split()[0] if row["endpoints"] else ""
                added[first] = added.get(first, 0) + 1
        lines.append("")
        lines.append(f"{sum(added.values())} of {total_buffers} hold buffers were added after "
                     f"{options.earlier.name}. Without them, the ECO's delay cells of "
                     f"{options.eco_step:g} ps, at most {options.eco_most} an endpoint, for "
                     f"{options.target:g} ps:")
        for name, members in groups.items():
            count = sum(added.get(r["endpoint"], 0) for r in members)
            cells = 0
            short = 0
            for row in members:
                delay = row["buffer_delay"] / row["cells"] if row["cells"] else step
                slack = (row["slack"] or 0.0) - added.get(row["endpoint"], 0) * delay
                if slack < options.target:
                    cells += min(options.eco_most, math.ceil((options.target - slack) / options.eco_step))
                short += slack < 0
            if count:
                lines.append(f"  {name:22s} {count:6d} added, {cells:5d} ECO cells, {short:4d} endpoints below 0")

    text = "\n".join(lines)
    (options.folder / "savings.txt").write_text(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
