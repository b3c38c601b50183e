#!/usr/bin/env python3
# Faults against the drop-in check

# Usage: drop_in_fault.py pin NAME LEF
#        drop_in_fault.py insertion CLOCK CORNER PS REPORT
# Changes a built file in place: pin moves every shape of pin NAME 0.42 um
# north in the abstract, and insertion raises the functional mean insertion
# of CLOCK at CORNER by PS picoseconds in the clock report. The drop-in check
# must fail on each.

import re
import sys


def fail(message):
    print(f"fault: {message}")
    sys.exit(1)


def move_pin(name, path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if f"  PIN {name}" not in lines or f"  END {name}" not in lines:
        fail(f"no pin {name} in {path}")
    moved = 0
    index = lines.index(f"  PIN {name}") + 1
    while lines[index] != f"  END {name}":
        match = re.match(r"^(\s+RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", lines[index])
        if match:
            head, x0, y0, x1, y1 = match.groups()
            lines[index] = f"{head} {x0} {float(y0) + 0.42:.3f} {x1} {float(y1) + 0.42:.3f} ;"
            moved += 1
        index += 1
    if moved == 0:
        fail(f"pin {name} has no rectangle in {path}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"fault: pin {name} moved 0.42 um north in {path} ({moved} of its shapes)")


def shift_insertion(clock, corner, picoseconds, path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    pattern = re.compile(rf"^(clock_report:\s+func\s+{corner}\s+{re.escape(clock)}\s.*\(mean )(-?[0-9.]+)(\).*)$")
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            head, mean, tail = match.groups()
            shifted = float(mean) + picoseconds / 1000.0
            lines[index] = f"{head}{shifted:.3f}{tail}"
            break
    else:
        fail(f"no func line for {clock} at {corner} in {path}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"fault: {clock} {corner} mean insertion {mean} ns raised to {shifted:.3f} ns in {path}")


if len(sys.argv) == 4 and sys.argv[1] == "pin":
    move_pin(sys.argv[2], sys.argv[3])
elif len(sys.argv) == 6 and sys.argv[1] == "insertion":
    shift_insertion(sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5])
else:
    fail("give 'pin NAME LEF' or 'insertion CLOCK CORNER PS REPORT'")
