#!/usr/bin/env python3
"""Compare the pins of the strobe trim cell's abstract and timing views with its behavioural model.

Exit 0 when every view has exactly the model's ports, with the same directions and bus ranges, and the
abstract and the timing views have the same supply pins. Exit 1 on any difference, and 2 when a file
can't be read or parsed.
"""

import argparse
import pathlib
import re
import sys


class ParseError(Exception):
    pass


class Port:
    def __init__(self, direction, bits):
        self.direction = direction
        self.bits = bits

    def shape(self):
        if self.bits is None:
            return "a single bit"
        return f"bits [{max(self.bits)}:{min(self.bits)}]" if self.bits else "no bits"


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise ParseError(f"{path}: can't be read ({error.strerror})") from None


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# model

MODEL_PORT = re.compile(
    r"^(input|output|inout)\s+(?:(?:logic|wire|reg|bit|tri)\s+)?(?:(?:signed|unsigned)\s+)?"
    r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)$"
)


def model_ports(path):
    text = strip_comments(read(path))
    header = re.search(r"\bmodule\s+([A-Za-z_]\w*)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        raise ParseError(f"{path}: no module header with an ANSI port list")
    name, port_list = header.group(1), header.group(2)

    ports = {}
    for entry in port_list.split(","):
        entry = " ".join(entry.split())
        if not entry:
            raise ParseError(f"{path}: empty entry in the port list of {name}")
        match = MODEL_PORT.match(entry)
        if not match:
            raise ParseError(f"{path}: port declaration not understood: '{entry}'")
        direction, left, right, port = match.groups()
        if port in ports:
            raise ParseError(f"{path}: port {port} declared twice")
        bits = None
        if left is not None:
            low, high = sorted((int(left), int(right)))
            bits = set(range(low, high + 1))
        ports[port] = Port(direction, bits)
    if not ports:
        raise ParseError(f"{path}: module {name} has no ports")
    return name, ports


# abstract

LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
LEF_SUPPLY_USES = {"POWER", "GROUND"}
LEF_PIN_STATEMENTS = {
    "DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
    "MUSTJOIN", "PROPERTY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
    "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
    "ANTENNAMAXCUTCAR",
}
LEF_MACRO_STATEMENTS = {
    "CLASS", "FIXEDMASK", "FOREIGN", "ORIGIN", "EEQ", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "SOURCE",
}
LEF_GEOMETRY_STATEMENTS = {"LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH", "CLASS", "DESIGNRULEWIDTH"}


def lef_statements(text):
    """Split LEF into statements; block openers and END lines carry no semicolon."""
    text = re.sub(r"#[^\n]*", "", text)
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    blocks = []
    statement = []
    for token in tokens:
        # PORT and OBS close with a bare END, every other block with END and its name
        if not statement and token.upper() == "END" and blocks and blocks[-1] in ("PORT", "OBS"):
            blocks.pop()
            yield ["END"]
            continue
        statement.append(token)
        keyword = statement[0].upper()
        if token == ";":
            yield statement[:-1]
            statement = []
        elif keyword in ("MACRO", "PIN") and len(statement) == 2:
            blocks.append(keyword)
            yield statement
            statement = []
        elif keyword in ("PORT", "OBS") and len(statement) == 1:
            blocks.append(keyword)
            yield statement
            statement = []
        elif keyword == "END" and len(statement) == 2:
            if blocks:
                blocks.pop()
            yield statement
            statement = []
    if statement:
        raise ParseError(f"unterminated statement '{' '.join(statement)}'")


def lef_pins(path, cell):
    try:
        statements = list(lef_statements(read(path)))
    except ParseError as error:
        raise ParseError(f"{path}: {error}") from None

    bus_open, bus_close = "[", "]"
    macros = {}
    position = 0

    def take():
        nonlocal position
        if position >= len(statements):
            raise ParseError(f"{path}: file ends inside a block")
        position += 1
        return statements[position - 1]

    def skip_geometry(owner):
        while True:
            statement = take()
            if statement == ["END"]:
                return
            if statement[0].upper() not in LEF_GEOMETRY_STATEMENTS:
                raise ParseError(f"{path}: unexpected '{' '.join(statement)}' in the geometry of {owner}")

    while position < len(statements):
        statement = take()
        keyword = statement[0].upper()
        if keyword == "BUSBITCHARS":
            characters = statement[1].strip('"')
            if len(characters) != 2:
                raise ParseError(f"{path}: BUSBITCHARS '{characters}' not understood")
            bus_open, bus_close = characters
        elif keyword in ("VERSION", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            pass
        elif statement == ["END", "LIBRARY"]:
            break
        elif keyword == "MACRO":
            macro = statement[1]
            pins = {}
            supplies = {}
            while True:
                inner = take()
                inner_keyword = inner[0].upper()
                if inner == ["END", macro]:
                    break
                if inner_keyword == "PIN":
                    pin = inner[1]
                    direction = use = None
                    ports = 0
                    while True:
                        line = take()
                        line_keyword = line[0].upper()
                        if line == ["END", pin]:
                            break
                        if line_keyword == "DIRECTION":
                            direction = line[1].upper()
                        elif line_keyword == "USE":
                            use = line[1].upper()
                        elif line_keyword == "PORT":
                            ports += 1
                            skip_geometry(f"pin {pin}")
                        elif line_keyword not in LEF_PIN_STATEMENTS:
                            raise ParseError(f"{path}: unexpected '{' '.join(line)}' in pin {pin} of {macro}")
                    if direction not in LEF_DIRECTIONS:
                        raise ParseError(f"{path}: pin {pin} of {macro} has no DIRECTION that is understood")
                    if ports == 0:
                        raise ParseError(f"{path}: pin {pin} of {macro} has no PORT")
                    if pin in pins or pin in supplies:
                        raise ParseError(f"{path}: pin {pin} of {macro} appears twice")
                    if use in LEF_SUPPLY_USES:
                        supplies[pin] = use
                    else:
                        pins[pin] = LEF_DIRECTIONS[direction]
                elif inner_keyword == "OBS":
                    skip_geometry(f"the obstructions of {macro}")
                elif inner_keyword not in LEF_MACRO_STATEMENTS:
                    raise ParseError(f"{path}: unexpected '{' '.join(inner)}' in macro {macro}")
            macros[macro] = (pins, supplies)
        else:
            raise ParseError(f"{path}: unexpected '{' '.join(statement)}'")

    if cell not in macros:
        raise ParseError(f"{path}: no MACRO {cell}")
    pins, supplies = macros[cell]

    # bus bits join into one port
    bit_pattern = re.compile(r"^(.+)" + re.escape(bus_open) + r"(\d+)" + re.escape(bus_close) + r"$")
    ports = {}
    for pin, direction in pins.items():
        match = bit_pattern.match(pin)
        if not match:
            if pin in ports:
                raise ParseError(f"{path}: {pin} is both a bus and a single pin")
            ports[pin] = Port(direction, None)
            continue
        name, bit = match.group(1), int(match.group(2))
        port = ports.setdefault(name, Port(direction, set()))
        if port.bits is None:
            raise ParseError(f"{path}: {name} is both a bus and a single pin")
        if port.direction != direction:
            raise ParseError(f"{path}: the bits of {name} differ in direction")
        port.bits.add(bit)
    return ports, {name: "power" if use == "POWER" else "ground" for name, use in supplies.items()}


# timing views

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    text = strip_comments(text.replace("\\\n", " ").replace("\\\r\n", " "))
    position = 0
    line = 1
    pattern = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: characters not understood")
        token = match.group(0)
        if not token.isspace():
            yield token, line
        line += token.count("\n")
        position = match.end()


def liberty_tree(path):
    tokens = list(liberty_tokens(read(path), path))
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != value:
            found = tokens[position] if position < len(tokens) else ("end of file", "end")
            raise ParseError(f"{path}:{found[1]}: expected '{value}', found '{found[0]}'")
        position += 1

    def statement():
        nonlocal position
        name, line = tokens[position]
        position += 1
        if position >= len(tokens):
            raise ParseError(f"{path}:{line}: file ends after '{name}'")
        mark = tokens[position][0]
        if mark == ":":
            position += 1
            value = []
            while position < len(tokens) and tokens[position][0] != ";":
                if tokens[position][0] in "{}":
                    raise ParseError(f"{path}:{tokens[position][1]}: attribute {name} has no ';'")
                value.append(tokens[position][0])
                position += 1
            expect(";")
            return "simple", name, " ".join(value).strip('"')
        if mark == "(":
            position += 1
            arguments = []
            while position < len(tokens) and tokens[position][0] != ")":
                if tokens[position][0] != ",":
                    arguments.append(tokens[position][0].strip('"'))
                position += 1
            expect(")")
            if position < len(tokens) and tokens[position][0] == "{":
                position += 1
                group = Group(name, arguments)
                while position < len(tokens) and tokens[position][0] != "}":
                    kind, key, value = statement()
                    if kind == "group":
                        group.groups.append(value)
                    else:
                        group.attributes.setdefault(key, value)
                expect("}")
                return "group", name, group
            if position < len(tokens) and tokens[position][0] == ";":
                position += 1
            return "complex", name, arguments
        raise ParseError(f"{path}:{line}: statement '{name}' not understood")

    kind, _, library = statement()
    if kind != "group" or library.kind != "library":
        raise ParseError(f"{path}: no library group")
    if position != len(tokens):
        raise ParseError(f"{path}:{tokens[position][1]}: text after the library group")
    return library


def liberty_pins(path, cell):
    library = liberty_tree(path)
    types = {}
    for group in library.children("type"):
        try:
            high = int(group.attributes["bit_from"])
            low = int(group.attributes["bit_to"])
            width = int(group.attributes["bit_width"])
        except (KeyError, ValueError):
            raise ParseError(f"{path}: bus type {group.arguments} lacks bit_from, bit_to or bit_width") from None
        low, high = sorted((low, high))
        if high - low + 1 != width:
            raise ParseError(f"{path}: bus type {group.arguments[0]} is {width} bits wide but spans {low} to {high}")
        types[group.arguments[0]] = set(range(low, high + 1))

    cells = [group for group in library.children("cell") if group.arguments == [cell]]
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells named {cell}")
    found = cells[0]
    if found.children("bundle"):
        raise ParseError(f"{path}: bundles are not read by this check")

    ports = {}
    supplies = {}
    for group in found.children("pg_pin"):
        pg_type = group.attributes.get("pg_type", "")
        kind = {"primary_power": "power", "primary_ground": "ground"}.get(pg_type)
        if kind is None:
            raise ParseError(f"{path}: pg_pin {group.arguments[0]} has pg_type '{pg_type}'")
        supplies[group.arguments[0]] = kind

    related = []
    for group in found.children("pin"):
        for name in group.arguments:
            if name in ports:
                raise ParseError(f"{path}: pin {name} appears twice")
            direction = group.attributes.get("direction")
            if direction not in ("input", "output", "inout"):
                raise ParseError(f"{path}: pin {name} has no direction that is understood")
            ports[name] = Port(direction, None)
        related += group.children("timing")
    for group in found.children("bus"):
        name = group.arguments[0]
        bus_type = group.attributes.get("bus_type")
        if bus_type not in types:
            raise ParseError(f"{path}: bus {name} has the undefined bus_type '{bus_type}'")
        direction = group.attributes.get("direction")
        for bit_group in group.children("pin"):
            bit_direction = bit_group.attributes.get("direction", direction)
            if direction is None:
                direction = bit_direction
            elif bit_direction != direction:
                raise ParseError(f"{path}: the bits of bus {name} differ in direction")
            related += bit_group.children("timing")
        if direction not in ("input", "output", "inout"):
            raise ParseError(f"{path}: bus {name} has no direction that is understood")
        if name in ports:
            raise ParseError(f"{path}: {name} is both a bus and a pin")
        ports[name] = Port(direction, set(types[bus_type]))
        related += group.children("timing")
    return ports, supplies, related


def liberty_references(ports, arcs):
    """Pins that the arcs name but the cell lacks."""
    known = set()
    for name, port in ports.items():
        known.add(name)
        for bit in port.bits or ():
            known.add(f"{name}[{bit}]")
    unknown = set()
    for arc in arcs:
        for pin in arc.attributes.get("related_pin", "").split():
            if pin not in known:
                unknown.add(pin)
        for key in ("when", "sdf_cond"):
            for pin in re.findall(r"[A-Za-z_][\w]*(?:\[\d+\])?", arc.attributes.get(key, "")):
                if pin not in known:
                    unknown.add(pin)
    return sorted(unknown)


# comparison

def compare(view, model, ports):
    differences = []
    for name in sorted(set(model) | set(ports)):
        if name not in ports:
            differences.append(f"{view}: port {name} of the model is missing")
            continue
        if name not in model:
            differences.append(f"{view}: {name} is not a port of the model")
            continue
        expected, found = model[name], ports[name]
        if expected.direction != found.direction:
            differences.append(f"{view}: {name} is {found.direction}, the model has {expected.direction}")
        if expected.bits != found.bits:
            differences.append(f"{view}: {name} has {found.shape()}, the model has {expected.shape()}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--model", required=True, help="behavioural model (SystemVerilog)")
    parser.add_argument("--lef", required=True, help="abstract of the cell")
    parser.add_argument("--lib", action="append", required=True, help="timing view, once for each corner")
    arguments = parser.parse_args()

    try:
        cell, model = model_ports(arguments.model)
        lef_ports, lef_supplies = lef_pins(arguments.lef, cell)
        libraries = []
        for path in arguments.lib:
            ports, supplies, arcs = liberty_pins(path, cell)
            libraries.append((path, ports, supplies, arcs))
    except ParseError as error:
        print(f"trim views: {error}")
        print("trim views: FAIL, the check could not run")
        return 2

    differences = compare(arguments.lef, model, lef_ports)
    for path, ports, supplies, arcs in libraries:
        differences += compare(path, model, ports)
        for pin in liberty_references(ports, arcs):
            differences.append(f"{path}: a timing arc names {pin}, which the cell lacks")
        for name in sorted(set(lef_supplies) | set(supplies)):
            if name not in supplies:
                differences.append(f"{path}: supply pin {name} of the LEF is missing")
            elif name not in lef_supplies:
                differences.append(f"{path}: supply pin {name} is not in the LEF")
            elif supplies[name] != lef_supplies[name]:
                differences.append(f"{path}: {name} is {supplies[name]}, the LEF has {lef_supplies[name]}")
    if not lef_supplies:
        differences.append(f"{arguments.lef}: no power or ground pin")

    for line in differences:
        print(f"trim views: {line}")
    if differences:
        print(f"trim views: FAIL, {len(differences)} difference{'s' if len(differences) > 1 else ''}")
        return 1
    bits = sum(len(port.bits) if port.bits else 1 for port in model.values())
    print(f"trim views: {cell} agrees in the model, the LEF and {len(libraries)} Liberty files: "
          f"{len(model)} ports ({bits} bits), supplies {', '.join(sorted(lef_supplies))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
