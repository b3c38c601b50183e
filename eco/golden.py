#!/usr/bin/env python3
"""Reference netlist of a metal-only change"""

# Release 1.3's synthesized netlist with release 1.3.1's change made in it
# as the metal-only stage made it in the layout: the spares that the stage
# took (its spares.txt) wired as there, and the change file's pin moves.
# Each net of the layout that the change reads is replaced by the
# synthesized net of the same function, found by simulating both netlists
# on the same random register values, with an inverter where only the
# complement exists. Names alone do not serve: the layout's repair put
# inverter pairs on some nets, so that a net keeps its name and driver but
# carries the complement. The sign-off command's equivalence check then
# compares the changed layout with a netlist of the same structure, and make
# the sign-off command's rtl check compares the layout with release 1.3.1's
# RTL as well.

import argparse
import random
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);[ \t]*\n?", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]+)?\)")
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}


def plain(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3)) if net}
        instances[plain(match.group(2))] = {"master": match.group(1), "pins": pins, "span": match.span()}
    if not instances:
        sys.exit(f"golden: no instance in {path}")
    drivers = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if pin in OUTPUTS:
                drivers[net] = name
    return text, instances, drivers


def read_functions(path):
    # output functions of the Liberty cells, as Python expressions
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return functions


class Simulation:
    """Combinational values of a netlist over random register values"""

    WIDTH = 2048

    def __init__(self, instances, drivers, functions):
        self.instances = instances
        self.drivers = drivers
        self.functions = functions
        self.mask = (1 << self.WIDTH) - 1
        self.values = {}

    def source(self, net):
        # The same random value for a net of the same name in either netlist.
        # Address bits favour the first 32 words, so that the decode of one
        # register address is not almost always zero.
        address = re.fullmatch(r"u_bridge\.cfg_addr\[(\d+)\]", net)
        if address is None:
            return random.Random(net).getrandbits(self.WIDTH)
        draw = random.Random("cfg_addr")
        value = 0
        for bit in range(self.WIDTH):
            word = draw.randrange(32) if draw.random() < 0.8 else draw.randrange(1024)
            value |= ((word >> (int(address.group(1)) - 2)) & 1) << bit
        return value

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            name = self.drivers.get(current)
            instance = self.instances.get(name)
            master = instance["master"] if instance else ""
            function = self.functions.get(master, {})
            if master == "sg13g2_tielo":
                self.values[current] = 0
            elif master == "sg13g2_tiehi":
                self.values[current] = self.mask
            elif not function or master.startswith(("sg13g2_sdf", "sg13g2_dfr", "sg13g2_slgcp", "RM_")):
                self.values[current] = self.source(current)
            else:
                inputs = {pin: net for pin, net in instance["pins"].items() if pin not in function}
                missing = [net for net in inputs.values() if net not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                values = {pin: self.values[net] for pin, net in inputs.items()}
                for pin, expression in function.items():
                    if pin in instance["pins"]:
                        self.values[instance["pins"][pin]] = eval(expression, {}, values) & self.mask
            stack.pop()
        return self.values[net]


def read_change(path):
    # the pin moves of the change file, as instance, pin and net
    moves = []
    for line in open(path):
        match = re.match(r"\s*move_pin\s+\{?([^\s{}]+)/(\w+)\}?\s+\{?([^\s{}]+)\}?\s*$", line)
        if match:
            moves.append(match.groups())
    return moves


def read_spares(path):
    rows = []
    for line in open(path):
        words = line.split()
        if len(words) < 7 or not words[1].startswith("g_spare"):
            continue
        nets = dict(word.split("=", 1) for word in words[6:] if "=" in word)
        rows.append({"change": words[0], "spare": words[1], "master": words[2], "nets": nets})
    if not rows:
        sys.exit(f"golden: no spare in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="release 1.3's synthesized netlist")
    parser.add_argument("--layout", required=True, help="the changed layout's netlist")
    parser.add_argument("--spares", required=True, help="spares.txt of the metal-only stage")
    parser.add_argument("--change", required=True, help="the change file")
    parser.add_argument("--liberty", required=True, help="Liberty of the cells, for their functions")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read both netlists and the change
    synth_text, synth, synth_drivers = read_netlist(args.synth)
    _, layout, layout_drivers = read_netlist(args.layout)
    rows = read_spares(args.spares)
    moves = read_change(args.change)
    new_nets = set()
    for row in rows:
        if "gate" in row["nets"]:
            continue
        for pin, net in row["nets"].items():
            if pin in OUTPUTS and layout_drivers.get(net) != row["spare"]:
                sys.exit(f"golden: net {net} of {row['change']} is not driven by {row['spare']} in {args.layout}")
            if pin in OUTPUTS and net not in synth_drivers:
                new_nets.add(net)

    # Take a layout net back to a synthesized one
    # A taken flop's output name stands for its Q net.
    inverters = {}
    flop_outputs = {row["nets"]["Q"]: row["spare"] for row in rows if "gate" in row["nets"]}

    functions = read_functions(args.liberty)
    layout_simulation = Simulation(layout, layout_drivers, functions)
    synth_simulation = Simulation(synth, synth_drivers, functions)

    def synth_net(net):
        # Walk back through the layout's buffers and inverters, and take the
        # first net of the synthesized netlist that carries the layout net's
        # function or its complement.
        if net in flop_outputs:
            return synth[flop_outputs[net]]["pins"]["Q"]
        if net in new_nets:
            return net
        wanted = layout_simulation.value(net)
        complement = wanted ^ layout_simulation.mask
        current = net
        for _ in range(64):
            if current in synth_drivers or current in synth_text:
                value = synth_simulation.value(current)
                if value == wanted:
                    return current
                if value == complement:
                    if current not in inverters:
                        inverters[current] = f"golden_{re.sub(r'[^A-Za-z0-9_]', '_', current)}_n"
                    return inverters[current]
            driver = layout_drivers.get(current)
            pins = layout[driver]["pins"] if driver else {}
            if not driver or not layout[driver]["master"].startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")):
                break
            current = pins["A"]
        sys.exit(f"golden: no net of {args.synth} behind {net} carries its function or its complement")

    # Collect the new connections, instance by instance
    edits = {}

    def connect(instance, pin, net):
        if instance not in synth:
            sys.exit(f"golden: {instance} is not in {args.synth}")
        edits.setdefault(instance, {})[pin] = net

    for row in rows:
        nets = dict(row["nets"])
        if row["master"].startswith("sg13g2_sdfrbp"):
            # the flop's D and its gate's enable; Q keeps its net
            connect(row["spare"], "D", synth_net(nets["D"]))
            connect(nets["gate"], "GATE", synth_net(nets["GATE"]))
            continue
        for pin, net in nets.items():
            connect(row["spare"], pin, net if pin in OUTPUTS else synth_net(net))
    for instance, pin, net in moves:
        connect(instance, pin, synth_net(net))

    # Write the netlist with the edited instances and the added inverters
    pieces = []
    last = 0
    for name, instance in sorted(synth.items(), key=lambda item: item[1]["span"][0]):
        if name not in edits:
            continue
        start, end = instance["span"]
        pins = dict(instance["pins"])
        pins.update(edits[name])
        body = ",\n".join(f"    .{pin}({escaped(net)})" for pin, net in sorted(pins.items()))
        pieces.append(synth_text[last:start])
        pieces.append(f"  {instance['master']} {escaped(name)} (\n{body}\n  );\n")
        last = end
    pieces.append(synth_text[last:])
    text = "".join(pieces)
    wires = "".join(f"  wire {escaped(net)};\n" for net in sorted(new_nets | set(inverters.values())))
    cells = "".join(f"  sg13g2_inv_1 {escaped(name + '_cell')} (\n    .A({escaped(net)}),\n    .Y({escaped(name)})\n  );\n"
                    for net, name in sorted(inverters.items()))
    first = INSTANCE.search(text).start()
    end = text.rindex("endmodule")
    text = text[:first] + wires + text[first:end] + cells + text[end:]
    open(args.output, "w").write(text)
    print(f"golden: {len(edits)} instances rewired, {len(new_nets)} nets added, {len(inverters)} inverters added, "
          f"wrote {args.output}")


if __name__ == "__main__":
    main()
