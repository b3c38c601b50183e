#!/usr/bin/env python3
"""Golden netlist of a functional ECO"""

# Release 1.0's synthesized netlist with the changed cones of the new
# synthesis put in. Cones are compared as eco/cones.py compares them for the
# layout, here against the synthesized netlist, so that logic outside the
# change keeps release 1.0's structure.

import re
import sys

import cones

CONSTANTS = ("1'b0", "1'h0", "1'b1", "1'h1")
BUS = re.compile(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)")


def verilog_name(name, ports):
    if name in CONSTANTS or name in ports or re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def bus_nets(text, master, directions):
    """Nets on bus pins, which the cone reader leaves out, by direction"""
    found = {"INPUT": set(), "OUTPUT": set()}
    for pin, nets in BUS.findall(text):
        direction = directions[master].get(pin, "INPUT")
        for net in nets.split(","):
            net = cones.plain(net)
            if net and net not in CONSTANTS:
                found["OUTPUT" if direction == "OUTPUT" else "INPUT"].add(net)
    return found


def connect(text, pin, net, ports):
    """An instance's text with one pin connected to another net"""
    written = f".{pin}({verilog_name(net, ports)})"
    pattern = re.compile(r"\." + pin + r"\s*\((\\\S+\s|[^()\s]+)?\s*\)")
    if pattern.search(text):
        return pattern.sub(lambda _: written, text, count=1)
    end = text.rindex(")")
    return text[:end].rstrip() + f",\n    {written}\n  " + text[end:]


def instance(master, name, connections, ports):
    pins = [f"    .{pin}({verilog_name(net, ports)})" for pin, net in sorted(connections.items())]
    return f"  {master} {verilog_name(name, ports)} (\n" + ",\n".join(pins) + "\n  );"


