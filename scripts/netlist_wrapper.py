#!/usr/bin/env python3
"""Copy a netlist whose top has one port per bit, with a top of vector ports around it."""
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: netlist_wrapper.py NETLIST TOP OUTPUT")
source, top, output = sys.argv[1:]
text = open(source).read()

header = re.search(rf"^module {re.escape(top)}\s*\(", text, re.M)
if not header:
    sys.exit(f"netlist_wrapper: no module {top} in {source}")
body_end = text.index("endmodule", header.end())
body = text[header.end():body_end]

# OpenROAD writes `input \name[3] ;`, Yosys `input [3:0] name;`
bits = {}
plain = {}
for direction, name, index in re.findall(r"^\s*(input|output|inout)\s+\\(\w+)\[(\d+)\]\s*;", body, re.M):
    bits.setdefault(name, [direction, set()])[1].add(int(index))
for direction, name in re.findall(r"^\s*(input|output|inout)\s+(\w+)\s*;", body, re.M):
    plain[name] = direction
if not bits:
    open(output, "w").write(text)
    sys.exit(0)

inner = f"{top}_bits"
lines = [f"module {top} ("]
ports = sorted(plain) + sorted(bits)
lines.append(",\n".join(f"  {name}" for name in ports))
lines.append(");")
for name in sorted(plain):
    lines.append(f"  {plain[name]} {name};")
for name in sorted(bits):
    direction, indexes = bits[name]
    if indexes != set(range(max(indexes) + 1)):
        sys.exit(f"netlist_wrapper: {name} has gaps in its bits")
    lines.append(f"  {direction} [{max(indexes)}:0] {name};")
connections = [f"    .{name}({name})" for name in sorted(plain)]
for name in sorted(bits):
    for index in sorted(bits[name][1]):
        connections.append(f"    .\\{name}[{index}] ({name}[{index}])")
lines.append(f"  {inner} netlist (")
lines.append(",\n".join(connections))
lines.append("  );")
lines.append("endmodule")

renamed = text[:header.start()] + f"module {inner} (" + text[header.end():]
open(output, "w").write(renamed + "\n" + "\n".join(lines) + "\n")
