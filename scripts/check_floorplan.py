#!/usr/bin/env python3
"""Hold the placed levels and the flow's settings to the floorplan targets."""

import argparse
import glob
import gzip
import hashlib
import os
import re
import sys

TSV_BUSES = ("rd_dq", "rd_dqs", "rd_trim", "wr_dq", "wr_clk", "ca")
SOUTH_PREFIXES = ("req_", "wdata_", "rsp_", "tile_", "ring_", "scan_")
CORE_PORTS = ("core_clk", "core_rst_n", "por_rst_n")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

UTILIZATION_TARGET = 0.62
UTILIZATION_TOLERANCE = 0.02
PARTITION_CHANNEL_LIMIT = 10.0
TOP_LAYER = {"dte_channel": "M6", "dte": "M7"}


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(path, macros):
    """Sizes and classes of every macro, and the pin rectangles of blocks."""
    name = None
    pin = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "RECT" and pin not in macros[name]["pins"]:
                macros[name]["pins"][pin] = tuple(float(value) for value in words[1:5])
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None


def statements(path):
    with open(path) as source:
        text = source.read()
    # section ends carry no semicolon
    text = re.sub(r"^(\s*END\s+\w+)\s*$", r"\1 ;", text, flags=re.M)
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "special_layers": set(), "units": 1000.0}
    section = None
    for words in statements(path):
        head = words[0]
        if head == "UNITS":
            design["units"] = float(words[3])
        elif head == "DIEAREA":
            numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
            design["die"] = tuple(value / design["units"] for value in numbers[:4])
        elif head == "ROW":
            design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) == 2:
            section = head
        elif head == "END":
            section = None
        if section == "COMPONENTS" and head == "-":
            component = {"master": words[2], "placed": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["status"] = word
                    component["placed"] = (float(words[index + 2]), float(words[index + 3]))
                    component["orient"] = words[index + 5]
            design["components"][words[1]] = component
        elif section == "PINS" and head == "-":
            pin = {"layer": None, "placed": None}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layer"] = words[index + 1]
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["placed"] = (float(words[index + 2]) / design["units"],
                                     float(words[index + 3]) / design["units"])
            design["pins"][words[1].replace("\\", "")] = pin
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])
    for component in design["components"].values():
        if component["placed"]:
            component["placed"] = tuple(value / design["units"] for value in component["placed"])
    return design


