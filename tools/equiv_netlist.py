#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy a flat netlist for the equivalence check, with some top-level outputs turned into wires and every scan flop written as a multiplexer and a plain flop")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[], dest="ports")
parser.add_argument("--merge-gate-copies", action="store_true",
                    help="drop each clock gate copy (<gate>_clone<n>) and join its output net to its gate's")
parser.add_argument("--gate-output", default="GCLK")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
if header is None:
    sys.exit(f"{args.netlist}: no module {args.top}")

end = text.find("endmodule", header.end())
if end < 0:
    sys.exit(f"{args.netlist}: module {args.top} has no end")

# port list
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in args.ports if port not in names]
if missing:
    sys.exit(f"{args.netlist}: {args.top} has no port {' '.join(missing)}")
kept = [name for name in names if name not in args.ports]
new_header = f"module {args.top} (" + ",\n    ".join(kept) + ");"

# declarations
body = text[header.end():end]
for port in args.ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
    if count != 1:
        sys.exit(f"{args.netlist}: output {port} is declared {count} times in {args.top}")

connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)")

def net_name(name):
    return name.rstrip() + " " if name.startswith("\\") else name

# clock gate copies
# eqcheck finds no partner for the latch inside a copy of a clock gate, so each copy is dropped and its output net
# joined to its gate's, which leaves the gates of synthesis. The join is exact only where every copy takes its
# gate's own input signals, which check-gate-copies shows of the same netlist before this copy is proved.
joined = 0
if args.merge_gate_copies:
    instance = re.compile(r"^[ \t]*\w+\s+(\\\S+\s|\w+)\s*\((.*?)\);[ \t]*\n?", re.S | re.M)
    found = {}
    for match in instance.finditer(body):
        name = match.group(1).strip().lstrip("\\")
        found[name] = match
    renames = {}
    dropped = []
    for name, match in found.items():
        copy = re.fullmatch(r"(.+)_clone\d+", name)
        if copy is None or copy.group(1) not in found:
            continue
        nets = {pin: net_name(net) for pin, net in connection.findall(match.group(2))}
        gate_nets = {pin: net_name(net) for pin, net in connection.findall(found[copy.group(1)].group(2))}
        if args.gate_output not in nets or args.gate_output not in gate_nets:
            sys.exit(f"{args.netlist}: {name} or {copy.group(1)} has no {args.gate_output}")
        renames[nets[args.gate_output]] = gate_nets[args.gate_output]
        dropped.append(match.span())
    kept = []
    position = 0
    for start, stop in sorted(dropped):
        kept.append(body[position:start])
        position = stop
    kept.append(body[position:])
    body = "".join(kept)
    body = connection.sub(lambda match: f".{match.group(1)}({renames.get(net_name(match.group(2)), match.group(2))})", body)
    wire = re.compile(r"^[ \t]*wire\s+(\\\S+\s|\w+)\s*;[ \t]*\n?", re.M)
    body = wire.sub(lambda match: "" if net_name(match.group(1)) in renames else match.group(0), body)
    joined = len(dropped)

# scan flops
# eqcheck's search for a relation between the registers slows down and can run out of budget when
# thousands of flops are SDFH cells, even with SE held at 0. Each SDFHx<n> is therefore written as an
# AO22x1 that selects SI when SE is high, feeding a DFFHQNx<n> of the same drive, threshold and name.
# The cell's next state (!D & !SE) | (!D & !SI) | (SE & !SI) is !(SE ? SI : D) and QN is the stored
# state in both, so the copy is exact for every SE and SI, which check-equiv-scan-form proves per cell.
if re.search(r"\bscan_form_", body):
    sys.exit(f"{args.netlist}: names starting with scan_form_ are already in use")

flop = re.compile(r"^(\s*)SDFHx([1-3])_ASAP7_75t_(R|L|SL)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)

inverted_enables = {}
added_cells = []
added_nets = []

def present(match):
    indent, drive, flavor, instance, pins = match.groups()
    nets = {pin: net_name(net) for pin, net in connection.findall(pins)}
    absent = [pin for pin in ("CLK", "D", "SE", "SI", "QN") if pin not in nets]
    if absent:
        sys.exit(f"{args.netlist}: scan flop {instance.strip()} has no connection on {' '.join(absent)}")
    enable = nets["SE"]
    if enable not in inverted_enables:
        inverted = f"scan_form_enable_n_{len(inverted_enables)}"
        inverted_enables[enable] = inverted
        added_nets.append(inverted)
        added_cells.append(f" INVx1_ASAP7_75t_R scan_form_inverter_{len(inverted_enables) - 1} (.A({enable}), .Y({inverted}));")
    index = len(added_nets) - len(inverted_enables)
    data = f"scan_form_data_{index}"
    added_nets.append(data)
    added_cells.append(f" AO22x1_ASAP7_75t_{flavor} scan_form_mux_{index} (.A1({enable}), .A2({nets['SI']}), "
                       f".B1({inverted_enables[enable]}), .B2({nets['D']}), .Y({data}));")
    return f"{indent}DFFHQNx{drive}_ASAP7_75t_{flavor} {instance.strip()} (.CLK({nets['CLK']}), .D({data}), .QN({nets['QN']}));"

body, presented = flop.subn(present, body)
other = re.search(r"^\s*(SDF\w+)\s", body, re.M)
if other:
    sys.exit(f"{args.netlist}: scan flop {other.group(1)} has no plain form here")

declarations = "".join(f"\n wire {net};" for net in added_nets)
cells = "".join(f"{cell}\n" for cell in added_cells)

with open(args.output, "w") as target:
    target.write(text[:header.start()] + new_header + declarations + body + cells + text[end:])
if presented:
    print(f"{args.output}: {presented} scan flops written as multiplexer and flop, {len(inverted_enables)} enable nets")
if args.merge_gate_copies:
    print(f"{args.output}: {joined} clock gate copies joined to their gates")
