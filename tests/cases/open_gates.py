#!/usr/bin/env python3
"""Copy a netlist with the enable of every unit clock gate tied high, so that no
unit's clock stops when the slice is idle. The gates that synthesis put on
register banks are left alone, since their enables are part of the function."""
import re
import sys

source, output = sys.argv[1:]
text = open(source).read()
gate = re.compile(r"^ (ICG\w+) \\u_cg_\w+\.u_icg  \((.*?)\);", re.M | re.S)
count = 0


def tie(match):
    global count
    count += 1
    return re.sub(r"\.ENA\([^()]*\)", ".ENA(1'b1)", match.group(0))


edited = gate.sub(tie, text)
if count != 7:
    sys.exit(f"open_gates: {count} unit clock gates found, expected 7")
open(output, "w").write(edited)
print(f"open_gates: {count} unit clock gates held open")
