import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("changed")
args = parser.parse_args()


def tables(path):
    found = {}
    pin = arc = kind = None
    depth = 0
    text = open(path).read()
    for match in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)|related_pin\s*:\s*"([^"]+)"|timing_type\s*:\s*(\w+)|'
                             r'(\w+)\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(([^;]*)\);', text):
        if match.group(1):
            pin = match.group(1)
        elif match.group(2):
            arc = match.group(2)
        elif match.group(3):
            kind = match.group(3)
        elif match.group(4):
            values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", match.group(5))]
            found[(pin, arc, kind, match.group(4))] = values
    return found


reference = tables(args.reference)
changed = tables(args.changed)
if not reference or not changed:
    sys.exit("no timing table found")
missing = sorted(set(reference) ^ set(changed))
if missing:
    sys.exit(f"{len(missing)} tables in one file only, first {missing[0]}")
# Tables are compared at their first entry, the smallest slew and load,
# since the two models may index their tables differently.
groups = {}
for key, values in reference.items():
    change = changed[key][0] - values[0]
    kind = "setup/hold" if key[3].endswith("constraint") else "clock-to-output"
    group = (re.sub(r"_.*|\[.*", "", key[0]), kind)
    low, high = groups.get(group, (0.0, 0.0))
    groups[group] = (min(low, change), max(high, change))
print(f"{len(reference)} arcs compared at their smallest slew and load, change in ps (least, most)")
for (port, kind), (low, high) in sorted(groups.items()):
    print(f"{port:10s} {kind:16s} {low * 1000:+8.1f} {high * 1000:+8.1f}")
