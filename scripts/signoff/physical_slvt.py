#!/usr/bin/env python3
"""Share of SLVT standard cells in each level's netlist and over the whole die."""

import argparse
import gzip
import hashlib
import os
import re
import sys

FLAVORS = ("SL", "L", "R")
FLAVOR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
FLAVOR_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "assign", "supply0", "supply1", "parameter",
            "localparam", "defparam", "specify", "endspecify", "genvar"}
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.S)


def read_lef_classes(path, classes):
    opener = gzip.open if path.endswith(".gz") else open
    name = None
    with opener(path, "rt") as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                classes[name] = ""
            elif name and words[0] == "CLASS":
                classes[name] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def read_netlist(path, modules, problems):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        masters = {}
        # the header runs to the first semicolon
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in KEYWORDS or first.startswith("`"):
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                problems.append(f"{path}: unread statement in module {name}: {statement[:80]}")
                continue
            master = instance.group(1)
            masters[master] = masters.get(master, 0) + 1
        modules[name] = {"masters": masters, "file": path}
    return modules


def classify(master, classes):
    """Kind of a leaf master: cell, fill, tap or macro, and its threshold flavor."""
    kind = classes.get(master)
    if kind is None:
        return None, None
    if kind == "CORE WELLTAP":
        return "tap", None
    # the kit's decap cells share the fill class but hold transistors, so they count
    if kind == "CORE SPACER" and not master.startswith("DECAP"):
        return "fill", None
    if kind.startswith("CORE"):
        flavor = FLAVOR_SUFFIX.search(master)
        return "cell", flavor.group(1) if flavor else ""
    return "macro", None


def tally(module, modules, classes, problems, expand, seen=None):
    counts = {"cells": 0, "fill": 0, "tap": 0, "macro": 0}
    counts.update({flavor: 0 for flavor in FLAVORS})
    seen = seen or set()
    for master, number in modules[module]["masters"].items():
        if master in modules:
            if not expand:
                counts["macro"] += number
                continue
            if master in seen:
                problems.append(f"module {master} instantiates itself")
                continue
            inner = tally(master, modules, classes, problems, expand, seen | {master})
            for key in counts:
                counts[key] += number * inner[key]
            continue
        kind, flavor = classify(master, classes)
        if kind is None:
            problems.append(f"{master} (in {module}) is in no LEF and no netlist given")
        elif kind == "cell":
            if flavor not in FLAVORS:
                problems.append(f"{master} has no threshold flavor in its name")
                continue
            counts["cells"] += number
            counts[flavor] += number
        else:
            counts[kind] += number
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the kit's cells and of the macros")
    parser.add_argument("--netlist", action="append", default=[], metavar="FILE",
                        help="a level's netlist; the die is the module that no other instantiates")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent of cells")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    missing = [path for path in args.lef + args.netlist if not os.path.exists(path)]
    if not args.netlist:
        missing.append("(no netlist given)")
    if missing:
        for path in missing:
            print(f"slvt: missing input {path}")
        print("slvt: FAIL, the share cannot be counted")
        return 1

    classes = {}
    for path in args.lef:
        read_lef_classes(path, classes)
    problems = []
    modules = {}
    levels = []
    for path in args.netlist:
        before = set(modules)
        read_netlist(path, modules, problems)
        added = [name for name in modules if name not in before]
        if not added:
            problems.append(f"{path}: no module read")
        levels.extend(added)

    used = {master for module in modules.values() for master in module["masters"]}
    tops = [name for name in levels if name not in used]
    if len(tops) != 1:
        problems.append(f"the netlists have {len(tops)} modules that no other instantiates ({' '.join(tops)}), not 1")

    rows = []
    for level in levels:
        rows.append((level, tally(level, modules, classes, problems, expand=False)))
    if len(tops) == 1 and len(levels) > 1:
        copies = " + ".join(f"{number} x {master}" for master, number in sorted(modules[tops[0]]["masters"].items())
                            if master in modules)
        rows.append((f"die ({tops[0]} + {copies})", tally(tops[0], modules, classes, problems, expand=True)))

    header = ("scope", "cells", "SLVT", "LVT", "RVT", "SLVT share", "fill", "taps")
    table = [header]
    over = []
    for scope, counts in rows:
        share = 100.0 * counts["SL"] / counts["cells"] if counts["cells"] else float("nan")
        if not counts["cells"]:
            problems.append(f"{scope}: no standard cell counted")
        elif share > args.limit:
            over.append(f"{scope}: SLVT share {share:.1f}% over {args.limit:g}%")
        table.append((scope, str(counts["cells"]), str(counts["SL"]), str(counts["L"]), str(counts["R"]),
                      f"{share:.1f}%", str(counts["fill"]), str(counts["tap"])))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = [f"slvt: share of SLVT standard cells, limit {args.limit:g}% of the cells of each scope",
             "slvt: fill and tap cells are listed but not counted, and macros and partitions count only in the die"]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    lines += [f"slvt: {problem}" for problem in problems]
    lines += [f"slvt: {failure}" for failure in over]
    verdict = "FAIL" if problems or over else "PASS"
    lines.append(f"slvt: {verdict}")

    with open(args.report, "w") as report:
        for path in args.netlist:
            with open(path, "rb") as source:
                report.write(f"netlist {path} sha256 {hashlib.sha256(source.read()).hexdigest()[:12]}\n")
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
