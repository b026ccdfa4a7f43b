#!/usr/bin/env python3
"""Judges the timing sessions' figures against the specification's bars."""

import argparse
import csv
import gzip
import hashlib
import math
import re
import sys
from pathlib import Path

# bars of the specification and the constraints, in ps
SLACK_FLOOR = 0.0
LATEST_SINK = 595.0
SINK_SPREAD = 100.0
BLOCK_TO_PARTITION_PIN = 280.0
PARTITION_PIN_TO_FLOPS = 250.0
STROBE_SPREAD = 25.0
WRITE_WINDOW = 60.0
LANES = {"dte": 16, "dte_channel": 4}
TREE_GROUPS = {
    "dte": {"top", "sram", "gates", "u_channel0", "u_channel1", "u_channel2", "u_channel3"},
    "dte_channel": {"dte_channel", "gates"},
}
GRAY_SKEW = 400.0
STROBE_PERIOD = 888.9

FIGURES = {
    "slack": "setup and hold slack, flat across the levels",
    "tree": "core_clk insertion and spread, scan_clk spread, at SS and FF",
    "lanes": "strobe spread and write lane skew against the forwarded clock",
    "gray": "Gray pointer skew and delay into the first synchronizer stage",
    "slew": "clock-path slew against the constraints' and Liberty's limits",
}

SESSION_KEYS = {"level", "mode", "corner", "library", "netlist", "parasitics", "constraints", "overlay", "checks",
                "end"}
CHECK_KEYS = {
    "slack": {"setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing",
              "setup_path", "hold_path", "setup_pair", "hold_pair"},
    "tree": {"pin", "sink", "held"},
    "lanes": {"strobe", "write"},
    "gray": {"bit"},
    "slew": {"sdc_limit", "pin", "port"},
}


class Unreadable(Exception):
    pass


def number(text):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"not a number: {text!r}") from None
    return value


def read_table(path, keys):
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    rows = [line.rstrip("\n").split("\t") for line in path.read_text().splitlines() if line.strip()]
    if not rows or rows[-1] != ["end"]:
        raise Unreadable(f"{path} ends early (no end row)")
    for row in rows[:-1]:
        if row[0] not in keys:
            raise Unreadable(f"{path}: unknown row {row[0]!r}")
    return rows[:-1]


class Session:
    def __init__(self, folder, check):
        self.folder = Path(folder)
        rows = read_table(self.folder / "session.tsv", SESSION_KEYS)
        fields = {}
        for row in rows:
            fields.setdefault(row[0], []).append(row[1:])
        for key in ("level", "mode", "corner", "checks"):
            if key not in fields:
                raise Unreadable(f"{self.folder}/session.tsv has no {key}")
        self.level = fields["level"][0][0]
        self.mode = fields["mode"][0][0]
        self.corner = fields["corner"][0][0]
        self.libraries = [row[0] for row in fields.get("library", [])]
        self.inputs = [("netlist", *row) for row in fields.get("netlist", [])]
        self.inputs += [("parasitics", *row) for row in fields.get("parasitics", [])]
        self.constraints = [row[0] for row in fields.get("constraints", [])]
        self.overlay = [row[0] for row in fields.get("overlay", [])]
        if check not in fields["checks"][0]:
            raise Unreadable(f"{self.folder}: the session did not measure {check}")
        self.rows = read_table(self.folder / f"{check}.tsv", CHECK_KEYS[check])

    @property
    def name(self):
        return f"{self.mode} {self.corner}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
             for line in [header, ["-" * width for width in widths], *rows]]
    return lines


def ps(value, sign=False):
    if math.isinf(value):
        return "none"
    return f"{value:+.1f}" if sign else f"{value:.1f}"


# setup and hold slack

