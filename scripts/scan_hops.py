#!/usr/bin/env python3
"""Shift-mode hold slack of the scan hops by class, from one hop table or the difference of two."""

import argparse
import math
import sys

COLUMNS = ["capture", "launch", "class", "slack", "hold_cells", "buffers", "launch_to_hold", "hold_to_capture"]
CLASSES = ["cluster", "leaf", "across", "lockup", "port"]
BOUNDS = [0, 5, 10, 15, 20, 25, 30]


class HopError(Exception):
    pass


def read_hops(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise HopError(f"{path}: {error.strerror}")

    hops = {}
    header = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise HopError(f"{path} line {number}: header is not {' '.join(COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            raise HopError(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["class"] not in CLASSES:
            raise HopError(f"{path} line {number}: unknown class '{row['class']}'")
        try:
            row["slack"] = None if row["slack"] == "none" else float(row["slack"])
            row["hold_cells"] = int(row["hold_cells"])
            row["buffers"] = int(row["buffers"])
            row["launch_to_hold"] = float(row["launch_to_hold"])
            row["hold_to_capture"] = float(row["hold_to_capture"])
        except ValueError as error:
            raise HopError(f"{path} line {number}: {error}")
        for name in ("slack", "launch_to_hold", "hold_to_capture"):
            if row[name] is not None and not math.isfinite(row[name]):
                raise HopError(f"{path} line {number}: {name} is {row[name]}")
        if row["capture"] in hops:
            raise HopError(f"{path} line {number}: capture pin {row['capture']} listed twice")
        hops[row["capture"]] = row
    if header is None:
        raise HopError(f"{path}: no header line")
    return hops


# nearest rank, so that every figure is the slack of some hop
def percentile(values, share):
    ordered = sorted(values)
    rank = max(1, math.ceil(share / 100 * len(ordered)))
    return ordered[rank - 1]


def table(title, head, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *rows)]
    print(title)
    for row in [head] + rows:
        print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))
    print()


def slack_table(title, hops, figure):
    head = ["class", "hops", "min", "p1", "p5", "p50"] + [f"<{bound}" for bound in BOUNDS]
    rows = []
    for name in CLASSES:
        values = [figure(hop) for hop in hops if hop["class"] == name and hop["slack"] is not None]
        if not values:
            continue
        rows.append([name, len(values)] + [f"{value:.1f}" for value in
                    (min(values), percentile(values, 1), percentile(values, 5), percentile(values, 50))]
                    + [sum(value < bound for value in values) for bound in BOUNDS])
    if not rows:
        raise HopError("no hop with a hold check, so the class table is empty")
    table(title, head, rows)


def summary(path):
    hops = list(read_hops(path).values())
    slack_table(f"hold slack (ps), {path}", hops, lambda hop: hop["slack"])
    slack_table("slack less the delay from the first delay cell's input to the capture pin (ps)", hops,
                lambda hop: hop["slack"] - hop["hold_to_capture"])

    head = ["class", "hops", "no check", "with delay cells", "delay cells"]
    rows = []
    for name in CLASSES:
        members = [hop for hop in hops if hop["class"] == name]
        if members:
            rows.append([name, len(members), sum(hop["slack"] is None for hop in members),
                         sum(hop["hold_cells"] > 0 for hop in members), sum(hop["hold_cells"] for hop in members)])
    table("delay cells on the hops", head, rows)
    print("The estimate without delay cells also takes away the wires and any buffers after the first delay cell, and "
          "keeps the launching pin's load and the capture pin's slew as the cells set them. It reads low by those "
          "wires' delay, and far too low where buffers follow the delay cells (the top's scan inputs).")


def difference(first_path, second_path):
    first = read_hops(first_path)
    second = read_hops(second_path)
    changes = {name: [] for name in CLASSES}
    left = {"only in one table": 0, "another launching pin": 0, "another number of delay cells": 0, "no hold check": 0}
    for capture, hop in first.items():
        other = second.get(capture)
        if other is None:
            left["only in one table"] += 1
        elif other["launch"] != hop["launch"]:
            left["another launching pin"] += 1
        elif other["hold_cells"] != hop["hold_cells"]:
            left["another number of delay cells"] += 1
        elif hop["slack"] is None or other["slack"] is None:
            left["no hold check"] += 1
        else:
            changes[hop["class"]].append(other["slack"] - hop["slack"])
    left["only in one table"] += sum(capture not in first for capture in second)

    head = ["class", "hops", "min", "p0.1", "p1", "p5", "p50", "max"]
    rows = [[name, len(values)] + [f"{value:.1f}" for value in
            (min(values), percentile(values, 0.1), percentile(values, 1), percentile(values, 5),
             percentile(values, 50), max(values))]
            for name, values in changes.items() if values]
    if not rows:
        raise HopError("no hop is in both tables with the same delay cells, so the class table is empty")
    table(f"slack of {second_path} less that of {first_path} (ps), classes of the first", head, rows)
    print("hops left out: " + ", ".join(f"{count} {reason}" for reason, count in left.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", metavar="TSV", help="one hop table, or two to compare")
    arguments = parser.parse_args()
    if len(arguments.tables) > 2:
        parser.error("one or two hop tables")
    try:
        if len(arguments.tables) == 1:
            summary(arguments.tables[0])
        else:
            difference(*arguments.tables)
    except HopError as error:
        print(f"scan hops: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
