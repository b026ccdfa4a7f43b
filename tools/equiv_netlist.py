#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy a flat netlist with some top-level outputs turned into wires")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[], dest="ports")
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

with open(args.output, "w") as target:
    target.write(text[:header.start()] + new_header + body + text[end:])
