"""Writes the revision's synthesized netlist with each register that the revision
script put on a spare flop renamed after that flop, so that a comparison that
pairs registers by name pairs it with the flop that holds it."""
import re
import sys

netlist, record, target = sys.argv[1:4]
with open(netlist) as handle:
    text = handle.read()

count = 0
with open(record) as handle:
    for line in handle:
        if not line.strip():
            continue
        spare, name = line.split(None, 1)
        name = name.strip().strip("{}").replace("\\[", "[").replace("\\]", "]")
        instance = re.compile(r"(\n\s*\S+\s+)" + re.escape("\\" + name + " ") + r"(\s*\()")
        text, found = instance.subn(lambda match: match.group(1) + spare + " " + match.group(2), text)
        if found != 1:
            sys.exit(f"spare_names: register {name} found {found} times in {netlist}")
        count += 1

with open(target, "w") as handle:
    handle.write(text)
print(f"spare_names: {count} registers named after their spare flops")
