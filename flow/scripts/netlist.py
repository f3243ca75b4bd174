#!/usr/bin/env python3
# Netlist for the layout stages
import re
import sys

# Drop parameter overrides on a hardened block's instances, which OpenROAD's
# Verilog reader rejects on a cell.
source, target = sys.argv[1], sys.argv[2]
blocks = sys.argv[3:]
text = open(source).read()
count = 0
for block in blocks:
    pattern = re.compile(r"(\b%s\s*)#\((?:[^()]|\([^()]*\))*\)\s*" % re.escape(block))
    text, found = pattern.subn(r"\1", text)
    count += found
open(target, "w").write(text)
print(f"netlist: {source} -> {target}, {count} block parameter lists dropped")
