#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy a netlist with the data and scan inputs of one scan flop's multiplexer crossed")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

mux = re.compile(r"(scan_form_mux_\d+\s*\(.*?\.A2\()([^()]*)(\).*?\.B2\()([^()]*)(\))", re.S)
match = mux.search(text)
if match is None:
    sys.exit(f"{args.netlist}: no scan flop multiplexer to change")

crossed = match.group(1) + match.group(4) + match.group(3) + match.group(2) + match.group(5)
with open(args.output, "w") as target:
    target.write(text[:match.start()] + crossed + text[match.end():])
print(f"crossed the data and scan inputs of {match.group(0).split()[0]}")
