#!/usr/bin/env python3
"""Copy a stitched netlist with one flop taken out of its chain: the flop after it
is fed from the flop before it, so that chain is one shorter."""
import re
import sys

source, output = sys.argv[1:]
text = open(source).read()

flop = re.compile(r"^ (SDFH\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
pins = {}
for match in flop.finditer(text):
    pins[match.group(2).strip()] = dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", match.group(3)))
by_output = {connection["QN"]: name for name, connection in pins.items()}

# the first flop, by name, that follows a flop which itself follows a flop
for name in sorted(pins):
    before = by_output.get(pins[name]["SI"])
    if before and by_output.get(pins[before]["SI"]):
        break
else:
    sys.exit("short_chain: no chain of three flops found")

old = pins[name]["SI"]
new = pins[before]["SI"]
if new.startswith("\\"):
    new += " "
match = next(m for m in flop.finditer(text) if m.group(2).strip() == name)
instance = match.group(0)
edited = re.sub(rf"\.SI\({re.escape(old)}\s*\)", f".SI({new})", instance)
if edited == instance:
    sys.exit(f"short_chain: SI of {name} not found")
open(output, "w").write(text[:match.start()] + edited + text[match.end():])
print(f"short_chain: {name} now takes SI from {new}, skipping {before}")
