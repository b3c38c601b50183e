#!/usr/bin/env python3
"""Functional patch from two synthesized netlists"""

# The registers, clock gates, macros and output ports of the new netlist
# whose input logic differs from the frozen netlist are found by hashing each
# cone back to register outputs, ports and constants by random simulation,
# since synthesis restructures logic far from a change. The cones that differ
# are written as a patch in Tcl for the layout's ECO stage.

import argparse
import hashlib
import re
import sys

STATEFUL = re.compile(r"^sg13g2_(s?dfrbpq?|s?dfrbp|dllrq|dlhq|dlhr|dlhrq|dllr|lgcp|slgcp|sdfbbp)_\d+$|^RM_")
TIES = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.spans = {}
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        self.text = text
        start = text.index(");") + 2
        body = text[start:]
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(low, high + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\s", body, re.M):
            sys.exit(f"cones: {path} holds assign statements, which this reader does not take")
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            if master not in directions:
                sys.exit(f"cones: {path}: cell {master} is not in the LEF files")
            name = plain(name)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", pins):
                if net:
                    connections[pin] = plain(net)
            self.cells[name] = (master, connections)
            self.spans[name] = (start + match.start(), start + match.end())
            for pin, net in connections.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        print(f"cones: {path}: {len(self.cells)} cells, {len(self.inputs)} inputs, {len(self.outputs)} outputs")


class Signatures:
    """Random simulation of both netlists from equal leaf values"""

    # Every register output, port and undriven net gets the same random word in
    # both netlists, named by what it is. Cones whose words differ compute
    # different functions. Equal words make equal functions very likely, and
    # the equivalence check of the patched layout proves them.

    def __init__(self, functions, bits):
        self.functions = functions
        self.bits = bits
        self.mask = (1 << bits) - 1

    def leaf(self, *key):
        digest = hashlib.sha256(repr(key).encode()).digest()
        word = 0
        counter = 0
        while word.bit_length() < self.bits:
            word = (word << 256) | int.from_bytes(hashlib.sha256(digest + bytes([counter])).digest(), "big")
            counter += 1
        return word & self.mask

    def net(self, netlist, net, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            value, pending = self.value(netlist, top, memo)
            if pending:
                stack.extend(pending)
                continue
            memo[top] = value
            stack.pop()
        return memo[net]

    def value(self, netlist, net, memo):
        if net in ("1'b0", "1'h0"):
            return 0, []
        if net in ("1'b1", "1'h1"):
            return self.mask, []
        if net not in netlist.driver:
            return (self.leaf("port", net) if net in netlist.inputs else 0), []
        name, pin = netlist.driver[net]
        master, connections = netlist.cells[name]
        if STATEFUL.match(master):
            return self.leaf("state", name, pin), []
        if master in TIES:
            return (self.mask if TIES[master] else 0), []
        function = self.functions.get(master, {}).get(pin)
        if function is None:
            sys.exit(f"cones: no function for {master} pin {pin}")
        inputs = {p: n for p, n in connections.items() if p != pin}
        pending = [n for n in inputs.values() if n not in memo]
        if pending:
            return None, pending
        names = {p: memo[n] for p, n in inputs.items()}
        return eval(function, {}, names) & self.mask, []


def read_liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = compile(text, f"{cell}.{pin}", "eval")
    return functions


def roots(netlist, directions):
    found = {}
    for name, (master, connections) in netlist.cells.items():
        if not STATEFUL.match(master):
            continue
        for pin, net in connections.items():
            if directions[master].get(pin) == "INPUT":
                found[(name, pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def cone(netlist, directions, net, cells, reuse):
    """The cells of a cone of the new netlist, cut where the layout already has a net"""
    stack = [net]
    seen = set()
    while stack:
        top = stack.pop()
        if top in seen or top not in netlist.driver or top in reuse:
            continue
        seen.add(top)
        name, _ = netlist.driver[top]
        master, connections = netlist.cells[name]
        if STATEFUL.match(master):
            continue
        cells.add(name)
        for pin, input_net in connections.items():
            if directions[master].get(pin) == "INPUT":
                stack.append(input_net)


def reads_added(netlist, directions, net, before):
    """Whether a cone reads a register that the frozen netlist lacks"""

    # A register that only rare inputs make visible, such as a new status bit
    # behind an address decode, may escape the random words.
    stack = [net]
    seen = set()
    while stack:
        top = stack.pop()
        if top in seen or top not in netlist.driver:
            continue
        seen.add(top)
        name, _ = netlist.driver[top]
        master, connections = netlist.cells[name]
        if STATEFUL.match(master):
            if name not in before.cells:
                return True
            continue
        for pin, input_net in connections.items():
            if directions[master].get(pin) == "INPUT":
                stack.append(input_net)
    return False


def tcl_word(text):
    return "{" + text + "}"


def compare(before, after, directions, hasher, memo_before, memo_after, ignored=()):
    """Roots of the new netlist whose cones differ, and the registers that it adds"""

    # Scan pins and the scan outputs exist only in the layout and are left out.
    roots_before = roots(before, directions)
    roots_after = roots(after, directions)
    changed = []
    for key in sorted(roots_after):
        if key[0] == "port" and any(pattern.fullmatch(key[1]) for pattern in ignored):
            continue
        if key not in roots_before:
            changed.append(key)
            continue
        if hasher.net(after, roots_after[key], memo_after) != hasher.net(before, roots_before[key], memo_before):
            changed.append(key)
            continue
        if reads_added(after, directions, roots_after[key], before):
            changed.append(key)
    added = sorted(name for name, (master, _) in after.cells.items()
                   if STATEFUL.match(master) and name not in before.cells)
    removed = sorted(name for name, (master, _) in before.cells.items()
                     if STATEFUL.match(master) and name not in after.cells and not master.startswith("sg13g2_dll"))
    if removed:
        sys.exit(f"cones: registers removed by the change, which this patch does not handle: {removed[:5]}")
    return changed, added, roots_after


def reusable(before, after, directions, hasher, memo_before, memo_after):
    """Nets of the new netlist mapped to nets of the frozen one with the same word"""

    # Index the frozen netlist's nets by their words
    # A word with few ones or few zeros is left out, because a rare function
    # can share it with a different one.
    for net in list(before.driver):
        hasher.net(before, net, memo_before)
    usable = {}
    least = 16
    for net, word in memo_before.items():
        if net not in before.driver:
            continue
        ones = bin(word).count("1")
        if ones < least or ones > hasher.bits - least:
            continue
        name, _ = before.driver[net]
        master, _ = before.cells[name]
        if STATEFUL.match(master):
            continue
        usable.setdefault(word, net)

    # A net that reads an added register is never reused: the frozen netlist
    # has no such function, and a rare condition, such as an address decode,
    # can hide the register from every random word.
    reuse = {}
    for net in after.driver:
        if net in after.outputs:
            continue
        name, _ = after.driver[net]
        if STATEFUL.match(after.cells[name][0]):
            continue
        word = hasher.net(after, net, memo_after)
        if word in usable and not reads_added(after, directions, net, before):
            reuse[net] = usable[word]
    return reuse


def patch_roots(changed, added):
    """Changed roots that get a cone, which leaves out an added register's clock and reset"""
    return [key for key in changed if not (key[0] in added and key[1] in ("CLK", "RESET_B"))]


def patch_cells(after, directions, roots_after, roots_written, reuse):
    """The new netlist's cells of the changed cones, cut at reused nets"""
    cells = set()
    for key in roots_written:
        cone(after, directions, roots_after[key], cells, reuse)
    return cells


def cell_arguments():
    """A parser with the options of the cell views and the random words"""
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--bits", type=int, default=4096)
    return parser


def main():
    parser = cell_arguments()
    parser.add_argument("--layout", required=True, help="netlist of the frozen layout")
    parser.add_argument("--after", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--ignore", action="append", default=[], help="output ports that the layout rewires")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    layout = Netlist(args.layout, directions)
    after = Netlist(args.after, directions)
    hasher = Signatures(read_liberty_functions(args.liberty), args.bits)
    memo_layout = {}
    memo_after = {}
    ignored = [re.compile(pattern) for pattern in args.ignore]

    # Compare every cone root of the new netlist with the layout's
    changed, added, roots_after = compare(layout, after, directions, hasher, memo_layout, memo_after, ignored)

    # Take the new logic of the changed roots, and reuse a net of the layout
    # wherever one computes the same word
    reuse = reusable(layout, after, directions, hasher, memo_layout, memo_after)
    roots_written = patch_roots(changed, added)
    cells = patch_cells(after, directions, roots_after, roots_written, reuse)

    # Find, for each added register, the layout's registers that share its clock and reset
    siblings = {}
    for name in added:
        master, connections = after.cells[name]
        clock = hasher.net(after, connections["CLK"], memo_after)
        reset = hasher.net(after, connections.get("RESET_B", "1'b1"), memo_after)
        siblings[name] = sorted(
            other for other, (other_master, other_connections) in layout.cells.items()
            if re.match(r"^sg13g2_s?dfrbpq", other_master)
            and hasher.net(layout, other_connections["CLK"], memo_layout) == clock
            and hasher.net(layout, other_connections.get("RESET_B", "1'b1"), memo_layout) == reset)
        if not siblings[name]:
            sys.exit(f"cones: no register of the layout shares the clock and reset of {name}")

    # Name each net of the patch by what drives it
    def net_ref(net):
        if net in ("1'b0", "1'h0"):
            return ("const", "0")
        if net in ("1'b1", "1'h1"):
            return ("const", "1")
        if net in reuse:
            return ("layout", reuse[net])
        if net not in after.driver:
            return ("port", net)
        name, pin = after.driver[net]
        master, _ = after.cells[name]
        if STATEFUL.match(master):
            return ("state", f"{name} {pin}")
        return ("new", args.prefix + net)

    with open(args.patch, "w") as out:
        out.write("# Functional patch, generated by eco/cones.py; do not edit\n")
        out.write("set eco_added_registers [list \\\n")
        for name in added:
            master, _ = after.cells[name]
            out.write(f"  [list {tcl_word(name)} {master}] \\\n")
        out.write("]\n")
        out.write("set eco_cells [list \\\n")
        for name in sorted(cells):
            master, _ = after.cells[name]
            out.write(f"  [list {tcl_word(args.prefix + name)} {master}] \\\n")
        out.write("]\n")
        out.write("# cell pin kind reference, where kind is new, layout, state, port or const\n")
        out.write("set eco_pins [list \\\n")
        for name in sorted(cells):
            master, connections = after.cells[name]
            for pin, net in sorted(connections.items()):
                kind, ref = net_ref(net)
                out.write(f"  [list {tcl_word(args.prefix + name)} {pin} {kind} {tcl_word(ref)}] \\\n")
        out.write("]\n")
        out.write("# root pin kind reference\n")
        out.write("set eco_roots [list \\\n")
        for key in roots_written:
            kind, ref = net_ref(roots_after[key])
            out.write(f"  [list {tcl_word(key[0])} {key[1]} {kind} {tcl_word(ref)}] \\\n")
        out.write("]\n")
        out.write("set eco_siblings [dict create \\\n")
        for name in added:
            out.write(f"  {tcl_word(name)} [list {' '.join(tcl_word(s) for s in siblings[name])}] \\\n")
        out.write("]\n")

    reused = sorted({reuse[net] for name in cells for net in after.cells[name][1].values() if net in reuse}
                    | {reuse[roots_after[key]] for key in roots_written if roots_after[key] in reuse})
    with open(args.report, "w") as out:
        out.write("# Cone comparison, generated by eco/cones.py\n")
        out.write(f"layout netlist: {len(layout.cells)} cells\n")
        out.write(f"new netlist: {len(after.cells)} cells\n")
        out.write(f"random words: {args.bits} bits\n")
        out.write(f"changed roots: {len(changed)}\n")
        out.write(f"added registers: {len(added)}\n")
        out.write(f"cells in the patch: {len(cells)}\n")
        out.write(f"layout nets reused: {len(reused)}\n")
        for key in changed:
            out.write(f"  root {key[0]} {key[1]}\n")
        for name in added:
            out.write(f"  added {name} ({len(siblings[name])} layout registers share its clock and reset)\n")
        for name in sorted(cells):
            out.write(f"  cell {args.prefix + name} {after.cells[name][0]}\n")
        for net in reused:
            out.write(f"  reused {net}\n")
    print(f"cones: {len(changed)} changed roots, {len(added)} added registers, {len(cells)} cells in the patch, "
          f"{len(reused)} layout nets reused")


if __name__ == "__main__":
    main()
