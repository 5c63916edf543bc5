"""Copies a sequential library of the kit without the condition on its clock gates' falling arc."""

import os
import re
import sys

# The kit's clock gates give their CLK to GCLK falling arc the condition of an open gate. With SE held
# at 1 in shift the condition is constant, and OpenSTA then passes no rising clock edge through the
# gate, so no register behind a gate is clocked. Sign-off reads the cells without it.
CONDITION = re.compile(r'(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n')

source, target = sys.argv[1:]
with open(source) as handle:
    text = handle.read()
text, count = CONDITION.subn(r"\1", text)
if count == 0:
    sys.exit(f"{source}: no clock gate arc with the condition")
with open(target + ".tmp", "w") as handle:
    handle.write(text)
os.replace(target + ".tmp", target)
print(f"{target}: condition removed from {count} arcs")
