#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

parser = argparse.ArgumentParser(description="show that every copy of a clock gate in a flat netlist takes the same "
                                 "input signals as its original, so that its output may be joined to the original's")
parser.add_argument("--top", required=True)
parser.add_argument("--lib", action="append", required=True, dest="libraries")
parser.add_argument("netlist")
args = parser.parse_args()

COPY = re.compile(r"^(.+)_clone(\d+)$")


def unreadable(message):
    print(f"gate copies: {message}")
    sys.exit(2)


# cells
def read_library(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


cells = {}
for path in args.libraries:
    text = read_library(path)
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        gate = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
        pins = {}
        pin_starts = [(match.end(), match.group(1)) for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body)]
        for pin_index, (pin_start, pin) in enumerate(pin_starts):
            pin_end = pin_starts[pin_index + 1][0] if pin_index + 1 < len(pin_starts) else len(body)
            pin_body = body[pin_start:pin_end]
            direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin] = (direction.group(1) if direction else None, function.group(1) if function else None)
        cells[name] = {"gate": gate.group(1) if gate else None, "pins": pins}
if not cells:
    unreadable(f"no cells in {' '.join(args.libraries)}")


# a buffer passes its one input as it is, an inverter complements it
def passing(cell):
    inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
    outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0][1] is None:
        return None
    function = re.sub(r"[\s()]", "", outputs[0][1])
    if function == inputs[0]:
        return inputs[0], outputs[0][0], 0
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return inputs[0], outputs[0][0], 1
    return None


# netlist
with open(args.netlist) as source:
    text = source.read()
header = re.search(r"^module\s+" + re.escape(args.top) + r"\b", text, re.M)
if header is None:
    unreadable(f"{args.netlist} has no module {args.top}")
end = text.find("endmodule", header.end())
if end < 0:
    unreadable(f"{args.netlist}: module {args.top} has no end")
body = text[header.end():end]


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)")
assign = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)

instances = {}
drivers = {}
for match in instance.finditer(body):
    cell, name, pins = match.group(1), plain(match.group(2)), match.group(3)
    if cell in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    nets = {pin: plain(net) for pin, net in connection.findall(pins)}
    instances[name] = (cell, nets)
    if cell not in cells:
        continue
    for pin, net in nets.items():
        if cells[cell]["pins"].get(pin, (None, None))[0] == "output":
            drivers[net] = (name, pin)
aliases = {plain(target): plain(source) for target, source in assign.findall(body)}


# the net and polarity at the head of a chain of buffers, inverters and assignments
def source(net):
    parity = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            break
        name, _ = drivers[net]
        cell, nets = instances[name]
        through = passing(cells[cell])
        if through is None:
            break
        net = nets.get(through[0])
        if net is None:
            break
        parity ^= through[2]
    return net, parity


# every instance named as a copy, since the equivalence check joins each of them to its original
copies = []
for name, (cell, nets) in instances.items():
    match = COPY.match(name)
    if match is None:
        continue
    if not cells.get(cell, {}).get("gate"):
        unreadable(f"{name} is named as a copy, but its cell {cell} is no clock gate in the libraries")
    copies.append((name, match.group(1)))

failures = []
originals = set()
for name, original in sorted(copies):
    if original not in instances:
        unreadable(f"{name} has no original {original}")
    cell, nets = instances[name]
    original_cell, original_nets = instances[original]
    if original_cell not in cells:
        unreadable(f"{name}: its original {original} is a {original_cell}, which no library holds")
    if cells[cell]["gate"] != cells[original_cell]["gate"]:
        failures.append(f"{name} is a {cell} ({cells[cell]['gate']}), its original {original} a {original_cell} "
                        f"({cells[original_cell]['gate']})")
        continue
    pins = {pin: direction for pin, (direction, _) in cells[cell]["pins"].items()}
    original_pins = {pin: direction for pin, (direction, _) in cells[original_cell]["pins"].items()}
    if pins != original_pins:
        failures.append(f"{name} ({cell}) and {original} ({original_cell}) have different pins")
        continue
    for pin in sorted(pin for pin, direction in pins.items() if direction == "input"):
        if pin not in nets or pin not in original_nets:
            failures.append(f"{name}: {pin} is unconnected on the copy or on {original}")
            continue
        ours, theirs = source(nets[pin]), source(original_nets[pin])
        if ours != theirs:
            failures.append(f"{name}: {pin} on {nets[pin]} from {'!' * ours[1]}{ours[0]}, but {original}'s "
                            f"{pin} on {original_nets[pin]} from {'!' * theirs[1]}{theirs[0]}")
    outputs = [pin for pin, direction in pins.items() if direction == "output"]
    for pin in outputs:
        if nets.get(pin) is None or nets.get(pin) == original_nets.get(pin):
            failures.append(f"{name}: {pin} is unconnected or on its original's own net")
    originals.add(original)

for line in failures:
    print(f"gate copies: FAIL {line}")
if failures:
    print(f"gate copies: {len(failures)} differences in {len(copies)} copies")
    sys.exit(1)
print(f"gate copies: {len(copies)} copies of {len(originals)} clock gates in {args.netlist}, each with its "
      f"original's input signals")
