import argparse
import gzip
import itertools
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("libraries", nargs="+")
parser.add_argument("--cells", default=r"SDFH\w*")
args = parser.parse_args()

cell_pattern = re.compile(r"cell\s*\(\s*(" + args.cells + r")\s*\)")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def to_python(expression):
    text = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    if not re.fullmatch(r"[\sA-Za-z_()]*", text):
        raise ValueError(f"cannot read the function {expression!r}")
    return text


def evaluate(expression, values):
    return bool(eval(to_python(expression), {"__builtins__": {}}, dict(values)))


# with SE held at 1 the next state must follow SI and never D, and with SE at 0 D and never SI
checked = 0
failures = []
for path in args.libraries:
    text = read(path)
    starts = [(match.start(), match.group(1)) for match in cell_pattern.finditer(text)]
    if not starts:
        failures.append(f"{path}: no cell matches {args.cells}")
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        found = re.search(r"ff\s*\(\s*(\w+)\s*,\s*\w+\s*\)\s*\{[^}]*?next_state\s*:\s*\"([^\"]+)\"", body)
        if not found:
            failures.append(f"{path}: {name} has no ff next_state")
            continue
        state, expression = found.groups()
        inverted = state.upper().endswith("N")
        try:
            for enable, scan_in, data in itertools.product((False, True), repeat=3):
                value = evaluate(expression, {"D": data, "SE": enable, "SI": scan_in})
                if inverted:
                    value = not value
                wanted = scan_in if enable else data
                if value != wanted:
                    failures.append(f"{path}: {name} with SE = {int(enable)}, SI = {int(scan_in)}, D = {int(data)} "
                                    f"takes {int(value)}, not {'SI' if enable else 'D'}")
        except (ValueError, SyntaxError, NameError) as error:
            failures.append(f"{path}: {name}: {error}")
            continue
        checked += 1

for line in failures:
    print(f"scan mux: {line}")
print(f"scan mux: {checked} scan flop functions read, {len(failures)} failures")
sys.exit(1 if failures or not checked else 0)
