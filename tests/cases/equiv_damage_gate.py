#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy a netlist with one exclusive-or gate turned into its complement")
parser.add_argument("--instance", help="instance to change, by default the first XOR2 or XNOR2")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

gate = re.compile(r"^(\s*)(XOR2|XNOR2)(x\d+_ASAP7_75t_\w+)(\s+)(\\\S+|\w+)(\s*\()", re.M)
for match in gate.finditer(text):
    if args.instance is None or match.group(5) == args.instance:
        break
else:
    sys.exit(f"{args.netlist}: no exclusive-or gate {args.instance or ''} to change")

complement = "XNOR2" if match.group(2) == "XOR2" else "XOR2"
cell = complement + match.group(3)
changed = match.group(1) + cell + match.group(4) + match.group(5) + match.group(6)

with open(args.output, "w") as target:
    target.write(text[:match.start()] + changed + text[match.end():])
print(f"changed {match.group(5)} from {match.group(2)}{match.group(3)} to {cell}")
