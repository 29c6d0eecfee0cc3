"""Functional patch of a routed layout from a resynthesized netlist.

The fan-in cones of the changed registers are copied whole from the new netlist, up to register,
macro and tie outputs and ports. Gate and net names of the layout are not matched, because
timing repair there reuses them for logic of another polarity.

usage: eco_cones.py NEW.v LAYOUT.v REGISTERS LEF... > PATCH
REGISTERS holds one instance name a line. The patch is read by flow/eco_patch.tcl and holds Tcl lists:
    net NAME new | cell INST PIN | port NAME | tie 0|1
    cell NAME MASTER PIN NET ...
    register INST PIN NET
    sweep INST REGISTER..., for each layout cell that the patch leaves without a load
    figure NAME VALUE
"""

import re
import sys

token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\S")


def read_directions(lef_paths):
    directions = {}
    blocks = set()
    for path in lef_paths:
        master = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions, blocks


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        with open(path) as file:
            text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.read_ports(words[0], words[1])
            elif words[0] in ("module", "wire", "endmodule", "assign"):
                if words[0] == "assign":
                    raise SystemExit(f"eco_cones: assign in {path}")
                continue
            else:
                self.read_cell(statement)

    def read_ports(self, direction, text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text, re.S)
        names = (match.group(3) if match else text).replace(",", " ").split()
        for name in names:
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def read_cell(self, statement):
        tokens = token_pattern.findall(statement)
        master, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        position = 2
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                end = tokens.index(")", position)
                if tokens[position + 3] == "{":
                    end = tokens.index("}", position)
                    bits = [net.lstrip("\\") for net in tokens[position + 4:end] if net != ","]
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                    end = tokens.index(")", end)
                else:
                    inside = tokens[position + 3:end]
                    if inside:
                        pins[pin] = "".join(inside).lstrip("\\")
                position = end + 1
            else:
                position += 1
        self.cells[name] = (master, pins)


class View:
    """Drivers and cell kinds of one netlist."""

    def __init__(self, netlist, directions, blocks):
        self.netlist = netlist
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                direction = directions.get((master, pin))
                if direction is None:
                    raise SystemExit(f"eco_cones: no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.blocks = blocks

    def kind(self, cell):
        master = self.netlist.cells[cell][0]
        if master in self.blocks:
            return "macro"
        if master.startswith("TIE"):
            return "tie"
        if re.match(r"(DFF|SDF|DHL|DLL|ICG)", master):
            return "register"
        return "logic"

    def inputs(self, cell):
        master, pins = self.netlist.cells[cell]
        return {pin: net for pin, net in pins.items() if self.directions[(master, pin)] != "OUTPUT"}


def tcl(*words):
    return " ".join("{" + word + "}" if re.search(r"[\s\[\]$\\{}\"]", word) else word for word in words)


def main():
    new_path, layout_path, register_path, *lef_paths = sys.argv[1:]
    directions, blocks = read_directions(lef_paths)
    new = View(Netlist(new_path), directions, blocks)
    layout = View(Netlist(layout_path), directions, blocks)
    with open(register_path) as file:
        registers = [line.strip() for line in file if line.strip() and not line.startswith("#")]

    # each cone, back from the register's data pin to registers, macros, ties and ports
    lines = []
    leaves = {}
    copied = {}
    new_nets = set()
    stack = []
    for register in registers:
        if register not in new.netlist.cells or register not in layout.netlist.cells:
            raise SystemExit(f"eco_cones: register {register} is missing from a netlist")
        stack.append(new.netlist.cells[register][1]["D"])
    while stack:
        net = stack.pop()
        if net in leaves or net in new_nets:
            continue
        if net not in new.driver:
            if new.netlist.ports.get(net) != "input":
                raise SystemExit(f"eco_cones: undriven net {net} in the new netlist")
            leaves[net] = ("port", net)
            continue
        cell, pin = new.driver[net]
        kind = new.kind(cell)
        if kind == "tie":
            leaves[net] = ("tie", "1" if new.netlist.cells[cell][0].startswith("TIEHI") else "0")
            continue
        if kind in ("register", "macro"):
            if cell not in layout.netlist.cells:
                raise SystemExit(f"eco_cones: {cell} is not in the layout")
            leaves[net] = ("cell", cell, pin)
            continue
        new_nets.add(net)
        copied[cell] = new.netlist.cells[cell]
        stack.extend(new.inputs(cell).values())

    # new cells and nets get names of their own, since both syntheses number from the same start
    def renamed(kind, name):
        return f"eco_{kind}_" + re.sub(r"\W", "_", name).strip("_")

    names = {net: renamed("net", net) for net in new_nets}
    names.update({net: net for net in leaves})
    for net in sorted(new_nets):
        lines.append(tcl("net", names[net], "new"))
    for net, leaf in sorted(leaves.items()):
        lines.append(tcl("net", names[net], *leaf))
    for cell, (master, pins) in sorted(copied.items()):
        words = []
        for pin, net in sorted(pins.items()):
            if net in names:
                words += [pin, names[net]]
        lines.append(tcl("cell", renamed("cell", cell), master, *words))
    for register in registers:
        lines.append(tcl("register", register, "D", names[new.netlist.cells[register][1]["D"]]))

    # cells of the layout that lose their last load once the data pins move
    gone = set()
    lost_pins = {}
    dropped = [(layout.netlist.cells[register][1]["D"], (register, "D")) for register in registers]
    while dropped:
        net, load = dropped.pop()
        lost_pins.setdefault(net, set()).add(load)
        if net in layout.netlist.ports or net not in layout.driver:
            continue
        cell, _ = layout.driver[net]
        if cell in gone or layout.kind(cell) != "logic":
            continue
        master, pins = layout.netlist.cells[cell]
        outputs = [n for p, n in pins.items() if directions[(master, p)] == "OUTPUT"]
        if all(n not in layout.netlist.ports and set(layout.loads.get(n, [])) <= lost_pins.get(n, set()) for n in outputs):
            gone.add(cell)
            for pin, source in layout.inputs(cell).items():
                dropped.append((source, (cell, pin)))

    # each swept cell with the registers whose old logic it was
    owners = {cell: [] for cell in gone}
    for register in registers:
        stack = [layout.netlist.cells[register][1]["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            cell = layout.driver.get(net, (None,))[0]
            if cell not in gone or cell in seen:
                continue
            seen.add(cell)
            owners[cell].append(register)
            stack.extend(layout.inputs(cell).values())
    for cell in sorted(gone):
        lines.append(tcl("sweep", cell, *owners[cell]))

    # nets whose pins change: the new ones, the leaves and the data nets that keep a driver
    rerouted = set(new_nets)
    for net, leaf in leaves.items():
        if leaf[0] == "cell":
            rerouted.add(layout.netlist.cells[leaf[1]][1].get(leaf[2], net))
        elif leaf[0] == "port":
            rerouted.add(net)
    for net in lost_pins:
        if net in layout.driver and layout.driver[net][0] not in gone or net in layout.netlist.ports:
            rerouted.add(net)
    figures = {
        "registers": len(registers),
        "cells_copied": len(copied),
        "ties_added": len({leaf for leaf in leaves.values() if leaf[0] == "tie"}),
        "leaves": len(leaves),
        "cells_swept": len(gone),
        "nets_rerouted": len(rerouted),
    }
    for name, value in figures.items():
        lines.append(tcl("figure", name, str(value)))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