def judge_slack(sessions, level):
    lines, failures, worst = [], [], []
    rows = []
    pairs = []
    for session in sessions:
        values = {row[0]: number(row[1]) for row in session.rows if row[0].split("_")[1] in ("wns", "tns", "failing")}
        for key in ("setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing"):
            if key not in values:
                raise Unreadable(f"{session.folder}/slack.tsv has no {key}")
        rows.append([session.mode, session.corner,
                     ps(values["setup_wns"]), ps(values["setup_tns"]), int(values["setup_failing"]),
                     ps(values["hold_wns"]), ps(values["hold_tns"]), int(values["hold_failing"])])
        for side in ("setup", "hold"):
            wns = values[f"{side}_wns"]
            if math.isinf(wns):
                failures.append(f"{side} {session.name}: no path is timed")
            elif wns < SLACK_FLOOR:
                failures.append(f"{side} {session.name}: WNS {wns:.1f} ps, TNS {values[side + '_tns']:.1f} ps, "
                                f"{int(values[side + '_failing'])} failing endpoints")
        for row in session.rows:
            if row[0].endswith("_pair"):
                pairs.append([row[0][:-5], session.mode, session.corner, row[1], row[2], int(number(row[3])),
                              ps(number(row[4]))])
            if row[0].endswith("_path") and number(row[1]) < SLACK_FLOOR:
                worst.append([row[0][:-5], session.mode, session.corner, ps(number(row[1])), row[2], row[3], row[4], row[5]])
    lines += table(["mode", "corner", "setup WNS", "TNS", "failing", "hold WNS", "TNS", "failing"], rows)
    if pairs:
        lines += ["", "failing endpoints by launch and capture clock"]
        lines += table(["check", "mode", "corner", "launch", "capture", "endpoints", "worst"], pairs)
    details = []
    if worst:
        worst.sort(key=lambda row: float(row[3]))
        details += ["worst failing endpoints, ten a side and session at most"]
        details += table(["check", "mode", "corner", "slack", "launch", "capture", "startpoint", "endpoint"], worst)
    return lines, details, failures


# core clock tree

def judge_tree(sessions, level):
    lines, failures = [], []
    for session in sessions:
        pins = {row[1]: number(row[2]) for row in session.rows if row[0] == "pin"}
        groups = {}
        for row in session.rows:
            if row[0] == "sink":
                groups.setdefault(row[1], []).append((number(row[2]), row[4]))
        expected = TREE_GROUPS[level] - ({"gates"} if session.mode == "shift" else set())
        if set(groups) != expected or not TREE_GROUPS[level] - {"top", "sram", "gates"} <= set(pins):
            raise Unreadable(f"{session.folder}/tree.tsv holds sinks of {sorted(groups)} and pins of {sorted(pins)}")
        every = [late for sinks in groups.values() for late, _ in sinks]
        rows = []
        for group in sorted(groups, key=lambda name: (name in pins, name)):
            late = [value for value, _ in groups[group]]
            row = [group, len(late), ps(min(late)), ps(max(late)), ps(sum(late) / len(late)), "", ""]
            if group in pins:
                inside = max(late) - pins[group]
                row[5:] = [ps(pins[group]), ps(inside)]
                # the insertion bars are the core clock's; the scan clock is held to the spread alone
                if session.mode == "shift":
                    pass
                elif inside > PARTITION_PIN_TO_FLOPS:
                    failures.append(f"{group}: pin to flops {inside:.1f} ps, over {PARTITION_PIN_TO_FLOPS:.0f}")
                if level == "dte" and pins[group] > BLOCK_TO_PARTITION_PIN and session.mode != "shift":
                    failures.append(f"{group}: block pin to partition pin {pins[group]:.1f} ps, "
                                    f"over {BLOCK_TO_PARTITION_PIN:.0f}")
            rows.append(row)
        latest = max(every)
        spread = latest - min(every)
        rows.append(["all", len(every), ps(min(every)), ps(latest), ps(sum(every) / len(every)), "", ""])
        clock = "scan_clk" if session.mode == "shift" else "core_clk"
        lines += [f"{session.name}: late arrivals of {clock}'s rising edge, counted from the clock port's edge, ps"]
        lines += table(["sinks", "count", "earliest", "latest", "mean", "pin", "pin to flops"], rows)
        held = sorted((number(row[2]), row[4]) for row in session.rows if row[0] == "held")
        if held and session.mode == "shift":
            lines += ["", f"clock gates, not sinks: {len(held)}, all held open by scan_en in this mode, "
                      f"reached at {held[0][0]:.1f} to {held[-1][0]:.1f} ps"]
        elif held:
            lines += ["", f"held gates, not sinks: {len(held)} clock gates whose outputs carry no core_clk in this mode, "
                      f"reached at {held[0][0]:.1f} to {held[-1][0]:.1f} ps"]
            lines += [f"  {name} at {late:.1f} ps" for late, name in held]
        last = max((value, name) for sinks in groups.values() for value, name in sinks)
        first = min((value, name) for sinks in groups.values() for value, name in sinks)
        leaves = [late for group, sinks in groups.items() if group != "gates" for late, _ in sinks]
        lines += ["", f"latest sink {last[1]} at {last[0]:.1f} ps, earliest {first[1]} at {first[0]:.1f} ps; "
                  f"spread {spread:.1f} ps, {max(leaves) - min(leaves):.1f} ps without the clock gates", ""]
        if level == "dte" and latest > LATEST_SINK and session.mode != "shift":
            failures.append(f"latest sink {latest:.1f} ps, over {LATEST_SINK:.0f}")
        if spread > SINK_SPREAD:
            failures.append(f"spread {spread:.1f} ps, over {SINK_SPREAD:.0f}")
    return lines, [], failures