def main():
    parser = cones.cell_arguments()
    parser.add_argument("--before", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--after", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = cones.read_lef_directions(args.lef)
    functions = cones.read_liberty_functions(args.liberty)
    before = cones.Netlist(args.before, directions)
    after = cones.Netlist(args.after, directions)
    hasher = cones.Signatures(functions, args.bits)
    memo_before = {}
    memo_after = {}
    ports = before.inputs | before.outputs
    if ports != after.inputs | after.outputs:
        sys.exit("golden: the two netlists have different ports")

    # Compare every cone root of the new netlist with release 1.0's
    # An added register gets its clock and reset from its own cones here,
    # since no layout step connects them.
    changed, added, roots_after = cones.compare(before, after, directions, hasher, memo_before, memo_after)
    reuse = cones.reusable(before, after, directions, hasher, memo_before, memo_after)
    cells = cones.patch_cells(after, directions, roots_after, changed, reuse)
    print(f"golden: {len(changed)} changed roots, {len(added)} added registers, {len(cells)} cells from the new netlist")
    for key in changed:
        if key[0] == "port":
            sys.exit(f"golden: output port {key[1]} changed, which this script does not handle")
        if key[0] not in added and key[1] not in directions[before.cells[key[0]][0]]:
            sys.exit(f"golden: {key[0]} has no pin {key[1]} in release 1.0's netlist")

    # Collect the nets in use, bus pins of the macros included
    golden = {name: (master, dict(connections)) for name, (master, connections) in before.cells.items()}
    texts = {name: before.text[start:end].strip("\n") for name, (start, end) in before.spans.items()}
    bus_loads = {}
    bus_drivers = set()
    for name, (master, _) in before.cells.items():
        if "{" in texts[name]:
            found = bus_nets(texts[name], master, directions)
            bus_drivers |= found["OUTPUT"]
            for net in found["INPUT"]:
                bus_loads.setdefault(net, set()).add(name)
    nets_before = set(before.driver) | set(before.loads) | bus_drivers | set(bus_loads)

    # Name each net of the new cones in the golden netlist
    # A register output that release 1.0 leaves open gets a net of its own.
    reused = set()

    def golden_net(net):
        if net in CONSTANTS:
            return net
        if net in reuse:
            reused.add(reuse[net])
            return reuse[net]
        if net not in after.driver:
            if net not in before.inputs:
                sys.exit(f"golden: {net} is undriven in the new netlist and no input of release 1.0's")
            return net
        name, pin = after.driver[net]
        master, _ = after.cells[name]
        if not cones.STATEFUL.match(master):
            return args.prefix + net
        if name in added:
            return net if net not in nets_before else args.prefix + net
        connections = golden[name][1]
        if pin not in connections:
            connections[pin] = args.prefix + net
            texts[name] = connect(texts[name], pin, connections[pin], ports)
        return connections[pin]

    # Put in the added registers and the cells of the changed cones
    new_cells = {}
    for name in added + sorted(cells):
        master, connections = after.cells[name]
        golden_name = name if name in added else args.prefix + name
        if golden_name in golden:
            sys.exit(f"golden: {golden_name} is already a cell of release 1.0's netlist")
        golden[golden_name] = (master, {pin: golden_net(net) for pin, net in connections.items()})
        new_cells[golden_name] = master

    # Connect the changed roots of release 1.0's cells to their new cones
    for key in changed:
        if key[0] in added:
            continue
        net = golden_net(roots_after[key])
        golden[key[0]][1][key[1]] = net
        texts[key[0]] = connect(texts[key[0]], key[1], net, ports)

    # Remove release 1.0's cells that drive nothing any more
    # A cell that drove nothing before the change stays, so that only the
    # change removes logic.
    def load_counts(netlist):
        counts = {net: len(names) for net, names in bus_loads.items()}
        for master, connections in netlist.values():
            for pin, net in connections.items():
                if directions[master].get(pin) != "OUTPUT":
                    counts[net] = counts.get(net, 0) + 1
        return counts

    def idle(cell, counts):
        master, connections = cell
        if cones.STATEFUL.match(master):
            return False
        outputs = [net for pin, net in connections.items() if directions[master].get(pin) == "OUTPUT"]
        return all(counts.get(net, 0) == 0 and net not in before.outputs for net in outputs)

    counts_before = load_counts(before.cells)
    idle_before = {name for name, cell in before.cells.items() if idle(cell, counts_before)}
    counts = load_counts(golden)
    removed = []
    pending = sorted(name for name in before.cells if name not in idle_before)
    while pending:
        next_round = set()
        for name in pending:
            if name not in golden or not idle(golden[name], counts):
                continue
            master, connections = golden.pop(name)
            removed.append((name, master))
            for pin, net in connections.items():
                if directions[master].get(pin) != "OUTPUT":
                    counts[net] -= 1
                    if counts[net] == 0 and net in before.driver:
                        next_round.add(before.driver[net][0])
        pending = sorted(next_round - idle_before)
    print(f"golden: {len(removed)} cells of release 1.0 removed, {len(idle_before)} idle cells of release 1.0 kept")

    # Write the netlist in release 1.0's form: its header, a wire for each net
    # in use, its cells in their order and the new cells after them
    used = set(bus_drivers) | set(bus_loads)
    for master, connections in golden.values():
        used.update(connections.values())
    used -= ports | set(CONSTANTS)
    header_end = re.search(r"^\s*wire\s", before.text, re.M).start()
    wires = [cones.plain(name) for name in re.findall(r"^\s*wire\s+(\\\S+\s|\w+)\s*;", before.text, re.M)]
    declared = set(wires)
    wires = [net for net in wires if net in used] + sorted(used - declared)
    header = before.text[:header_end]
    if header.startswith("/*"):
        header = header[header.index("*/") + 2:].lstrip("\n")
    with open(args.output, "w") as out:
        out.write(f"/* generated by eco/golden.py from {args.before} and {args.after} */\n")
        out.write(header)
        for net in wires:
            out.write(f"  wire {verilog_name(net, ports)};\n")
        for name in sorted(before.spans, key=lambda name: before.spans[name][0]):
            if name in golden:
                out.write(texts[name] + "\n")
        for name in new_cells:
            master, connections = golden[name]
            out.write(instance(master, name, connections, ports) + "\n")
        out.write("endmodule\n")

    # Check the written netlist: it reads back, and every root has the new
    # netlist's word, with no register missing
    # The check compares random words, and the equivalence proof in
    # eco-checks is what shows the netlist right.
    written = cones.Netlist(args.output, directions)
    memo_written = {}
    memo_check = {}
    mismatched, extra, _ = cones.compare(written, after, directions, cones.Signatures(functions, args.bits),
                                        memo_written, memo_check)
    if len(written.cells) != len(golden) or mismatched or extra:
        sys.exit(f"golden: the written netlist differs from the new one: {len(written.cells)} cells against "
                 f"{len(golden)}, roots {mismatched[:5]}, registers {extra[:5]} missing")
    print(f"golden: {args.output}: every root agrees with {args.after}")

    figures = [
        ("release 1.0 netlist", f"{len(before.cells)} cells"),
        ("new netlist", f"{len(after.cells)} cells"),
        ("golden netlist", f"{len(golden)} cells"),
        ("random words", f"{args.bits} bits"),
        ("changed roots", len(changed)),
        ("added registers", len(added)),
        ("cells from the new netlist", len(cells)),
        ("release 1.0 nets reused", len(reused)),
        ("release 1.0 cells removed", len(removed)),
    ]
    entries = ([f"root {name} {pin}" for name, pin in changed]
               + [f"added {name} {after.cells[name][0]}" for name in added]
               + [f"cell {name} {new_cells[name]}" for name in sorted(new_cells)]
               + [f"removed {name} {master}" for name, master in sorted(removed)])
    with open(args.report, "w") as out:
        out.write("# Golden netlist, generated by eco/golden.py\n")
        out.writelines(f"{label}: {value}\n" for label, value in figures)
        out.writelines(f"  {entry}\n" for entry in entries)


if __name__ == "__main__":
    main()