def outline(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["placed"]
    return (x, y, x + width, y + height)


def overlaps(first, second, margin=1e-6):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def side_of(point, die, tolerance=0.5):
    x, y = point
    if abs(y - die[3]) <= tolerance:
        return "north"
    if abs(y - die[1]) <= tolerance:
        return "south"
    if abs(x - die[0]) <= tolerance:
        return "west"
    if abs(x - die[2]) <= tolerance:
        return "east"
    return "inside"


def bus_and_bit(name):
    match = re.match(r"^(\w+?)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def cell_area(design, macros, skip_class=None):
    total = 0.0
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is not None and master["class"] != skip_class:
            total += master["size"][0] * master["size"][1]
    return total


def row_area(design):
    return sum(sites * step / design["units"] * 0.27 for x, y, sites, step in design["rows"])


def check_settings(level, settings, failures):
    top_layer = TOP_LAYER[level]
    if settings.get("max_routing_layer") != top_layer:
        failures.append(f"{level}: routing reaches {settings.get('max_routing_layer')}, not {top_layer}")
    if settings.get("supply_pin_layer") != top_layer:
        failures.append(f"{level}: supply pins on {settings.get('supply_pin_layer')}, not {top_layer}")
    if level == "dte_channel":
        utilization = float(settings.get("core_utilization", "0"))
        if abs(utilization - UTILIZATION_TARGET) > 1e-6:
            failures.append(f"dte_channel: starting utilization set to {utilization}, not {UTILIZATION_TARGET}")
    else:
        for name in ("sram_halo", "partition_halo"):
            if float(settings.get(name, "0")) <= 0:
                failures.append(f"dte: {name} is not set")
        if float(settings.get("partition_channel", "99")) > PARTITION_CHANNEL_LIMIT:
            failures.append(f"dte: partition channel set to {settings.get('partition_channel')} um")


def check_layers(level, design, failures):
    top = layer_index(TOP_LAYER[level])
    for layer in sorted(design["special_layers"]):
        if layer_index(layer) > top:
            failures.append(f"{level}: supply grid uses {layer}, above {TOP_LAYER[level]}")
    for name, pin in design["pins"].items():
        if pin["layer"] and layer_index(pin["layer"]) > top:
            failures.append(f"{level}: pin {name} on {pin['layer']}, above {TOP_LAYER[level]}")


def check_channel(start, placed, macros, failures, figures):
    rows = row_area(start)
    if rows <= 0:
        failures.append("dte_channel: the starting layout has no rows")
    else:
        utilization = cell_area(start, macros) / rows
        figures.append(("dte_channel", "starting utilization", f"{100 * utilization:.1f}%",
                        f"{100 * UTILIZATION_TARGET:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%"))
        if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
            failures.append(f"dte_channel: starting utilization {100 * utilization:.1f}%, "
                            f"not {100 * UTILIZATION_TARGET:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")

    # the starting figure describes the later layout only while its rows are the same
    if sorted(placed["rows"]) != sorted(start["rows"]):
        failures.append(f"dte_channel: the rows of the later layout differ from the starting layout's "
                        f"({len(placed['rows'])} rows against {len(start['rows'])})")
    elif rows > 0:
        utilization = cell_area(placed, macros, skip_class="CORE SPACER") / rows
        figures.append(("dte_channel", "utilization without fill", f"{100 * utilization:.1f}%", "-"))

    die = placed["die"]
    lane_width = (die[2] - die[0]) / 4
    for name, pin in placed["pins"].items():
        if pin["placed"] is None:
            if name not in ("VDD", "VSS"):
                failures.append(f"dte_channel: pin {name} is not placed")
            continue
        bus, bit = bus_and_bit(name)
        side = side_of(pin["placed"], die)
        if bus in TSV_BUSES:
            if side != "north":
                failures.append(f"dte_channel: TSV pin {name} on the {side} edge")
                continue
            if bus in ("rd_dq", "wr_dq"):
                lane = bit // 18
            elif bus in ("rd_dqs", "wr_clk"):
                lane = bit
            elif bus == "rd_trim":
                lane = bit // 5
            else:
                lane = 0
            window = (die[0] + lane * lane_width, die[0] + (lane + 1) * lane_width)
            if not window[0] <= pin["placed"][0] <= window[1]:
                failures.append(f"dte_channel: pin {name} outside the window of lane {lane}")
        elif name.startswith(SOUTH_PREFIXES) or name in CORE_PORTS:
            if side != "south":
                failures.append(f"dte_channel: pin {name} on the {side} edge")


def check_top(placed, macros, settings, failures, figures):
    die = placed["die"]
    components = placed["components"]
    partitions = sorted((name for name, component in components.items() if component["master"] == "dte_channel"))
    srams = sorted(name for name, component in components.items() if component["master"] == "fakeregfile_128x64")
    if partitions != [f"u_channel{channel}" for channel in range(4)]:
        failures.append(f"dte: partitions are {partitions}, not u_channel0 to u_channel3")
        return
    if len(srams) != 8:
        failures.append(f"dte: {len(srams)} srams, not 8")

    # partitions: a row along the north edge, west to east, R0, narrow plain channels
    boxes = {name: outline(components[name], macros) for name in partitions}
    for name in partitions:
        if components[name]["orient"] != "N":
            failures.append(f"dte: {name} is oriented {components[name]['orient']}, not R0")
        # the die's margin, the partitions' halo and the rows of the port cells lie between
        north_gap = float(settings.get("core_margin_y", "0")) + float(settings.get("partition_halo", "0")) \
            + int(settings.get("port_rows", "0")) * 0.27
        if die[3] - boxes[name][3] > north_gap + 0.01:
            failures.append(f"dte: {name} does not stand at the north edge")
    for west, east in zip(partitions, partitions[1:]):
        channel = boxes[east][0] - boxes[west][2]
        figures.append(("dte", f"channel {west} to {east}", f"{channel:.3f} um",
                        f"0 to {PARTITION_CHANNEL_LIMIT:.0f} um"))
        if not 0 < channel <= PARTITION_CHANNEL_LIMIT:
            failures.append(f"dte: channel of {channel:.2f} um between {west} and {east}")
        if abs(boxes[east][1] - boxes[west][1]) > 0.01:
            failures.append(f"dte: {west} and {east} are not in one row")
    strip_top = min(box[1] for box in boxes.values())

    # srams: mirrored pairs whose pin edges face each other, at the strip's centre
    sram_boxes = {name: outline(components[name], macros) for name in srams}
    facing_east = [name for name in srams if components[name]["orient"] == "FN"]
    facing_west = [name for name in srams if components[name]["orient"] == "N"]
    pairs = 0
    for name in facing_east:
        box = sram_boxes[name]
        partners = [other for other in facing_west
                    if abs(sram_boxes[other][1] - box[1]) < 0.01 and 0 < sram_boxes[other][0] - box[2] <= 30]
        if partners:
            pairs += 1
    if pairs != 4 or len(facing_east) != 4 or len(facing_west) != 4:
        failures.append(f"dte: {pairs} sram pairs with facing pin edges, not 4")
    if srams:
        left = min(box[0] for box in sram_boxes.values())
        right = max(box[2] for box in sram_boxes.values())
        if abs((left + right) / 2 - (die[0] + die[2]) / 2) > 5.0:
            failures.append("dte: the srams are not at the strip's centre")
        if max(box[3] for box in sram_boxes.values()) > strip_top:
            failures.append("dte: an sram reaches under the partitions")

    # keep-outs: no cell within a macro's halo
    halos = [(box, float(settings.get("sram_halo", "0"))) for box in sram_boxes.values()]
    halos += [(box, float(settings.get("partition_halo", "0"))) for box in boxes.values()]
    intruders = 0
    example = None
    for name, component in components.items():
        master = macros.get(component["master"])
        if master is None or component["master"] in ("dte_channel", "fakeregfile_128x64") or component["placed"] is None:
            continue
        cell = outline(component, macros)
        for box, halo in halos:
            if overlaps(cell, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)):
                intruders += 1
                example = example or name
                break
    if intruders:
        failures.append(f"dte: {intruders} cells inside a macro keep-out, such as {example}")

    # ports by group
    centre = (die[0] + die[2]) / 2
    for name, pin in placed["pins"].items():
        if pin["placed"] is None:
            if name not in ("VDD", "VSS"):
                failures.append(f"dte: port {name} is not placed")
            continue
        side = side_of(pin["placed"], die)
        x = pin["placed"][0]
        match = re.match(r"^(ch|host)(\d)_(\w+?)(\[(\d+)\])?$", name)
        if match:
            channel = f"u_channel{match.group(2)}"
            box = boxes[channel]
            wanted = "north" if match.group(1) == "ch" else "south"
            if side != wanted:
                failures.append(f"dte: port {name} on the {side} edge")
            elif not box[0] <= x <= box[2]:
                failures.append(f"dte: port {name} is not in line with {channel}")
            elif match.group(1) == "ch":
                pin_name = match.group(3) + (match.group(4) or "")
                rect = macros["dte_channel"]["pins"].get(pin_name)
                if rect and abs(box[0] + (rect[0] + rect[2]) / 2 - x) > 0.1:
                    failures.append(f"dte: port {name} is not above its partition pin")
        elif name.startswith(("ring_", "scan_")):
            if side != "west":
                failures.append(f"dte: port {name} on the {side} edge")
        elif name in CORE_PORTS:
            if side != "south" or abs(x - centre) > 10:
                failures.append(f"dte: port {name} is not at the centre of the south edge")


def check(args, figures):
    macros = {}
    for path in sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))):
        read_lef(path, macros)
    for path in args.lef:
        if not os.path.exists(path):
            return [f"missing LEF {path}"]
        read_lef(path, macros)

    failures = []
    for name in ("dte_channel", "fakeregfile_128x64"):
        if name not in macros:
            failures.append(f"no LEF gives the size of {name}")
    if failures:
        return failures
    for spec in args.levels:
        level, start_path, placed_path = spec.split(":")
        settings_path = os.path.join(args.flow, level, "settings.tcl")
        for path in (settings_path, start_path, placed_path):
            if not os.path.exists(path):
                failures.append(f"{level}: missing {path}")
        if any(failure.startswith(f"{level}: missing") for failure in failures):
            continue
        settings = read_settings(settings_path)
        placed = read_def(placed_path)
        check_settings(level, settings, failures)
        check_layers(level, placed, failures)
        if level == "dte_channel":
            check_channel(read_def(start_path), placed, macros, failures, figures)
        else:
            check_top(placed, macros, settings, failures, figures)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", metavar="FILE", help="also print the figures as a table and write them with the verdict")
    parser.add_argument("--self-test", metavar="CASE",
                        help="run on a bad case, whose expected.txt lists a pattern for each failure it must show")
    parser.add_argument("levels", nargs="*", metavar="LEVEL:START_DEF:PLACED_DEF")
    args = parser.parse_args()

    if args.self_test:
        case = args.self_test
        args.flow = os.path.join(case, "flow")
        args.lef = sorted(glob.glob(os.path.join(case, "*.lef")))
        args.lef.append(os.path.join(args.platform, "lef", "fakeregfile_128x64.lef"))
        args.levels = []
        for level in ("dte_channel", "dte"):
            later = f"{case}/{level}_final.def"
            if not os.path.exists(later):
                later = f"{case}/{level}_placed.def"
            args.levels.append(f"{level}:{case}/{level}_start.def:{later}")
        failures = check(args, [])
        with open(os.path.join(case, "expected.txt")) as source:
            expected = [line.strip() for line in source if line.strip()]
        missed = [pattern for pattern in expected if not any(re.search(pattern, failure) for failure in failures)]
        for failure in failures:
            print(f"seen: {failure}")
        for pattern in missed:
            print(f"not seen: {pattern}")
        print(f"{len(expected) - len(missed)} passed, {len(missed)} failed")
        return 1 if missed or not expected else 0

    if not args.levels:
        print("no level given")
        return 1
    figures = []
    failures = check(args, figures)
    lines = [f"floorplan: {failure}" for failure in failures]
    if failures:
        lines.append(f"floorplan: {len(failures)} targets missed")
    else:
        lines.append(f"floorplan: {len(args.levels)} levels meet their targets")
    if args.report:
        table = [("level", "figure", "value", "target")] + figures
        widths = [max(len(row[column]) for row in table) for column in range(4)]
        lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table] + lines
        with open(args.report, "w") as report:
            for spec in args.levels:
                for path in dict.fromkeys(spec.split(":")[1:]):
                    if os.path.exists(path):
                        with open(path, "rb") as source:
                            report.write(f"layout {path} sha256 {hashlib.sha256(source.read()).hexdigest()[:12]}\n")
            report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
