#!/usr/bin/env python3
# Drop-in check against a release

# Compares the built abstract, pin table and functional clock report with a
# release. From the abstract it takes the SIZE, the outline (the OVERLAP
# obstruction), every signal pin (direction, use, and each shape with its
# layer), every supply pin and the Metal5 obstruction, whose gaps are the
# reserved tracks. The pin table is compared row by row, which covers the pin
# order. Antenna figures and the obstructions on the other layers follow the
# placed cells, so they are left out. The mean insertion of clk_core and
# clk_link at the slow and fast corners may move by INSERTION_LIMIT_PS.
#
# Usage: drop_in.py --reference DIR --views DIR --clock-report FILE [--design NAME]

import argparse
import csv
import re
import sys

RESERVED_LAYER = "Metal5"
INSERTION_CLOCKS = ("clk_core", "clk_link")
INSERTION_CORNERS = ("slow", "fast")
INSERTION_LIMIT_PS = 50
MESSAGES_PER_ITEM = 20

CLOCK_LINE = re.compile(
    r"^clock_report:\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+) registers\s+insertion (-?[0-9.]+) to (-?[0-9.]+) ns"
    r" \(mean (-?[0-9.]+)\)\s+skew (-?[0-9.]+) ns\s*$")


class Unreadable(Exception):
    pass


# Parse a LEF abstract
# Statements end in ';', and the MACRO, PIN, PORT and OBS blocks in END.
# Coordinates are kept in database units, so that equal shapes compare equal
# however the writer formats the numbers.
def lef_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path} can't be read ({error.strerror})")
    tokens = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        tokens.extend(line.replace(";", " ; ").split())
    return tokens


def read_statement(tokens, index):
    start = index
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    if index >= len(tokens):
        raise Unreadable(f"statement '{' '.join(tokens[start:start + 4])}' has no ';'")
    return tokens[start:index], index + 1


def read_geometry(tokens, index, dbu):
    shapes = []
    layer = None
    layer_options = {}
    while index < len(tokens):
        if tokens[index] == "END":
            return shapes, layer_options, index + 1
        statement, index = read_statement(tokens, index)
        keyword = statement[0]
        if keyword == "LAYER":
            layer = statement[1]
            layer_options.setdefault(layer, " ".join(statement[2:]))
        elif keyword in ("RECT", "POLYGON"):
            numbers = statement[3:] if statement[1:2] == ["MASK"] else statement[1:]
            try:
                values = [round(float(word) * dbu) for word in numbers]
            except ValueError:
                raise Unreadable(f"'{' '.join(statement)}' is not a shape")
            if keyword == "RECT":
                if len(values) != 4:
                    raise Unreadable(f"'{' '.join(statement)}' is not a rectangle")
                x0, y0, x1, y1 = values
                values = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
            shapes.append((layer, keyword, tuple(values)))
        else:
            shapes.append((layer, keyword, tuple(statement[1:])))
    raise Unreadable("a PORT or OBS block has no END")


def read_lef(path, design):
    tokens = lef_tokens(path)
    dbu = 1000
    macro = None
    index = 0
    try:
        while index < len(tokens):
            if tokens[index:index + 2] == ["DATABASE", "MICRONS"]:
                dbu = int(float(tokens[index + 2]))
                index += 3
            elif tokens[index:index + 2] == ["MACRO", design]:
                macro, index = read_macro(tokens, index + 2, design, dbu)
            else:
                index += 1
    except (Unreadable, ValueError, IndexError) as error:
        raise Unreadable(f"{path}: {error}")
    if macro is None:
        raise Unreadable(f"{path} has no macro {design}")
    macro["dbu"] = dbu
    return macro


