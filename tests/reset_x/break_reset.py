#!/usr/bin/env python3
"""Bad input for the four-state reset test: the flop behind one output loses its reset and
holds its own value, as a register with a forgotten reset and enable would."""
import re
import sys

netlist, port, out = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(netlist).read()
instances = list(re.finditer(r"\n\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.S))


def pins(body):
    return dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))


net = port
for _ in range(16):
    driver = None
    for match in instances:
        connections = pins(match.group(3))
        if connections.get("X") == net or connections.get("Y") == net or connections.get("Q") == net:
            driver = (match, connections)
            break
    if driver is None:
        sys.exit(f"no driver of {net}")
    match, connections = driver
    if "RESET_B" in connections:
        body = match.group(3).replace(f".RESET_B({connections['RESET_B']})", ".RESET_B(1'b1)")
        body = body.replace(f".D({connections['D']})", f".D({connections['Q']})")
        start, end = match.span(3)
        open(out, "w").write(text[:start] + body + text[end:])
        print(f"reset of {match.group(2)} tied off")
        sys.exit(0)
    net = connections["A"]
sys.exit(f"no flop found behind {port}")
