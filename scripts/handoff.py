#!/usr/bin/env python3
"""Stamped copies of the hand-off views, their manifest, and figures read back from them."""

import argparse
import bisect
import csv
import hashlib
import json
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "signoff"))
from timing_judge import fingerprint

CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift"]
LEVELS = ["dte_channel", "dte"]
TRIM = "dte_strobe_trim"
PREFIX = "make handoff: "


class HandoffError(Exception):
    pass


def stamp_text(target, commit):
    if not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", commit or ""):
        raise HandoffError(f"no commit to stamp with (got '{commit}'); the tree must be a git checkout")
    return f"written by make {target} at commit {commit}"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


# stamp

LIBRARY = re.compile(r"^\s*library\s*\(")
COMMENT = re.compile(r'^(\s*comment\s*:\s*)"(.*)"(\s*;.*)$')


def stamp_liberty(lines, text):
    header = next((index for index, line in enumerate(lines) if LIBRARY.match(line)), None)
    if header is None:
        raise HandoffError("no library group")
    # the library's own comment attribute comes before its first group
    for index in range(header + 1, min(header + 50, len(lines))):
        if "{" in lines[index]:
            break
        match = COMMENT.match(lines[index])
        if match:
            old = match.group(2).strip()
            lines[index] = f'{match.group(1)}"{old + "; " if old else ""}{text}"{match.group(3)}\n'
            return lines
    indent = re.match(r"\s*", lines[header + 1] if header + 1 < len(lines) else "").group(0) or "  "
    lines.insert(header + 1, f'{indent}comment : "{text}";\n')
    return lines


def stamp(arguments):
    source, target = Path(arguments.source), Path(arguments.target)
    text = stamp_text(arguments.target_name, arguments.commit)
    suffix = target.suffix
    if suffix == ".gds":
        raise HandoffError(f"{target}: GDS has no comment field, copy it instead")
    with open(source, encoding="utf-8", errors="surrogateescape") as handle:
        lines = handle.readlines()
    if not lines:
        raise HandoffError(f"{source}: empty")
    if suffix == ".lib":
        lines = stamp_liberty(lines, text)
    elif suffix in (".lef", ".sdc"):
        lines.insert(0, f"# {text}\n")
    elif suffix in (".v", ".sv"):
        lines.insert(0, f"// {text}\n")
    elif suffix == ".spef":
        # the header must open the file, so the comment follows its first line
        if not lines[0].startswith("*SPEF"):
            raise HandoffError(f"{source}: no *SPEF header line")
        lines.insert(1, f"// {text}\n")
    else:
        raise HandoffError(f"{target}: no stamp for {suffix} files")
    partial = target.with_name(target.name + ".part")
    target.parent.mkdir(parents=True, exist_ok=True)
    with open(partial, "w", encoding="utf-8", errors="surrogateescape") as handle:
        handle.writelines(lines)
    os.replace(partial, target)


# Liberty reading for the figures

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"\\]+|\\', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token in ("\\\n", "\\"):
            continue
        yield token


def parse_liberty(path):
    stream = list(tokens(Path(path).read_text()))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise HandoffError(f"{path}: ends inside a group")
        position += 1
        return stream[position - 1]

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                value = []
                while (token := take()) != ";":
                    value.append(token)
                group.attributes[name] = " ".join(value).strip('"')
            elif mark == "(":
                values = []
                while (token := take()) != ")":
                    if token != ",":
                        values.append(token.strip('"'))
                after = take()
                if after == "{":
                    child = Group(name, values)
                    group.groups.append(child)
                    body(child)
                elif after == ";":
                    group.attributes.setdefault(name, values)
                else:
                    raise HandoffError(f"{path}: '{after}' after {name}(...)")
            else:
                raise HandoffError(f"{path}: '{mark}' after {name}")

    if take() != "library" or take() != "(":
        raise HandoffError(f"{path}: no library group")
    name = take().strip('"')
    if take() != ")" or take() != "{":
        raise HandoffError(f"{path}: bad library header")
    library = Group("library", [name])
    body(library)
    return library


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def interpolate(index, value):
    # linear between neighbours, and along the end segments beyond the table
    if len(index) == 1:
        return 0, 0.0
    slot = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    return slot, (value - index[slot]) / (index[slot + 1] - index[slot])