def read_macro(tokens, index, design, dbu):
    macro = {"size": None, "pins": {}, "obstructions": [], "obstruction_options": {}}
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1:index + 2] == [design]:
            return macro, index + 2
        if word == "PIN":
            name = tokens[index + 1]
            pin, index = read_pin(tokens, index + 2, name, dbu)
            if name in macro["pins"]:
                raise Unreadable(f"pin {name} is given twice")
            macro["pins"][name] = pin
        elif word == "OBS":
            shapes, options, index = read_geometry(tokens, index + 1, dbu)
            macro["obstructions"].extend(shapes)
            for layer, text in options.items():
                macro["obstruction_options"].setdefault(layer, text)
        else:
            statement, index = read_statement(tokens, index)
            if statement[0] == "SIZE":
                if len(statement) != 4 or statement[2] != "BY":
                    raise Unreadable(f"'{' '.join(statement)}' is not a size")
                macro["size"] = (round(float(statement[1]) * dbu), round(float(statement[3]) * dbu))
    raise Unreadable(f"macro {design} has no END")


def read_pin(tokens, index, name, dbu):
    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1:index + 2] == [name]:
            return pin, index + 2
        if word == "PORT":
            shapes, _, index = read_geometry(tokens, index + 1, dbu)
            pin["shapes"].extend(shapes)
            continue
        statement, index = read_statement(tokens, index)
        if statement[0] == "DIRECTION":
            pin["direction"] = " ".join(statement[1:])
        elif statement[0] == "USE":
            pin["use"] = " ".join(statement[1:])
    raise Unreadable(f"pin {name} has no END")


# Read a pin table
def read_pin_table(path):
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        raise Unreadable(f"{path} can't be read ({error.strerror})")
    rows = list(csv.reader(lines))
    if not rows or rows[0][:1] != ["port"]:
        raise Unreadable(f"{path} has no header line beginning with 'port'")
    header = rows[0]
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            raise Unreadable(f"{path}: row {number} has {len(row)} fields, the header {len(header)}")
    return header, rows[1:]


# Read the mean insertion of each clock and corner
# Every clock and corner that the check needs must have exactly one line
# that parses.
def read_insertion(path, mode):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path} can't be read ({error.strerror})")
    means = {}
    problems = []
    for clock in INSERTION_CLOCKS:
        for corner in INSERTION_CORNERS:
            prefix = re.compile(rf"^clock_report:\s+{mode}\s+{corner}\s+{re.escape(clock)}\s")
            found = [line for line in lines if prefix.match(line)]
            if not found:
                problems.append(f"{path} has no {mode} line for {clock} at {corner}")
                continue
            if len(found) > 1:
                problems.append(f"{path} has {len(found)} {mode} lines for {clock} at {corner}")
                continue
            match = CLOCK_LINE.match(found[0])
            if not match:
                problems.append(f"{path}: can't parse '{found[0]}'")
                continue
            means[(clock, corner)] = float(match.group(7))
    return means, problems


def micrometres(values, dbu):
    return " ".join(f"{value / dbu:.3f}" for value in values)


def shape_text(shape, dbu):
    layer, kind, values = shape
    if kind in ("RECT", "POLYGON"):
        return f"{layer} {kind.lower()} {micrometres(values, dbu)}"
    return f"{layer} {kind} {' '.join(values)}"


class Check:
    def __init__(self):
        self.differences = 0

    def item(self, what, reference, built, messages):
        verdict = "same" if not messages else f"DIFFERS ({len(messages)})"
        print(f"drop-in: {what:<34} reference {reference:<30} built {built:<30} {verdict}")
        for message in messages[:MESSAGES_PER_ITEM]:
            print(f"drop-in:   {message}")
        if len(messages) > MESSAGES_PER_ITEM:
            print(f"drop-in:   and {len(messages) - MESSAGES_PER_ITEM} more in {what}")
        self.differences += len(messages)

    def unreadable(self, what, message):
        print(f"drop-in: {what:<34} not compared: {message}")
        self.differences += 1


