#!/usr/bin/env python3
"""Prepare the scan shift simulation of a placed netlist: cell models, chain table and testbench wiring."""

import argparse
import glob
import os
import re
import sys

FLAVORS = ("R", "L", "SL")
TIED_HIGH = ("scan_mode", "scan_en")


def read_chains(report):
    chains = []
    with open(report) as source:
        for line in source:
            fields = line.split()
            if len(fields) >= 4 and fields[0].isdigit():
                chains.append((int(fields[0]), int(fields[1]), fields[3] == "yes"))
    if not chains:
        sys.exit(f"{report}: no chains")
    for port, length, inverted in chains:
        if inverted != (length % 2 == 1):
            sys.exit(f"{report}: chain {port} of {length} flops is marked {'inverted' if inverted else 'not inverted'}")
    return chains


def read_ports(netlist, top):
    with open(netlist) as source:
        text = source.read()
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"{netlist}: no module {top}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    ports = []
    for name in (name.strip() for name in header.group(1).split(",")):
        declaration = re.search(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?" + re.escape(name) + r"\s*;",
                                body, re.M)
        if declaration is None:
            sys.exit(f"{netlist}: port {name} of {top} has no declaration")
        ports.append((name, declaration.group(1)))
    return ports


def write_cell_models(kit, folder):
    # the kit gives models of its regular threshold cells only, and the other flavors differ only in name
    os.makedirs(folder, exist_ok=True)
    files = []
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        sys.exit(f"{kit}: no cell models")
    for path in sources:
        with open(path) as source:
            text = source.read()
        for flavor in FLAVORS:
            target = os.path.join(folder, os.path.basename(path).replace("_RVT_", f"_{flavor}VT_"))
            with open(target, "w") as output:
                output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            files.append(target)
    files.append(os.path.join(kit, "empty.v"))
    return files


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top", required=True, help="module of the level")
parser.add_argument("--netlist", required=True, help="placed netlist of the level")
parser.add_argument("--chains", required=True, help="chain report of the level")
parser.add_argument("--partition-netlist", help="placed partition netlist, simulated inside the top")
parser.add_argument("--partition-chains", help="chain report of the partition")
parser.add_argument("--partitions", type=int, default=0, help="partition instances, each with that many chains in port order")
parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
parser.add_argument("--bench", required=True, help="testbench source")
parser.add_argument("--out", required=True, help="run folder")
args = parser.parse_args()

for path in [args.netlist, args.chains, args.bench] + args.model:
    if not os.path.isfile(path):
        sys.exit(f"scan shift: no file {path}")

chains = read_chains(args.chains)
netlists = [args.netlist]
if args.partitions:
    if not args.partition_netlist or not args.partition_chains:
        sys.exit("scan shift: partitions need their netlist and chain report")
    for path in (args.partition_netlist, args.partition_chains):
        if not os.path.isfile(path):
            sys.exit(f"scan shift: no file {path}")
    partition_chains = read_chains(args.partition_chains)
    width = len(partition_chains)
    for instance in range(args.partitions):
        for port, length, inverted in partition_chains:
            chains.append((instance * width + port, length, inverted))
    netlists.append(args.partition_netlist)
chains.sort()

ports = read_ports(args.netlist, args.top)
names = [name for name, _ in ports]
for required in ("scan_clk", "scan_in", "scan_out") + TIED_HIGH:
    if required not in names:
        sys.exit(f"{args.netlist}: {args.top} has no port {required}")
os.makedirs(args.out, exist_ok=True)

with open(os.path.join(args.out, "scan_chains.svh"), "w") as output:
    output.write(f"localparam int CHAINS = {len(chains)};\n")
    output.write(f"localparam int SCAN_WIDTH = {max(port for port, _, _ in chains) + 1};\n")
    output.write("localparam int CHAIN_PORT [CHAINS] = '{" + ", ".join(str(port) for port, _, _ in chains) + "};\n")
    output.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(length) for _, length, _ in chains) + "};\n")
    output.write("localparam bit CHAIN_INVERTED [CHAINS] = '{" +
                 ", ".join("1'b1" if inverted else "1'b0" for _, _, inverted in chains) + "};\n")

# every other input is held low, clocks and resets too, since shift mode muxes every clock to scan_clk
connections = []
for name, direction in ports:
    if name in ("scan_clk", "scan_in", "scan_out"):
        connections.append(f"    .{name}({name})")
    elif name in TIED_HIGH:
        connections.append(f"    .{name}(1'b1)")
    elif direction == "input":
        connections.append(f"    .{name}('0)")
    else:
        connections.append(f"    .{name}()")
with open(os.path.join(args.out, "scan_dut.svh"), "w") as output:
    output.write(f"{args.top} dut (\n" + ",\n".join(connections) + "\n);\n")

files = write_cell_models(args.kit, os.path.join(args.out, "cells"))
files += [os.path.abspath(path) for path in args.model + netlists + [args.bench]]
with open(os.path.join(args.out, "files.f"), "w") as output:
    output.write(f"+incdir+{os.path.abspath(args.out)}\n")
    output.write("\n".join(files) + "\n")

lengths = [length for _, length, _ in chains]
print(f"scan shift: {args.top}, {len(chains)} chains of {min(lengths)} to {max(lengths)} flops")
