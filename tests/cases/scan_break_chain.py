#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy a netlist with one scan flop taken out of its chain")
parser.add_argument("--instance", help="scan flop to bypass, by default the first whose output feeds another's scan input")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

flop = re.compile(r"^\s*SDFHx\d+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pins = re.compile(r"\.(\w+)\(([^()]*)\)")

flops = []
for match in flop.finditer(text):
    connections = dict(pins.findall(match.group(2)))
    flops.append((match.group(1), connections, match.start(2)))
by_scan_input = {}
for name, connections, start in flops:
    if "SI" in connections:
        by_scan_input.setdefault(connections["SI"].strip(), []).append((name, connections, start))

# the next flop takes the bypassed flop's scan input, so the chain loses one stage
for name, connections, start in flops:
    if args.instance is not None and name != args.instance:
        continue
    output = connections.get("QN", "").strip()
    followers = by_scan_input.get(output, [])
    if "SI" in connections and len(followers) == 1:
        break
else:
    sys.exit(f"{args.netlist}: no scan flop {args.instance or ''} that feeds exactly one scan input")

follower, follower_connections, follower_start = followers[0]
pin = re.compile(r"\.SI\(" + re.escape(follower_connections["SI"]) + r"\)")
match = pin.search(text, follower_start)
changed = f".SI({connections['SI'].strip()})"

with open(args.output, "w") as target:
    target.write(text[:match.start()] + changed + text[match.end():])
print(f"bypassed {name}: {follower} now takes its scan input {connections['SI'].strip()}")