# read and write lanes

def lane_figures(sessions, level):
    # the block launches every write lane, so a partition's lanes have their strobe side only
    writes = level == "dte"
    figures = {}
    for session in sessions:
        for row in session.rows:
            lane = figures.setdefault(row[1], {})
            corner = lane.setdefault(session.corner, {"early": math.inf, "late": -math.inf, "ports": 0})
            if row[0] == "strobe":
                corner["flops"] = int(number(row[2]))
                corner["spread"] = number(row[4]) - number(row[3])
            elif not writes:
                raise Unreadable(f"{session.folder}/lanes.tsv has a write row for {row[2]}, which the block launches")
            else:
                corner["ports"] += 1
                corner["early"] = min(corner["early"], number(row[3]))
                corner["late"] = max(corner["late"], number(row[4]))
    corners = {session.corner for session in sessions}
    if len(figures) != LANES[level]:
        raise Unreadable(f"{len(figures)} lanes measured, not {LANES[level]}")
    for lane, found in figures.items():
        if set(found) != corners:
            raise Unreadable(f"lane {lane} is measured at {sorted(found)}, not at {sorted(corners)}")
        for corner, values in found.items():
            if "spread" not in values:
                raise Unreadable(f"lane {lane} at {corner} lacks its strobe row")
            if writes and not values["ports"]:
                raise Unreadable(f"lane {lane} at {corner} lacks its write rows")
            values["strobe_ok"] = values["spread"] <= STROBE_SPREAD
            values["write_ok"] = not writes or values["early"] >= -WRITE_WINDOW and values["late"] <= WRITE_WINDOW
    return figures, writes


def judge_lanes(sessions, level):
    figures, writes = lane_figures(sessions, level)
    corners = sorted({session.corner for session in sessions}, key=["SS", "TT", "FF"].index)
    failures, rows = [], []
    for lane in sorted(figures):
        row = [lane, figures[lane][corners[0]]["flops"]]
        row += [ps(figures[lane][corner]["spread"]) for corner in corners]
        if writes:
            row.append(figures[lane][corners[0]]["ports"])
            row += [f"{ps(figures[lane][corner]['early'], True)} to {ps(figures[lane][corner]['late'], True)}"
                    for corner in corners]
        ok = all(values["strobe_ok"] and values["write_ok"] for values in figures[lane].values())
        row.append("met" if ok else "MISSED")
        rows.append(row)
        for corner in corners:
            values = figures[lane][corner]
            if not values["strobe_ok"]:
                failures.append(f"{lane} {corner}: strobe spread {values['spread']:.1f} ps, over {STROBE_SPREAD:.0f}")
            if not values["write_ok"]:
                failures.append(f"{lane} {corner}: write data {values['early']:+.1f} to {values['late']:+.1f} ps "
                                f"of the forwarded clock, outside +/-{WRITE_WINDOW:.0f}")
    header = ["lane", "strobe flops"] + [f"spread {corner}" for corner in corners]
    if writes:
        header += ["write ports"] + [f"data - clock {corner}" for corner in corners] + ["window"]
        lines = [f"strobe spread bar {STROBE_SPREAD:.0f} ps, write window +/-{WRITE_WINDOW:.0f} ps, all in ps"]
    else:
        header += ["verdict"]
        lines = [f"strobe spread bar {STROBE_SPREAD:.0f} ps, all in ps"]
    lines += table(header, rows)
    return lines, [], failures


