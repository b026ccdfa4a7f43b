#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy a netlist with one input of the first clock gate copy moved to "
                                 "the net of another of its inputs")
parser.add_argument("--pin", required=True, help="input to move")
parser.add_argument("--to", required=True, help="input whose net it moves to")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

copy = re.compile(r"^\s*\w+\s+(\\\S+_clone\d+\s|\w+_clone\d+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)")
for match in copy.finditer(text):
    nets = dict(connection.findall(match.group(2)))
    if args.pin in nets and args.to in nets and nets[args.pin] != nets[args.to]:
        break
else:
    sys.exit(f"{args.netlist}: no gate copy with {args.pin} and {args.to} on different nets")

pins = re.sub(r"\." + args.pin + r"\s*\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)", lambda _: f".{args.pin}({nets[args.to]})",
              match.group(2))
start, end = match.span(2)
with open(args.output, "w") as target:
    target.write(text[:start] + pins + text[end:])
print(f"moved {args.pin} of {match.group(1).strip()} from {nets[args.pin].strip()} to {nets[args.to].strip()}")
