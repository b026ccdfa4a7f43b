#!/usr/bin/env python3
"""Static IR drop summed over the levels: the top's drop to each partition copy plus the partition's own."""

import argparse
import hashlib
import json
import os
import sys

RAILS = ("VDD", "VSS")


def workload(args):
    """Write the power that a level's cells draw in the sign-off workload, or ask for the estimate."""
    lines = []
    if not args.report:
        lines = ["source estimate", "reason no sign-off report was given"]
    elif not os.path.exists(args.report):
        print(f"ir: {args.level}: missing input {args.report}")
        return 1
    else:
        with open(args.report) as source:
            figures = json.load(source).get("figures") or {}
        if "power_mw" not in figures:
            lines = ["source estimate", f"reason {args.report} holds no workload power"]
        else:
            missing = [key for key in ("macro_power_mw", "pad_power_mw") if key not in figures]
            if missing:
                print(f"ir: {args.level}: {args.report} gives power_mw without {' '.join(missing)}")
                return 1
            # macros count at the top with their own figures, so only the level's cells are taken
            cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
            lines = ["source workload", f"cells_mw {cells:.4f}", f"report {args.report}"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"ir: {args.level}: power from the {lines[0].split()[1]}" + (f", as {lines[1][7:]}" if len(lines) > 1 and lines[1].startswith("reason") else ""))
    return 0


def digest(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()[:12]


def read_figures(path, problems):
    figures = {"cells_drop_mv": {}, "terminal_drop_mv": {}, "sources": {}}
    if not os.path.exists(path):
        problems.append(f"missing input {path}")
        return figures
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "cells_drop_mv":
                figures[key][words[1]] = (float(words[2]), " ".join(words[3:]))
            elif key == "terminal_drop_mv":
                figures[key].setdefault(words[1], []).append((words[2], words[3], float(words[4])))
            elif key == "sources":
                figures[key][words[1]] = words[2:]
            else:
                figures[key] = " ".join(words[1:]).strip("{}")
    for key in ("level", "supply_v", "cells_mw", "power_source", "parasitics"):
        if key not in figures:
            problems.append(f"{path} has no {key}")
    for rail in RAILS:
        if rail not in figures["cells_drop_mv"]:
            problems.append(f"{path} has no drop on {rail}")
    return figures


def total(args):
    problems = []
    partition = read_figures(args.partition, problems)
    top = read_figures(args.top, problems)
    if problems:
        for problem in problems:
            print(f"ir: {problem}")
        print("ir: FAIL, the drop cannot be summed")
        return 1

    supply = float(top["supply_v"])
    if abs(float(partition["supply_v"]) - supply) > 1e-9:
        problems.append("the levels were analysed at different supplies")
    limit_mv = supply * args.limit_pct * 10
    level = partition["level"]

    rows = []
    for rail in RAILS:
        own_mv = partition["cells_drop_mv"][rail][0]
        copies = [(name, drop) for name, master, drop in top["terminal_drop_mv"].get(rail, []) if master == level]
        if not copies:
            problems.append(f"the top has no {level} terminal on {rail}")
        for name, drop in sorted(copies):
            rows.append((name, rail, drop, own_mv))
        rows.append((f"{top['level']} cells", rail, top["cells_drop_mv"][rail][0], None))
        others = {}
        for name, master, drop in top["terminal_drop_mv"].get(rail, []):
            if master != level:
                others.setdefault(master, []).append(drop)
        for master, drops in sorted(others.items()):
            rows.append((f"{master}, worst of {len(drops)}", rail, max(drops), None))

    header = ("copy", "rail", "top (mV)", f"{level} (mV)", "total (mV)", "total (%)")
    table = [header]
    over = []
    for name, rail, top_mv, own_mv in rows:
        summed = top_mv + (own_mv or 0.0)
        table.append((name, rail, f"{top_mv:.2f}", "-" if own_mv is None else f"{own_mv:.2f}",
                      f"{summed:.2f}", f"{summed / supply / 10:.2f}"))
        if summed > limit_mv:
            over.append(f"{name} {rail}: {summed:.2f} mV over {limit_mv:.1f} mV")
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]

    lines = [f"ir: static drop summed over the levels, limit {args.limit_pct:g}% of {supply:g} V "
             f"({limit_mv:.1f} mV) per rail"]
    for figures in (partition, top):
        lines.append(f"ir: {figures['level']}: {figures['layout']} (sha256 {digest(figures['layout'])}), "
                     f"cells {figures['cells_mw']} mW "
                     f"({describe_power(figures, args.activity)}), parasitics {figures['parasitics']}")
        for rail in RAILS:
            layer, shapes, points = (figures["sources"].get(rail) or ["?", "?", "?"])[:3]
            drop, where = figures["cells_drop_mv"][rail]
            lines.append(f"ir: {figures['level']}: {rail} fed at {shapes} supply pins on {layer} "
                         f"({points} points), worst cell {drop:.2f} mV at {where}")
        if int(figures.get("supply_pins_joined", "0")):
            lines.append(f"ir: {figures['level']}: {figures['supply_pins_joined']} cell supply pins were on no net "
                         f"in the layout and were joined to their rails for the analysis")
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]

    # the shares are the specification's split of the limit, told but not judged
    for rail in RAILS:
        shares = ((level, partition["cells_drop_mv"][rail][0], args.partition_share_pct),
                  (top["level"], max(row[2] for row in rows if row[1] == rail), args.top_share_pct))
        for name, drop, share in shares:
            if drop / supply / 10 > share:
                lines.append(f"ir: note: {name} drops {drop / supply / 10:.2f}% on {rail}, over its {share:g}% share")
    lines += [f"ir: {problem}" for problem in problems]
    lines += [f"ir: {failure}" for failure in over]
    verdict = "FAIL" if problems or over else "PASS"
    lines.append(f"ir: {verdict}")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


def describe_power(figures, activity):
    if figures["power_source"] == "workload":
        return "sign-off workload, spread over the cells as the estimate"
    reason = f", since {figures['power_reason']}" if "power_reason" in figures else ""
    return f"estimate, input activity {figures.get('activity', activity)}{reason}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    power = commands.add_parser("workload", help="take a level's cell power from its sign-off report")
    power.add_argument("--level", required=True)
    power.add_argument("--report", default="", help="the sign-off run's report.json; empty for the estimate")
    power.add_argument("--out", required=True)
    summed = commands.add_parser("sum", help="add the levels' drops and judge them")
    summed.add_argument("--partition", required=True, help="figures of the partition's analysis")
    summed.add_argument("--top", required=True, help="figures of the top's analysis")
    summed.add_argument("--limit-pct", type=float, required=True)
    summed.add_argument("--partition-share-pct", type=float, required=True)
    summed.add_argument("--top-share-pct", type=float, required=True)
    summed.add_argument("--activity", default="")
    summed.add_argument("--report", required=True)
    args = parser.parse_args()
    return workload(args) if args.command == "workload" else total(args)


if __name__ == "__main__":
    sys.exit(main())
