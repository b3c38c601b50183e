#!/usr/bin/env python3
# Spare reach fault

# Usage: python3 tests/cases/spare_reach_fault.py DEF OUT_DEF [--group NAME] [--radius UM] [--remove]
# Copies a placed DEF and moves one spare group, with every other spare group
# whose cells lie within the radius of it, into the die's south-west corner
# (or removes them with --remove). The cells around the old spot then have
# no spare cell in reach, and make check-spares DEF=OUT_DEF must fail.
import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("output")
parser.add_argument("--group", default="g_spare_core[3]")
parser.add_argument("--radius", type=float, default=400.0)
parser.add_argument("--remove", action="store_true")
args = parser.parse_args()

text = open(args.layout).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if units is None or die is None or section is None:
    print(f"fault: {args.layout} has no units, die area or components")
    sys.exit(1)
dbu = int(units.group(1))

# Find the spare groups and their cells
statement = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?;\s*$", re.M | re.S)
place = re.compile(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
group_name = re.compile(r"^(g_spare\w*\[\d+\])\.u_group\.")
cells = {}
for match in statement.finditer(section.group(1)):
    name = match.group(1).replace("\\", "")
    found = group_name.match(name)
    spot = place.search(match.group(0))
    if found and spot:
        cells.setdefault(found.group(1), []).append((match.start(), match.end(), int(spot.group(2)), int(spot.group(3))))
if args.group not in cells:
    print(f"fault: no placed spare group {args.group} in {args.layout}")
    sys.exit(1)
print(f"fault: {len(cells)} spare groups in {args.layout}")


def center(entries):
    return (sum(e[2] for e in entries) / len(entries) / dbu, sum(e[3] for e in entries) / len(entries) / dbu)


# Take the group and its neighbours
x0, y0 = center(cells[args.group])
chosen = sorted(name for name, entries in cells.items()
                if math.hypot(center(entries)[0] - x0, center(entries)[1] - y0) <= args.radius)
print(f"fault: {len(chosen)} groups within {args.radius:.0f} um of {args.group} at ({x0:.1f}, {y0:.1f}): {', '.join(chosen)}")

# Move or remove their cells
# A removed cell's pins are also taken off the nets.
edits = sorted((entry for name in chosen for entry in cells[name]), reverse=True)
body = section.group(1)
removed = set()
corner = (int(die.group(1)), int(die.group(2)))
for start, end, x, y in edits:
    if args.remove:
        removed.add(statement.match(body, start).group(1))
        body = body[:start] + body[end:].lstrip("\n")
    else:
        moved = place.sub(lambda m: f"+ {m.group(1)} ( {corner[0]} {corner[1]} )", body[start:end], count=1)
        body = body[:start] + moved + body[end:]
count = len(statement.findall(body))
body_start, body_end = section.span(1)
text = text[:body_start] + body + text[body_end:]
text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count} ;", text, count=1, flags=re.M)
if removed:
    pin = re.compile(r"\(\s*(\S+)\s+\S+\s*\)\s?")
    for kind in ("SPECIALNETS", "NETS"):
        nets = re.search(rf"^{kind} \d+ ;\n(.*?)^END {kind}", text, re.M | re.S)
        if nets is not None:
            kept = pin.sub(lambda m: "" if m.group(1) in removed else m.group(0), nets.group(1))
            text = text[:nets.start(1)] + kept + text[nets.end(1):]
open(args.output, "w").write(text)
action = "removed" if args.remove else f"moved to ({corner[0] / dbu:.1f}, {corner[1] / dbu:.1f})"
print(f"fault: {len(edits)} cells of {len(chosen)} groups {action}, written to {args.output}")
