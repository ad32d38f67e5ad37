#!/usr/bin/env python3
# Scan flop held out of shift
# This is a deliberate test bug for the scan shift check: one scan flop of
# the final netlist gets its scan enable tied low, so in shift it captures
# its functional input and the chain through it breaks.

from netlist_edit import guard, instance, read, reconnect, write

NETLIST = "build/puttyroot/layout/final.v"

guard()
text = read(NETLIST)
match = instance(text, r"\\u_row_syndrome\.s2_done\[1\]\[9\]\S*")
text = reconnect(text, match, "SE", "1'b0")
write(NETLIST, text)
print(f"faults: scan enable of {match.group(2)} tied low in {NETLIST}")