# Compare the outline
def compare_outline(check, reference, built):
    dbu = reference["dbu"]
    messages = []
    size_text = " x ".join(f"{value / dbu:g}" for value in reference["size"] or ())
    built_size_text = " x ".join(f"{value / dbu:g}" for value in built["size"] or ())
    if reference["size"] != built["size"]:
        messages.append(f"size {built_size_text or 'missing'} um against {size_text or 'missing'} um")
    reference_outline = sorted(shape for shape in reference["obstructions"] if shape[0] == "OVERLAP")
    built_outline = sorted(shape for shape in built["obstructions"] if shape[0] == "OVERLAP")
    if reference_outline != built_outline:
        messages.append("outline (OVERLAP) " + "; ".join(shape_text(shape, dbu) for shape in built_outline)
                        + " against " + "; ".join(shape_text(shape, dbu) for shape in reference_outline))
    check.item("outline", f"{size_text} um, {len(reference_outline)} rects",
               f"{built_size_text} um, {len(built_outline)} rects", messages)


# Compare pins of one kind
# A pin whose shapes keep their count and layers but not their places has
# moved; any other change of shapes is named as such.
def compare_pins(check, what, reference, built, supply):
    dbu = reference["dbu"]

    def selected(macro):
        return {name: pin for name, pin in macro["pins"].items()
                if (pin["use"] in ("POWER", "GROUND")) == supply}

    reference_pins = selected(reference)
    built_pins = selected(built)
    messages = []
    for name in sorted(set(reference_pins) - set(built_pins)):
        messages.append(f"pin {name} missing")
    for name in sorted(set(built_pins) - set(reference_pins)):
        messages.append(f"pin {name} added")
    for name in sorted(set(reference_pins) & set(built_pins)):
        old = reference_pins[name]
        new = built_pins[name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                messages.append(f"pin {name} {field} {new[field]} against {old[field]}")
        old_shapes = sorted(old["shapes"])
        new_shapes = sorted(new["shapes"])
        if old_shapes == new_shapes:
            continue
        gone = [shape for shape in old_shapes if shape not in new_shapes]
        added = [shape for shape in new_shapes if shape not in old_shapes]
        old_layers = sorted(shape[0] for shape in old_shapes)
        new_layers = sorted(shape[0] for shape in new_shapes)
        if old_layers == new_layers:
            detail = "moved"
        elif len(old_shapes) == len(new_shapes):
            detail = "changed layer"
        else:
            detail = f"has {len(new_shapes)} shapes against {len(old_shapes)}"
        first_new = shape_text(added[0], dbu) if added else "none"
        first_old = shape_text(gone[0], dbu) if gone else "none"
        messages.append(f"pin {name} {detail}: {first_new} against {first_old}")
    shapes = sum(len(pin["shapes"]) for pin in reference_pins.values())
    built_shapes = sum(len(pin["shapes"]) for pin in built_pins.values())
    check.item(what, f"{len(reference_pins)} pins, {shapes} shapes",
               f"{len(built_pins)} pins, {built_shapes} shapes", messages)


# Compare the reserved track obstruction
def compare_reserved(check, reference, built):
    dbu = reference["dbu"]
    old = sorted(shape for shape in reference["obstructions"] if shape[0] == RESERVED_LAYER)
    new = sorted(shape for shape in built["obstructions"] if shape[0] == RESERVED_LAYER)
    messages = []
    old_rule = reference["obstruction_options"].get(RESERVED_LAYER, "")
    new_rule = built["obstruction_options"].get(RESERVED_LAYER, "")
    if old_rule != new_rule:
        messages.append(f"{RESERVED_LAYER} obstruction rule '{new_rule}' against '{old_rule}'")
    new_set = set(new)
    old_set = set(old)
    for shape in old:
        if shape not in new_set:
            messages.append(f"{RESERVED_LAYER} obstruction {micrometres(shape[2], dbu)} missing from the built abstract")
    for shape in new:
        if shape not in old_set:
            messages.append(f"{RESERVED_LAYER} obstruction {micrometres(shape[2], dbu)} not in the reference")
    check.item(f"{RESERVED_LAYER} reserved track obstruction", f"{len(old)} rects", f"{len(new)} rects", messages)


# Compare the pin tables row by row
def compare_pin_tables(check, reference, built):
    old_header, old_rows = reference
    new_header, new_rows = built
    messages = []
    if old_header != new_header:
        messages.append(f"pin table columns {','.join(new_header)} against {','.join(old_header)}")
    else:
        old_names = [row[0] for row in old_rows]
        new_names = [row[0] for row in new_rows]
        if old_names != new_names:
            first = next((i for i, (a, b) in enumerate(zip(old_names, new_names)) if a != b),
                         min(len(old_names), len(new_names)))
            shown_new = new_names[first] if first < len(new_names) else "the end"
            shown_old = old_names[first] if first < len(old_names) else "the end"
            messages.append(f"pin order differs from row {first + 1}: {shown_new} against {shown_old}"
                            f" ({len(new_names)} rows against {len(old_names)})")
        for number, (old, new) in enumerate(zip(old_rows, new_rows), start=1):
            if old[0] == new[0] and old != new:
                fields = [f"{column} {b} against {a}" for column, a, b in zip(old_header[1:], old[1:], new[1:])
                          if a != b]
                messages.append(f"pin table row {number} {old[0]}: {', '.join(fields)}")
    check.item("pin order", f"{len(old_rows)} rows", f"{len(new_rows)} rows", messages)


# Compare the mean insertion delays
def compare_insertion(check, reference, built):
    for clock in INSERTION_CLOCKS:
        for corner in INSERTION_CORNERS:
            what = f"{clock} {corner} mean insertion"
            old = reference.get((clock, corner))
            new = built.get((clock, corner))
            if old is None or new is None:
                continue
            shift = round((new - old) * 1000)
            messages = []
            if abs(shift) > INSERTION_LIMIT_PS:
                messages.append(f"{what} {new:.3f} ns against {old:.3f} ns ({shift:+d} ps, limit {INSERTION_LIMIT_PS} ps)")
            check.item(what, f"{old:.3f} ns", f"{new:.3f} ns ({shift:+d} ps)", messages)


def main():
    parser = argparse.ArgumentParser(description="Compare a build's views and clock report with a release")
    parser.add_argument("--design", default="merger")
    parser.add_argument("--reference", required=True, help="folder of the released views")
    parser.add_argument("--views", required=True, help="folder of the built views")
    parser.add_argument("--clock-report", required=True, help="the build's functional clock report")
    arguments = parser.parse_args()
    design = arguments.design
    reference_clock_report = f"{arguments.reference}/{design}_clock_report.txt"
    print(f"drop-in: {arguments.views} and {arguments.clock_report} against {arguments.reference}")
    check = Check()

    # Read and compare the abstracts
    try:
        reference_lef = read_lef(f"{arguments.reference}/{design}.lef", design)
        built_lef = read_lef(f"{arguments.views}/{design}.lef", design)
    except Unreadable as error:
        check.unreadable("abstract", str(error))
    else:
        if reference_lef["dbu"] != built_lef["dbu"]:
            check.unreadable("abstract", f"database units {built_lef['dbu']} against {reference_lef['dbu']}")
        else:
            compare_outline(check, reference_lef, built_lef)
            compare_pins(check, "signal pins", reference_lef, built_lef, supply=False)
            compare_pins(check, "supply pins", reference_lef, built_lef, supply=True)
            compare_reserved(check, reference_lef, built_lef)

    # Read and compare the pin tables
    try:
        reference_table = read_pin_table(f"{arguments.reference}/{design}_pins.csv")
        built_table = read_pin_table(f"{arguments.views}/{design}_pins.csv")
    except Unreadable as error:
        check.unreadable("pin order", str(error))
    else:
        compare_pin_tables(check, reference_table, built_table)

    # Read and compare the clock reports
    means = []
    for path in (reference_clock_report, arguments.clock_report):
        try:
            found, problems = read_insertion(path, "func")
        except Unreadable as error:
            found, problems = {}, [str(error)]
        for problem in problems:
            check.unreadable("mean insertion", problem)
        means.append(found)
    compare_insertion(check, *means)

    if check.differences == 0:
        print("drop-in: PASS")
        return 0
    plural = "difference" if check.differences == 1 else "differences"
    print(f"drop-in: FAIL ({check.differences} {plural})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