def write_lane_csv(sessions, level, path):
    figures, writes = lane_figures(sessions, level)
    header = ["lane", "corner", "strobe_flops", "strobe_spread_ps", "strobe_bar_ps"]
    if writes:
        header += ["write_ports", "data_minus_clock_min_ps", "data_minus_clock_max_ps", "window_ps"]
    with open(path, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(header + ["met"])
        for lane in sorted(figures):
            for corner, values in sorted(figures[lane].items(), key=lambda item: ["SS", "TT", "FF"].index(item[0])):
                row = [lane, corner, values["flops"], f"{values['spread']:.1f}", f"{STROBE_SPREAD:.0f}"]
                if writes:
                    row += [values["ports"], f"{values['early']:.1f}", f"{values['late']:.1f}", f"{WRITE_WINDOW:.0f}"]
                writer.writerow(row + [int(values["strobe_ok"] and values["write_ok"])])


def fingerprint(path):
    # the first 16 digits of a file's SHA-256, taken without the *DATE line of a parasitics file's header so that
    # the same wires give the same fingerprint in the hand-off table and in the hand-off's check of it
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        if Path(path).suffix == ".spef":
            for line in source:
                if not line.startswith(b"*DATE "):
                    hasher.update(line)
        else:
            for block in iter(lambda: source.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()[:16]


def write_hand_off(sessions, level, path):
    figures, writes = lane_figures(sessions, level)
    if not writes:
        raise Unreadable(f"the hand-off table needs the write lanes, which only the block's sessions measure, not {level}'s")
    corners = sorted({session.corner for session in sessions}, key=["SS", "TT", "FF"].index)
    text = [
        "Hand-off table",
        "==============",
        "",
        "This file is generated by ``scripts/signoff/timing_judge.py lanes`` from the timing sessions of the block, "
        "and is not edited by hand. ``make signoff-timing`` writes it again from the block's sessions.",
        "",
        f"Each write lane's data must switch within {WRITE_WINDOW:.0f} ps of its forwarded clock's falling edge at the pins, "
        f"and each read strobe must reach its lane's capture flops within {STROBE_SPREAD:.0f} ps of each other. "
        "Data minus clock is taken on the extracted wires with the 5% derates, the latest data against the earliest "
        "clock and the earliest data against the latest clock, with the clock path common to both credited. "
        "Spread is the difference between the latest and the earliest late arrival.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - strobe",
        "     - capture flops",
    ]
    text += [f"     - spread {corner}, ps" for corner in corners]
    text += ["     - forwarded clock", "     - write ports"]
    text += [f"     - data minus clock {corner}, ps" for corner in corners]
    text += ["     - met"]
    for lane in sorted(figures):
        prefix, index = re.fullmatch(r"(ch\d_)?lane(\d)", lane).groups()
        prefix = prefix or ""
        values = figures[lane]
        ok = all(item["strobe_ok"] and item["write_ok"] for item in values.values())
        text += [f"   * - ``{prefix}rd_dqs[{index}]``", f"     - {values[corners[0]]['flops']}"]
        text += [f"     - {values[corner]['spread']:.1f}" for corner in corners]
        text += [f"     - ``{prefix}wr_clk[{index}]``", f"     - {values[corners[0]]['ports']}"]
        text += [f"     - {values[corner]['early']:+.1f} to {values[corner]['late']:+.1f}" for corner in corners]
        text += [f"     - {'yes' if ok else 'no'}"]
    text += ["", "Inputs", "------", "", ".. list-table::", "   :header-rows: 1", "", "   * - input", "     - file",
             "     - SHA-256, first 16 digits, of a parasitics file without its date line"]
    listed = {}
    for session in sessions:
        for kind, design, source in session.inputs:
            label = f"{design} {kind}" + (f" {session.corner}" if kind == "parasitics" else "")
            listed.setdefault(source, label)
        for source in session.constraints + session.overlay:
            listed.setdefault(source, "constraints")
    for source, label in listed.items():
        text += [f"   * - {label}", f"     - ``{source}``", f"     - ``{fingerprint(source)}``"]
    Path(path).write_text("\n".join(text) + "\n")


# Gray pointers

def judge_gray(sessions, level):
    lines, failures, rows = [], [], []
    lanes = {}
    for session in sessions:
        for row in session.rows:
            bits = lanes.setdefault(row[1], {}).setdefault(session.corner, [])
            clock_late, data_late, data_early = number(row[4]), number(row[6]), number(row[7])
            bits.append({"bit": row[2], "delay": data_late - clock_late, "late": data_late, "early": data_early})
    corners = sorted({session.corner for session in sessions}, key=["SS", "TT", "FF"].index)
    if len(lanes) != LANES[level]:
        raise Unreadable(f"{len(lanes)} Gray pointer buses measured, not {LANES[level]}")
    for lane in sorted(lanes):
        row = [lane]
        for corner in corners:
            bits = lanes[lane].get(corner, [])
            if len(bits) != 4:
                raise Unreadable(f"{lane} at {corner} has {len(bits)} pointer bits, not 4")
            skew = max(bit["late"] for bit in bits) - min(bit["early"] for bit in bits)
            delay = max(bit["delay"] for bit in bits)
            row += [ps(skew), ps(delay)]
            if skew > GRAY_SKEW:
                failures.append(f"{lane} {corner}: bit-to-bit skew {skew:.1f} ps, over {GRAY_SKEW:.0f}")
            if delay > STROBE_PERIOD:
                failures.append(f"{lane} {corner}: pointer delay {delay:.1f} ps, over one strobe period")
        rows.append(row)
    header = ["lane"] + [f"{label} {corner}" for corner in corners for label in ("skew", "delay")]
    lines += [f"skew: latest minus earliest arrival at the first stage's D pins, bar {GRAY_SKEW:.0f} ps",
              f"delay: launch clock pin to D pin, late, bar {STROBE_PERIOD} ps"]
    lines += table(header, rows)
    return lines, [], failures


# clock-path slew

LIBERTY_CACHE = {}


def liberty_limits(path):
    """The library's default_max_transition, its pins' own max_transition by 'cell/pin' and its cells, in ps."""
    if path in LIBERTY_CACHE:
        return LIBERTY_CACHE[path]
    opener = gzip.open if path.endswith(".gz") else open
    scale, default, limits, cells = 1.0, None, {}, set()
    stack, cell, pin = [], None, None
    group = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
    with opener(path, "rt") as source:
        for line in source:
            match = group.match(line)
            if match:
                kind, name = match.groups()
                if kind == "cell":
                    cell = name
                    cells.add(name)
                elif kind == "pin":
                    pin = name
                stack.append(kind)
                line = line[match.end():]
            elif "time_unit" in line:
                unit = re.search(r'"\s*1\s*(ps|ns)\s*"', line)
                if not unit:
                    raise Unreadable(f"{path}: unknown time unit in {line.strip()}")
                scale = 1000.0 if unit.group(1) == "ns" else 1.0
            elif "default_max_transition" in line:
                default = float(re.search(r":\s*([0-9.eE+-]+)", line).group(1)) * scale
            elif re.match(r"\s*max_transition\s*:", line) and pin and cell:
                limits[f"{cell}/{pin}"] = float(re.search(r":\s*([0-9.eE+-]+)", line).group(1)) * scale
            for character in line:
                if character == "{":
                    stack.append("other")
                elif character == "}" and stack:
                    kind = stack.pop()
                    if kind == "pin":
                        pin = None
                    elif kind == "cell":
                        cell = None
    result = (default, limits, cells)
    LIBERTY_CACHE[path] = result
    return result


def sdc_clock_limits(session):
    """{clock: ps} of set_max_transition -clock_path, and the other set_max_transition lines as written."""
    limits, others = {}, []
    for row in session.rows:
        if row[0] != "sdc_limit":
            continue
        line = row[2]
        value = re.search(r"set_max_transition\s+(?:-\S+\s+)*([0-9.eE+-]+)", line)
        if row[1] != "clock_path" or not value:
            others.append(line)
            continue
        clocks = re.search(r"get_clocks\s+\{?([^}\]]+)\}?\]", line)
        if not clocks:
            raise Unreadable(f"{session.folder}: can't read the clocks of {line}")
        for clock in clocks.group(1).split():
            limits[clock] = min(float(value.group(1)), limits.get(clock, math.inf))
    return limits, others


def judge_slew(sessions, level):
    lines, failures, rows, notes = [], [], [], []
    for session in sessions:
        clock_limits, others = sdc_clock_limits(session)
        cell_limits, defaults = {}, {}
        for library in session.libraries:
            default, limits, cells = liberty_limits(library)
            cell_limits.update(limits)
            defaults.update((cell, default) for cell in cells)
        worst_liberty, worst_sdc, highest, count = None, None, None, 0
        for row in session.rows:
            if row[0] == "sdc_limit":
                continue
            count += 1
            if row[0] == "pin":
                library_pin, clocks, slew, name = row[1], row[2], number(row[3]), row[4]
            else:
                library_pin, clocks, slew, name = "-", row[2], number(row[3]), row[1]
            if highest is None or slew > highest[0]:
                highest = (slew, library_pin)
            if library_pin != "-":
                cell = library_pin.split("/")[0]
                limit = cell_limits.get(library_pin, defaults.get(cell))
                if limit is None:
                    raise Unreadable(f"no Liberty limit found for {library_pin}")
                margin = limit - slew
                if worst_liberty is None or margin < worst_liberty[0]:
                    worst_liberty = (margin, slew, limit, library_pin, name)
            for clock in clocks.split(","):
                if clock in clock_limits:
                    margin = clock_limits[clock] - slew
                    if worst_sdc is None or margin < worst_sdc[0]:
                        worst_sdc = (margin, slew, clock_limits[clock], clock, name)
        if not count:
            raise Unreadable(f"{session.folder}/slew.tsv has no clock pin")
        if worst_liberty is None:
            raise Unreadable(f"{session.folder}/slew.tsv has no library pin in the clock network")
        sdc_text = "none"
        if clock_limits:
            sdc_text = f"{ps(worst_sdc[1])} against {ps(worst_sdc[2])} ({worst_sdc[3]})" if worst_sdc else "no pin of its clocks"
            if worst_sdc and worst_sdc[0] < 0:
                failures.append(f"{session.name}: {worst_sdc[4]} slew {worst_sdc[1]:.1f} ps over the constraints' "
                                f"clock-path limit of {worst_sdc[2]:.1f} ps on {worst_sdc[3]}")
        else:
            notes.append(f"{session.name}: the SDC sets no clock-path slew limit; Liberty's limits give "
                         f"{worst_liberty[2]:.1f} ps at {worst_liberty[3]}, where the clock network is at its "
                         f"closest with {worst_liberty[1]:.1f} ps")
        if worst_liberty[0] < 0:
            failures.append(f"{session.name}: {worst_liberty[4]} slew {worst_liberty[1]:.1f} ps over Liberty's "
                            f"{worst_liberty[2]:.1f} ps")
        for line in others:
            notes.append(f"{session.name}: other transition limit, not a clock-path one: {line}")
        rows.append([session.mode, session.corner, ps(highest[0]), highest[1], ps(worst_liberty[1]),
                     ps(worst_liberty[2]), ps(worst_liberty[0]), worst_liberty[3], sdc_text])
    lines += table(["mode", "corner", "highest", "at", "closest", "Liberty limit", "margin", "at",
                    "SDC clock-path limit"], rows)
    lines += ["highest: the largest late slew in the clock network; closest: the slew nearest its Liberty limit; ps"]
    if notes:
        lines += [""] + notes
    return lines, [], failures


JUDGES = {"slack": judge_slack, "tree": judge_tree, "lanes": judge_lanes, "gray": judge_gray, "slew": judge_slew}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=sorted(JUDGES))
    parser.add_argument("--level", required=True, choices=sorted(LANES))
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", help="lanes: the per-lane figures as CSV")
    parser.add_argument("--hand-off", help="lanes: the hand-off table as reStructuredText")
    parser.add_argument("runs", nargs="+", help="session folders")
    arguments = parser.parse_args()

    title = f"{arguments.level}: {FIGURES[arguments.check]}"
    if arguments.check == "lanes" and arguments.level != "dte":
        title = f"{arguments.level}: strobe spread; the block launches the write lanes and judges them flat"
    try:
        sessions = [Session(folder, arguments.check) for folder in arguments.runs]
        for session in sessions:
            if session.level != arguments.level:
                raise Unreadable(f"{session.folder} is a session of {session.level}, not {arguments.level}")
        inputs = {Path(source).resolve() for session in sessions for _, _, source in session.inputs}
        for output in (arguments.report, arguments.csv, arguments.hand_off):
            if output and Path(output).resolve() in inputs:
                raise Unreadable(f"{output} is an input of the sessions")
        lines, details, failures = JUDGES[arguments.check](sessions, arguments.level)
        if arguments.check == "lanes" and arguments.csv:
            write_lane_csv(sessions, arguments.level, arguments.csv)
        if arguments.check == "lanes" and arguments.hand_off:
            write_hand_off(sessions, arguments.level, arguments.hand_off)
    except (Unreadable, OSError, IndexError, KeyError, ValueError) as error:
        message = f"{title}\nFAIL: not judged, {error}"
        Path(arguments.report).write_text(message + "\n")
        print(message, file=sys.stderr)
        return 2

    runs = []
    for session in sessions:
        inputs = ", ".join(path for _, _, path in session.inputs)
        extra = f", overlay {', '.join(session.overlay)}" if session.overlay else ""
        runs.append(f"  {session.name}: {session.folder} ({inputs}; {', '.join(session.constraints)}{extra})")
    verdict = [f"FAIL: {failure}" for failure in failures] or ["PASS"]
    report = [title, "sessions:", *runs, "", *lines, "", *(details + [""] if details else []), *verdict]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join([title, *lines, *verdict]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