def table_value(table, templates, slew, load):
    template = templates.get(table.arguments[0] if table.arguments else "", {})
    variables = [template.get("variable_1"), template.get("variable_2")]
    indices = [table.attributes.get("index_1", template.get("index_1")),
               table.attributes.get("index_2", template.get("index_2"))]
    values = numbers(table.attributes["values"])
    axes = []
    for variable, index in zip(variables, indices):
        if variable is None:
            continue
        point = load if "capacitance" in variable else slew
        axes.append((numbers(index), point))
    if len(axes) == 1:
        (index, point), = axes
        slot, fraction = interpolate(index, point)
        return values[slot] + fraction * (values[min(slot + 1, len(values) - 1)] - values[slot])
    (rows, row_point), (columns, column_point) = axes
    row, row_fraction = interpolate(rows, row_point)
    column, column_fraction = interpolate(columns, column_point)
    width = len(columns)

    def at(i, j):
        return values[i * width + j]

    top = at(row, column) + column_fraction * (at(row, column + 1) - at(row, column))
    bottom = at(row + 1, column) + column_fraction * (at(row + 1, column + 1) - at(row + 1, column))
    return top + row_fraction * (bottom - top)


def pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins(child)


def clock_to_output(path, clock, slew, load):
    library = parse_liberty(path)
    templates = {group.arguments[0]: group.attributes for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise HandoffError(f"{path}: {len(cells)} cells, where a timing model has one")
    early, late = {}, {}
    for pin in pins(cells[0]):
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") != clock:
                continue
            # forwarded clocks leave through combinational arcs on the clock path
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge", "combinational"):
                continue
            delays = [table_value(table, templates, slew, load)
                      for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
            if not delays:
                raise HandoffError(f"{path}: {pin.arguments[0]} has a {clock} arc without delay tables")
            # the model keeps its early figures in the groups with an sdf_cond
            name = pin.arguments[0]
            if "sdf_cond" in timing.attributes:
                early[name] = min(early.get(name, math.inf), *delays)
            else:
                late[name] = max(late.get(name, -math.inf), *delays)
    if not late:
        raise HandoffError(f"{path}: no output is timed from {clock}")
    return library.arguments[0], cells[0].arguments[0], early or late, late


def arcs(arguments):
    for path in arguments.liberty:
        library, cell, early, late = clock_to_output(path, arguments.clock, arguments.slew, arguments.load)
        late_names = sorted(late, key=late.get)
        early_names = sorted(early, key=early.get)
        print(f"{library}: {len(late)} outputs of {cell} on {arguments.clock}, clock to output at "
              f"{arguments.slew:g} ps and {arguments.load:g} fF: early {early[early_names[0]]:.1f} to "
              f"{early[early_names[-1]]:.1f} ps, late {late[late_names[0]]:.1f} to {late[late_names[-1]]:.1f} ps "
              f"(latest {late_names[-1]})")
        if arguments.groups:
            groups = {}
            for name in late:
                groups.setdefault(re.sub(r"\d+", "*", name.split("[")[0]), []).append(name)
            for group, names in sorted(groups.items()):
                low = min(early.get(name, late[name]) for name in names)
                high = max(late[name] for name in names)
                print(f"  {group:<24} {len(names):4d} outputs  early from {low:7.1f}  late to {high:7.1f} ps")


# GDS

def gds_top(arguments):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        raise HandoffError(f"{arguments.gds}: top cells {tops}, where {arguments.top} alone was expected")
    top = layout.top_cell()
    box = top.dbbox()
    print(f"{Path(arguments.gds).name}: top cell {arguments.top}, {layout.cells()} cells, "
          f"{box.width():.3f} x {box.height():.3f} um")


# manifest

def expected_files():
    files = {}
    for level in LEVELS:
        files[f"{level}/{level}.gds"] = ("GDSII", level, "")
        files[f"{level}/{level}.lef"] = ("LEF abstract", level, "")
        files[f"{level}/{level}.v"] = ("Verilog netlist", level, "")
        for corner in CORNERS:
            files[f"{level}/{level}_{corner}.lib"] = ("Liberty timing model", level, corner.upper())
            files[f"{level}/{level}_{corner}.spef"] = ("SPEF", level, corner.upper())
        for mode in MODES:
            files[f"{level}/{level}_{mode}.sdc"] = ("SDC", level, mode)
    files[f"dte/{TRIM}.lef"] = ("LEF abstract", "dte", "")
    files[f"dte/{TRIM}.sv"] = ("SystemVerilog model", "dte", "")
    for corner in CORNERS:
        files[f"dte/{TRIM}_{corner}.lib"] = ("Liberty timing model", "dte", corner.upper())
    files["dte/hand_off_table.rst"] = ("reStructuredText", "dte", "SS, FF")
    files["dte/lanes.csv"] = ("CSV", "dte", "SS, FF")
    return files


def covering_check(name, level):
    base = Path(name).name
    if base.startswith(TRIM):
        return "check-trim-views on the source and the copy (model, LEF and Liberty pins); handoff read"
    if base == "hand_off_table.rst" or base == "lanes.csv":
        return "the write lanes' timing view for the chip; timing-dte-lanes; handoff manifest (table and CSV agree)"
    suffix = Path(base).suffix
    own = f"signoff {level}"
    if suffix == ".gds":
        return f"{own} (drc, lvs); handoff read (klayout: top cell)"
    if suffix == ".lef":
        if level == "dte_channel":
            return "signoff dte (macros); handoff read (read_lef)"
        return "handoff read (read_lef)"
    if suffix == ".lib":
        if level == "dte_channel":
            return "signoff dte (macros, corners); handoff read (read_liberty, link of dte.v)"
        return "handoff read (read_liberty)"
    if suffix == ".v":
        return f"{own} (equiv, rtl, on the netlist of its DEF); handoff read (link_design)"
    if suffix == ".spef":
        return "handoff read (read_spef on the shipped netlist)"
    if suffix == ".sdc":
        return f"{own} (sdc, constrained, exceptions, slack); handoff read (read_sdc)"
    raise HandoffError(f"{name}: no check known")


def stamped(path, suffix, commit):
    if suffix not in (".lib", ".lef", ".sdc", ".v", ".sv", ".spef"):
        return None
    with open(path, encoding="utf-8", errors="replace") as handle:
        head = handle.read(4096)
    return f"at commit {commit}" in head


def table_rows(path):
    text = Path(path).read_text()
    lanes, _, listed = text.partition("\nInputs\n")
    rows = {}
    for block in re.split(r"\n   \* - ", lanes.rstrip())[1:]:
        cells = [cell.strip().strip("`") for cell in re.split(r"\n     - ", block)]
        match = re.fullmatch(r"(ch\d_)?rd_dqs\[(\d)\]", cells[0])
        if match:
            rows[f"{match.group(1) or ''}lane{match.group(2)}"] = cells
    inputs = {}
    for row in re.findall(r"\n   \* - ([^\n]+)\n     - ``([^`]+)``\n     - ``([0-9a-f]{16})``", listed):
        inputs[row[1]] = (row[0], row[2])
    return rows, inputs


def lanes_agree(table, csv_path):
    rows, _ = table_rows(table)
    if not rows:
        raise HandoffError(f"{table}: no lane rows")
    figures = {}
    with open(csv_path, newline="") as handle:
        for record in csv.DictReader(handle):
            figures.setdefault(record["lane"], {})[record["corner"]] = record
    if sorted(figures) != sorted(rows):
        raise HandoffError(f"{csv_path} and {table} list different lanes")
    for lane, cells in rows.items():
        corners = [corner for corner in ("SS", "TT", "FF") if corner in figures[lane]]
        count = len(corners)
        if len(cells) != 5 + 2 * count:
            raise HandoffError(f"{table}: row {lane} has {len(cells)} cells for {count} corners")
        expected = [figures[lane][corners[0]]["strobe_flops"]]
        expected += [f"{float(figures[lane][corner]['strobe_spread_ps']):.1f}" for corner in corners]
        expected += [figures[lane][corners[0]]["write_ports"]]
        expected += [f"{float(figures[lane][corner]['data_minus_clock_min_ps']):+.1f} to "
                     f"{float(figures[lane][corner]['data_minus_clock_max_ps']):+.1f}" for corner in corners]
        expected += ["yes" if all(figures[lane][corner]["met"] == "1" for corner in corners) else "no"]
        shown = cells[1:2 + count] + cells[3 + count:]
        if shown != expected:
            raise HandoffError(f"{lane}: the table shows {shown}, the CSV {expected}")
    return len(rows)


def signoff_runs(reports, build):
    """Files that each sign-off run judged, by content, and the inputs of the run that have changed since."""
    judged, changed = {}, {}
    for report in reports:
        level, path = report.split("=", 1)
        if not Path(path).is_file():
            raise HandoffError(f"no sign-off report {path}, so no file can be matched with a sign-off run")
        data = json.loads(Path(path).read_text())
        run = f"signoff {level} ({data.get('verdict', 'no verdict')})"
        changed[run] = []
        for name, value in sorted(data.get("inputs", {}).items()):
            judged.setdefault(value, []).append(run)
            local = Path(build) / Path(name).relative_to("build") if name.startswith("build/") else Path(name)
            if not local.is_file() or digest(local) != value:
                changed[run].append(name)
    return judged, changed


def table_inputs_changed(table, build):
    _, inputs = table_rows(table)
    if not inputs:
        raise HandoffError(f"{table}: no list of inputs")
    changed = []
    for source, (label, short) in inputs.items():
        local = Path(build) / Path(source).relative_to("build") if source.startswith("build/") else Path(source)
        if not local.is_file():
            changed.append(f"{label} ({source}) is not in this build")
        elif fingerprint(local) != short:
            changed.append(f"{label} ({source}) has changed")
    return changed


def manifest(arguments):
    root = Path(arguments.root)
    commit = arguments.commit
    stamp_text("handoff", commit)
    expected = expected_files()
    present = {str(path.relative_to(root)) for path in root.rglob("*") if path.is_file()}
    present.discard(Path(arguments.out).name)
    missing = sorted(set(expected) - present)
    extra = sorted(present - set(expected))
    if missing:
        raise HandoffError("missing: " + ", ".join(missing))
    if extra:
        raise HandoffError("not expected: " + ", ".join(extra))

    sources = dict(item.split("=", 1) for item in arguments.source)
    layouts = dict(item.split("=", 1) for item in arguments.layout)
    judged, changed = signoff_runs(arguments.signoff, arguments.build)
    layout_runs = {level: judged.get(digest(path), []) for level, path in layouts.items()}
    lanes = lanes_agree(root / "dte/hand_off_table.rst", root / "dte/lanes.csv")
    table_changed = table_inputs_changed(root / "dte/hand_off_table.rst", arguments.build)

    rows, warnings = [], []
    for name in sorted(expected, key=lambda item: (LEVELS.index(item.split("/")[0]), item)):
        kind, level, corner = expected[name]
        path = root / name
        if path.stat().st_size == 0:
            raise HandoffError(f"{name}: empty")
        suffix = path.suffix
        mark = stamped(path, suffix, commit)
        if mark is False:
            raise HandoffError(f"{name}: no stamp with commit {commit}")
        source = sources.get(name)
        if source is None:
            raise HandoffError(f"{name}: no source given")
        base = Path(name).name
        notes = []
        if suffix == ".gds":
            notes.append("GDS has no comment field, so it is not stamped")
        if suffix in (".rst", ".csv"):
            notes.append("copied as the lane timing wrote it")
        if suffix == ".sdc":
            notes.append("shipped as sign-off reads it; it sources /opt/signoff/sdc.tcl for at_mean_arrival, "
                         "which the integrating flow must provide")
        if suffix == ".spef" and not base.startswith(TRIM):
            notes.append("the kit's extraction rules hold one model, so every corner has the same RC")
        if suffix == ".lib" and not base.startswith(TRIM):
            notes.append("one corner a session, from the functional SDC without its set_driving_cell lines")
        runs = judged.get(digest(source), [])
        if base.startswith(TRIM) or suffix in (".rst", ".csv"):
            pass
        elif suffix in (".gds", ".sdc") or (level == "dte_channel" and suffix in (".lef", ".lib")):
            if runs:
                notes.append("judged by " + ", ".join(runs))
            else:
                notes.append("not the file that the last sign-off judged")
                warnings.append(f"{name} is not the file that the last sign-off judged")
                if suffix == ".gds" and os.path.getmtime(source) < os.path.getmtime(layouts[level]):
                    warnings.append(f"{name} is older than the DEF that it is streamed from")
        elif layout_runs.get(level):
            notes.append("from the layout judged by " + ", ".join(layout_runs[level]))
        else:
            notes.append("from a layout that the last sign-off did not judge")
            warnings.append(f"{name} comes from a layout that the last sign-off did not judge")
        if suffix in (".rst", ".csv"):
            notes.append(f"{lanes} lanes, table and CSV agree")
            if table_changed:
                notes.append("timed on other files: " + ", ".join(table_changed))
                warnings.append(f"{name} was timed on other files: " + ", ".join(table_changed))
        rows.append([name, kind, level, corner or "-", covering_check(name, level), digest(path), ". ".join(notes)])

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["file", "format", "level", "corner or mode", "check", "sha256", "note"])
        writer.writerows(rows)
    print(f"{PREFIX}{len(rows)} files listed in {arguments.out}, commit {commit}")
    for run, names in changed.items():
        if names:
            print(f"{PREFIX}inputs of {run} changed since: {', '.join(names)}")
        else:
            print(f"{PREFIX}inputs of {run} unchanged")
    for warning in warnings:
        print(f"{PREFIX}note: {warning}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("stamp", help="copy a view with the make target and commit in its header")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--commit", required=True)
    command.add_argument("--target-name", default="handoff")
    command.set_defaults(run=stamp)

    command = commands.add_parser("arcs", help="clock-to-output range of Liberty timing models")
    command.add_argument("liberty", nargs="+")
    command.add_argument("--clock", default="core_clk")
    command.add_argument("--slew", type=float, default=20.0, help="clock transition, ps")
    command.add_argument("--load", type=float, default=10.0, help="output load, fF")
    command.add_argument("--groups", action="store_true", help="also by port group")
    command.set_defaults(run=arcs)

    command = commands.add_parser("gds", help="check the top cell of a GDS file")
    command.add_argument("gds")
    command.add_argument("--top", required=True)
    command.set_defaults(run=gds_top)

    command = commands.add_parser("manifest", help="list and check the hand-off files")
    command.add_argument("--root", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--commit", required=True)
    command.add_argument("--build", required=True)
    command.add_argument("--source", action="append", default=[], help="FILE=SOURCE for each hand-off file")
    command.add_argument("--layout", action="append", default=[], help="LEVEL=DEF of each level's final layout")
    command.add_argument("--signoff", action="append", default=[], help="LEVEL=report.json of the last sign-off")
    command.set_defaults(run=manifest)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (HandoffError, OSError, ValueError, KeyError) as error:
        print(f"{PREFIX}{error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
