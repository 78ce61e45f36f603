#!/usr/bin/env python3
"""Write the bank port budget tables of the integration notes from a flat timing report."""

import re
import sys
import textwrap

ROWS = {
    "request": "Request",
    "write_data": "Write data",
    "response": "Response",
    "reset": "Reset",
    "scan_func": "Scan, functional",
    "scan_shift": "Scan, shift",
}
SUBJECTS = {
    "request": "The request budget",
    "write_data": "The write data budget",
    "response": "The response budget",
    "reset": "The reset budget",
    "scan_func": "The scan budget of the functional mode",
    "scan_shift": "The scan budget of scan shift",
}
MODES = {"func": "the functional mode", "shift": "scan shift"}
# In the functional mode scan_en holds every scan flop on its functional input, so the scan
# ports carry no data there and their figures are shown without a verdict.
NOT_JUDGED = {"scan_func"}
CHECKS = ("setup", "hold")
NUMBER = r"-?\d+\.\d"


def fail(message):
    sys.exit(f"budget table: {message}")


def read_report(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def parse(lines):
    databases = {}
    placements = {}
    figures = {}
    verdicts = {}
    failures = []
    passed = False
    in_table = False
    for line in lines:
        if line.startswith("Port budgets over all modes and corners"):
            in_table = True
            continue
        if in_table and line.startswith("budget "):
            in_table = False
        match = re.fullmatch(r"(mpls_lookup|mpls_bank)\s+\S+, (\S+ \S+), sha256 (\w+)", line)
        if match:
            databases[match[1]] = (match[2], match[3])
            continue
        match = re.fullmatch(r"placement (\S+)\s+(\S+)\s+at (\S+) (\S+) um", line)
        if match:
            placements[match[1]] = match[2]
            continue
        if in_table:
            if line.strip() == "" or line.startswith("bank "):
                continue
            match = re.fullmatch(rf"(\S+)\s+(\S+)\s+(\S+)" + rf"\s+({NUMBER})" * 6, line)
            if not match or match[3] not in ROWS:
                fail(f"unparsed budget line: {line}")
            values = [float(value) for value in match.groups()[3:]]
            figures[(match[1], match[3])] = {"setup": values[0:3], "hold": values[3:6]}
            continue
        match = re.fullmatch(
            rf"budget (\S+) (setup|hold) (?:holds in all (\d+) placements|misses in (\d+) of (\d+) placements),"
            rf" least margin ({NUMBER}) ps at (\w+) (\w+) (\S+)",
            line,
        )
        if match:
            verdicts[(match[1], match[2])] = {
                "misses": int(match[4] or 0),
                "placements": int(match[3] or match[5]),
                "margin": float(match[6]),
                "mode": match[7],
                "corner": match[8],
                "where": match[9],
            }
            continue
        if line.startswith("budget "):
            fail(f"unparsed budget line: {line}")
        if line.startswith("FAIL "):
            failures.append(line[5:])
        if line.startswith("PASS flat timing"):
            passed = True
    return databases, placements, figures, verdicts, failures, passed


def check(databases, placements, figures, verdicts, failures, passed):
    # Only a slack or budget miss leaves the figures whole; any other failure means a
    # session or a group is missing, and no table is written from it.
    if not passed and not failures:
        fail("the report has no verdict")
    others = [failure for failure in failures
              if not re.match(r"negative (setup|hold) slack|budget \S+ (setup|hold) misses in ", failure)]
    if others:
        fail("flat timing is incomplete: " + "; ".join(others))
    for level in ("mpls_lookup", "mpls_bank"):
        if level not in databases:
            fail(f"no {level} database in the report")
    if not placements:
        fail("no bank placements in the report")
    for bank in placements:
        for row in ROWS:
            if (bank, row) not in figures:
                fail(f"no {row} figures of {bank}")
    if {bank for bank, _ in figures} != set(placements):
        fail("the budget table and the placements name different banks")
    for row in ROWS:
        for name in CHECKS:
            if len({figures[(bank, row)][name][1] for bank in placements}) != 1:
                fail(f"the bank's own {row} {name} slack differs between placements")
    for row in ROWS:
        for name in CHECKS:
            verdict = verdicts.get((row, name))
            if verdict is None:
                fail(f"no {row} {name} verdict")
            if verdict["placements"] != len(placements):
                fail(f"the {row} {name} verdict counts {verdict['placements']} placements")


def bank_name(instance):
    return instance.split(".")[0]


def simple_table(header, rows):
    columns = list(zip(*(header + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for line in header:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append(rule)
    for line in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def write(path, databases, placements, figures, verdicts, failures, source):
    banks = sorted(placements, key=lambda bank: int(re.search(r"\d+", bank)[0]))
    top_date, top_sum = databases["mpls_lookup"]
    bank_date, bank_sum = databases["mpls_bank"]
    text = [
        ".. Generated by scripts/budget_table.py from the flat timing report (flat_timing.txt of",
        f"   make {source[0]}) with make {source[1]}.",
        "",
        f"Flat timing of the top database of {top_date} (sha256 {top_sum}) with the bank",
        f"database of {bank_date} (sha256 {bank_sum}). Each figure is the least over the",
        "functional and scan shift modes at SS and FF.",
        "",
    ]

    header = [
        ["Group", "Check", "Bank"] + [bank_name(bank) for bank in banks],
        ["", "", "alone"] + [placements[bank] for bank in banks],
    ]
    rows = []
    for row, label in ROWS.items():
        for name in CHECKS:
            own = figures[(banks[0], row)][name][1]
            rows.append([label, name, f"{own:.1f}"]
                        + [f"{figures[(bank, row)][name][0]:.1f}" for bank in banks])
    text += ["Worst slack of each port group (ps), flat in each placement and of the bank alone", "against its budgets:", ""]
    text += simple_table(header, rows)
    text.append("")

    header = [
        ["Group", "Check"] + [bank_name(bank) for bank in banks] + ["Budget"],
        ["", ""] + [placements[bank] for bank in banks] + [""],
    ]
    rows = []
    for row, label in ROWS.items():
        for name in CHECKS:
            verdict = verdicts[(row, name)]
            if row in NOT_JUDGED:
                outcome = "not judged"
            else:
                outcome = f"misses in {verdict['misses']}" if verdict["misses"] else "holds"
            rows.append([label, name]
                        + [f"{figures[(bank, row)][name][2]:+.1f}" for bank in banks] + [outcome])
    text += [
        "Least margin of each port group (ps), flat slack less the bank's own slack at the same",
        "register, over the group's registers. Below zero, the top takes more of the cycle than",
        "the budget leaves it:",
        "",
    ]
    text += simple_table(header, rows)
    text.append("")

    findings = []
    for row in ROWS:
        for name in CHECKS:
            verdict = verdicts[(row, name)]
            count = verdict["misses"]
            if count == 0 or row in NOT_JUDGED:
                continue
            where = "every placement" if count == len(banks) else f"{count} of the {len(banks)} placements"
            bank, register = verdict["where"].split("/", 1)
            findings.append(
                f"{SUBJECTS[row]} misses on {name} in {where}. Its least margin is {verdict['margin']:.1f} ps,"
                f" at ``{register}`` of ``{bank_name(bank)}`` in {MODES.get(verdict['mode'], verdict['mode'])}"
                f" at {verdict['corner']}."
            )
    if findings:
        findings.append("Every other budget holds in all placements.")
    else:
        findings.append("Every budget holds in all placements.")
    findings.append(
        "The scan ports carry no data in the functional mode, where scan_en holds every scan flop"
        " on its functional input, so their functional-mode rows are shown but not judged."
    )
    if failures:
        findings.append("Flat timing itself failed on this layout with " + " and ".join(failures) + ".")
    else:
        findings.append("Flat timing itself passed on this layout.")
    text += textwrap.wrap(" ".join(findings), width=90, break_long_words=False, break_on_hyphens=False)

    with open(path, "w") as sink:
        sink.write("\n".join(text) + "\n")


def main():
    if len(sys.argv) not in (3, 5):
        fail("usage: budget_table.py FLAT_TIMING_REPORT TABLE [FLAT_TARGET TABLE_TARGET]")
    report, table = sys.argv[1:3]
    source = sys.argv[3:5] or ["TOP=mpls_lookup flat-timing", "TOP=mpls_lookup budget-table"]
    parsed = parse(read_report(report))
    check(*parsed)
    databases, placements, figures, verdicts, failures, _ = parsed
    write(table, databases, placements, figures, verdicts, failures, source)


if __name__ == "__main__":
    main()
