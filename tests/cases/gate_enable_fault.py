#!/usr/bin/env python3
# Clock gate enable fault

# Usage: python3 tests/cases/gate_enable_fault.py NETLIST [INSTANCE]
# Ties the enable of one clock gate low in the netlist, in place, so that its
# registers never load. The proof against release 1.1's RTL must fail.
import re
import sys

path = sys.argv[1]
instance = sys.argv[2] if len(sys.argv) > 2 else "u_back.u_station_0.u_registers.g_chamber[0].u_phi_gate.u_cell"
text = open(path).read()

# Find the gate and its enable pin
pattern = re.compile(r"(sg13g2_s?lgcp_\d+\s+\\" + re.escape(instance) + r"\s*\(.*?\.GATE\()([^)]*)(\))", re.S)
match = pattern.search(text)
if match is None:
    print(f"fault: no clock gate {instance} in {path}")
    sys.exit(1)

# Tie it low
text = text[: match.start(2)] + "1'b0" + text[match.end(2):]
open(path, "w").write(text)
print(f"fault: enable of {instance} tied low in {path} (was {match.group(2).strip()})")
