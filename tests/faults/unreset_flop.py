#!/usr/bin/env python3
# Flop left out of reset
# This is a deliberate test bug for the four-state check: the register behind
# m_axis_tvalid in the final netlist takes its own output as its next state,
# so reset never reaches it and it stays unknown.

from netlist_edit import guard, instance, pin_net, read, reconnect, write

NETLIST = "build/puttyroot/layout/final.v"

guard()
text = read(NETLIST)
match = instance(text, r"\\u_corrector\.m_axis_tvalid\S*")
text = reconnect(text, match, "D", pin_net(match, "QN"))
write(NETLIST, text)
print(f"faults: {match.group(2)} holds its own output in {NETLIST}")
