#!/usr/bin/env python3
"""Writes a copy of a Liberty view with exactly one timing arc of one pin damaged."""

import argparse
import re
import sys
from pathlib import Path


def closing_brace(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise SystemExit(f"damage: unbalanced braces after offset {opening}")


def groups(text, start, end, pattern):
    found = []
    for match in re.compile(pattern).finditer(text, start, end):
        if found and match.start() < found[-1][1]:
            continue
        opening = text.index("{", match.start())
        found.append((match.start(), closing_brace(text, opening) + 1))
    return found


def shift_values(block, amount):
    def shift_row(match):
        numbers = [float(value) + amount for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:g}" for value in numbers) + '"'

    def shift_table(match):
        return re.sub(r'"([-0-9.eE+,]+)"', shift_row, match.group(0))

    shifted, count = re.subn(r"\bvalues\s*\(.*?\)\s*;", shift_table, block, flags=re.S)
    if count != 1:
        raise SystemExit(f"damage: {count} values lists in the table")
    return shifted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("damaged")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related", required=True)
    parser.add_argument("--timing-type", default="rising_edge")
    parser.add_argument("--table", default="cell_rise")
    parser.add_argument("--early", action="store_true", help="the copy of the arc with an sdf_cond")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--add", type=float, help="added to every entry of the table, in the view's time unit")
    action.add_argument("--drop", action="store_true", help="the arc is removed, early and late copies")
    action.add_argument("--relate", help="the arc is moved to this related pin")
    action.add_argument("--foreign-group", help="a group of this kind is put into the arc")
    arguments = parser.parse_args()

    text = Path(arguments.view).read_text()
    pins = groups(text, 0, len(text), r'\bpin\("' + re.escape(arguments.pin) + r'"\)\s*\{')
    if len(pins) != 1:
        raise SystemExit(f"damage: {len(pins)} pin groups named {arguments.pin}")
    start, end = pins[0]
    copies = []
    for arc_start, arc_end in groups(text, start, end, r"\btiming\(\)\s*\{"):
        arc = text[arc_start:arc_end]
        if f'related_pin : "{arguments.related}"' in arc and f"timing_type : {arguments.timing_type};" in arc:
            copies.append((arc_start, arc_end, "sdf_cond" in arc))

    # a removed arc takes its early and late copies with it, so that no copy stands in for the other
    if arguments.drop:
        if not copies:
            raise SystemExit(f"damage: no {arguments.timing_type} arc of {arguments.pin} from {arguments.related}")
        for arc_start, arc_end, early in reversed(copies):
            text = text[:arc_start] + text[arc_end:]
        Path(arguments.damaged).write_text(text)
        print(f"damage: {arguments.pin}, {arguments.timing_type} arc from {arguments.related}: "
              f"{len(copies)} copies removed")
        return 0

    arcs = [(arc_start, arc_end) for arc_start, arc_end, early in copies if early == arguments.early]
    if len(arcs) != 1:
        raise SystemExit(f"damage: {len(arcs)} {arguments.timing_type} arcs of {arguments.pin} from {arguments.related}")
    arc_start, arc_end = arcs[0]
    arc = text[arc_start:arc_end]

    if arguments.add is not None:
        tables = groups(arc, 0, len(arc), r"\b" + re.escape(arguments.table) + r"\([^)]*\)\s*\{")
        if len(tables) != 1:
            raise SystemExit(f"damage: {len(tables)} {arguments.table} tables in the arc")
        table_start, table_end = tables[0]
        arc = arc[:table_start] + shift_values(arc[table_start:table_end], arguments.add) + arc[table_end:]
        change = f"{arguments.add:+g} ps on {arguments.table}"
    elif arguments.relate:
        arc = arc.replace(f'related_pin : "{arguments.related}"', f'related_pin : "{arguments.relate}"')
        change = f"arc moved to {arguments.relate}"
    else:
        closing = arc.rindex("}")
        arc = arc[:closing] + f"  {arguments.foreign_group}() {{\n        }}\n      " + arc[closing:]
        change = f"{arguments.foreign_group} group put in"

    Path(arguments.damaged).write_text(text[:arc_start] + arc + text[arc_end:])
    side = "early" if arguments.early else "late"
    print(f"damage: {arguments.pin}, {side} {arguments.timing_type} arc from {arguments.related}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
