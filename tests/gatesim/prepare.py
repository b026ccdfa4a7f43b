#!/usr/bin/env python3
"""List the files of a gate-level run of the bench: the kit's cell models, the RTL that the netlists leave, the netlists."""

import argparse
import glob
import json
import os
import re
import sys

FLAVORS = ("R", "L", "SL")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
# the project's own clock gate model stands for this cell, as in the RTL runs
OWN_MODELS = ("ICGx1_ASAP7_75t_R",)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "logic", "supply0", "supply1"}


def read(path):
    with open(path) as source:
        return source.read()


def defined_modules(text):
    return re.findall(r"^\s*module\s+(\w+)", text, re.M)


def instantiated_masters(text):
    masters = set()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if match.group(1) not in KEYWORDS:
            masters.add(match.group(1))
    return masters


def write_cell_models(kit, folder):
    # the kit has models of its regular threshold cells only, and the other flavors differ only in name
    os.makedirs(folder, exist_ok=True)
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        sys.exit(f"gate-level run: no cell models in {kit}")
    files = []
    models = set()
    for path in sources:
        text = read(path)
        for flavor in FLAVORS:
            target = os.path.join(folder, os.path.basename(path).replace("_RVT_", f"_{flavor}VT_"))
            flavored = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            for name in OWN_MODELS:
                flavored = re.sub(r"`timescale[^\n]*\n`celldefine\nmodule " + name + r"\b.*?endmodule\n`endcelldefine\n", "",
                                  flavored, flags=re.S)
            with open(target, "w") as output:
                output.write(flavored)
            models.update(defined_modules(flavored))
            files.append(target)
    return files, models


def write_physical_cells(masters, folder):
    path = os.path.join(folder, "physical.v")
    with open(path, "w") as output:
        for name in sorted(masters):
            output.write(f"module {name};\nendmodule\n")
    return path


def rtl_to_keep(design, replaced):
    # RTL modules that the design's top still reaches once the netlists stand in for theirs
    texts = {path: read(path) for path in design["files"]}
    owner = {}
    for path, text in texts.items():
        for name in defined_modules(text):
            owner[name] = path
    names = set(owner) | replaced
    pending = [design["top"]]
    reached = set()
    while pending:
        name = pending.pop()
        if name in reached or name in replaced or name not in owner:
            continue
        reached.add(name)
        text = texts[owner[name]]
        for other in names - {name}:
            if re.search(r"\b" + other + r"\b\s*(#|\w)", text):
                pending.append(other)
    keep = []
    for path, text in texts.items():
        holds_package = re.search(r"^\s*package\s+\w+", text, re.M) is not None
        if holds_package or any(owner.get(name) == path for name in reached):
            keep.append(path)
    return keep


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", required=True, help="design description with the RTL files and the top")
parser.add_argument("--netlist", action="append", required=True, help="netlist that stands in for its modules")
parser.add_argument("--model", action="append", default=[], help="model of a macro, which the bench brings")
parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
parser.add_argument("--out", required=True, help="run folder")
args = parser.parse_args()

for path in [args.design] + args.netlist + args.model:
    if not os.path.isfile(path):
        sys.exit(f"gate-level run: no file {path}")
with open(args.design) as source:
    design = json.load(source)

netlist_modules = set()
masters = set()
for path in args.netlist:
    text = read(path)
    found = defined_modules(text)
    if not found:
        sys.exit(f"gate-level run: {path} defines no module")
    netlist_modules.update(found)
    masters |= instantiated_masters(text)

cell_files, cell_models = write_cell_models(args.kit, os.path.join(args.out, "cells"))
physical = {name for name in masters if PHYSICAL.match(name) and name not in cell_models}
cell_files.append(write_physical_cells(physical, os.path.join(args.out, "cells")))

# every master must have a model, or the run would not test the netlist
model_modules = set()
for path in args.model:
    model_modules.update(defined_modules(read(path)))
known = cell_models | physical | netlist_modules | model_modules | set(OWN_MODELS)
missing = sorted(masters - known)
if missing:
    sys.exit(f"gate-level run: no model for {', '.join(missing[:10])}" + (" and more" if len(missing) > 10 else ""))

rtl = rtl_to_keep(design, netlist_modules)
if design["top"] not in netlist_modules and not rtl:
    sys.exit("gate-level run: no RTL left for the design's top")

# packages first, then the RTL the netlists leave, the cells and the netlists
files = rtl + cell_files + [os.path.abspath(path) for path in args.netlist]
with open(os.path.join(args.out, "files.txt"), "w") as output:
    output.write(" ".join(files) + "\n")
print(f"gate-level run: {', '.join(sorted(netlist_modules))} from {len(args.netlist)} netlists, "
      f"{len(masters)} masters, {len(rtl)} RTL files kept")
