#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "C3", "CI", "CLK", "D", "E", "ENA", "RESETN",
              "SE", "SETN", "SI", "addr_in", "ce_in", "clk", "wd_in", "we_in", "raddr_in", "rclk", "ren_in", "waddr_in",
              "wclk", "wdata_in", "wen_in", "wmask_in"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"fake(ram|regfile)")
REGISTER = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
HOLD_MASTER = re.compile(r"(HB|BUF)")

KINDS = [
    "clock buffers, ungated",
    "clock buffers, gated",
    "clock gates",
    "hold, macro inputs",
    "hold, scan shift",
    "hold, functional",
    "registers",
    "logic",
    "macros",
    "fillers and taps",
]
SEVERAL = "(several units)"
PORTS = "(ports only)"
UNASSIGNED = "(unassigned)"

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[(){}\[\]:;,.=#]|\S")


class Failure(Exception):
    pass


def hierarchy(name):
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)


def named_unit(name):
    parts = hierarchy(name)
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    scopes = parts[:-1]
    # a clock gate wrapper's own scope holds only its cell
    if parts[-1] == "u_icg":
        scopes = scopes[:-1]
    scopes = [scope for scope in scopes if not scope.startswith("g_")]
    return ".".join(scopes[:2]) if scopes else None


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise Failure(f"cannot read netlist {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.alias = {}
        tokens = TOKEN.findall(text)
        statement = []
        for token in tokens:
            if token == ";":
                self.read_statement(statement)
                statement = []
            else:
                statement.append(token)
        if statement and statement != ["endmodule"]:
            raise Failure(f"{path}: text after the last statement: {' '.join(statement[:8])}")
        if not self.cells:
            raise Failure(f"{path}: no cell instances")

    def fail(self, statement, reason):
        raise Failure(f"{self.path}: {reason}: {' '.join(statement[:12])}")

    def read_range(self, statement, position):
        if position < len(statement) and statement[position] == "[":
            if statement[position + 2] != ":" or statement[position + 4] != "]":
                self.fail(statement, "cannot read range")
            return (int(statement[position + 1]), int(statement[position + 3])), position + 5
        return None, position

    def bits(self, name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def read_statement(self, statement):
        if not statement:
            return
        head = statement[0]
        if head == "endmodule":
            statement = statement[1:]
            if not statement:
                return
            head = statement[0]
        if head == "module":
            if len(self.widths) or self.cells:
                self.fail(statement, "more than one module")
            return
        if head in ("input", "output", "inout", "wire"):
            span, position = self.read_range(statement, 1)
            for token in statement[position:]:
                if token == ",":
                    continue
                name = self.identifier(token, statement)
                self.widths[name] = span
                if head != "wire":
                    for bit in self.bits(name, span):
                        self.ports[bit] = head
            return
        if head == "assign":
            if "=" not in statement:
                self.fail(statement, "cannot read assign")
            split = statement.index("=")
            left = self.expression(statement[1:split], statement)
            right = self.expression(statement[split + 1:], statement)
            if len(left) != len(right):
                self.fail(statement, "assign of unequal widths")
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    self.alias[target] = source
            return
        self.read_cell(statement)

    def identifier(self, token, statement):
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][\w$]*", token):
            self.fail(statement, f"unexpected '{token}'")
        return token

    def expression(self, tokens, statement):
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                self.fail(statement, "unclosed concatenation")
            parts, depth, current = [], 0, []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                current.append(token)
            parts.append(current)
            bits = []
            for part in parts:
                bits += self.expression(part, statement)
            return bits
        if re.fullmatch(r"\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+", tokens[0]) and len(tokens) == 1:
            size = int(tokens[0].split("'")[0])
            return [None] * size
        name = self.identifier(tokens[0], statement)
        if len(tokens) == 1:
            return self.bits(name, self.widths.get(name))
        if tokens[1] == "[" and tokens[-1] == "]":
            if len(tokens) == 4:
                return [f"{name}[{int(tokens[2])}]"]
            if len(tokens) == 6 and tokens[3] == ":":
                return self.bits(name, (int(tokens[2]), int(tokens[4])))
        self.fail(statement, "cannot read connection")

    def read_cell(self, statement):
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            self.fail(statement, "cannot read statement")
        master = self.identifier(statement[0], statement)
        name = self.identifier(statement[1], statement)
        if name in self.cells:
            self.fail(statement, f"instance {name} appears twice")
        pins = []
        position = 3
        end = len(statement) - 1
        while position < end:
            if position > 3:
                if statement[position] != ",":
                    self.fail(statement, "pin connections not separated by commas")
                position += 1
            if statement[position] != "." or statement[position + 2] != "(":
                self.fail(statement, "cannot read pin connection")
            pin = statement[position + 1]
            depth, close = 1, position + 3
            while depth:
                if close >= end:
                    self.fail(statement, f"unclosed connection of pin {pin}")
                depth += statement[close] == "("
                depth -= statement[close] == ")"
                close += 1
            for net in self.expression(statement[position + 3:close - 1], statement):
                if net is not None:
                    pins.append((pin, net))
            position = close
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 64:
                raise Failure(f"{self.path}: assign loop at {net}")
        return net

    def connect(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for bit, direction in self.ports.items():
            net = self.resolve(bit)
            if direction == "input":
                self.drivers[net] = (None, bit)
            else:
                self.loads[net].append((None, bit))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins:
                if pin not in OUTPUT_PINS and pin not in INPUT_PINS:
                    raise Failure(f"{self.path}: pin {pin} of {name} ({master}) is not a pin of the kit's cells")
                net = self.resolve(net)
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def outputs(self, name):
        return [self.resolve(net) for pin, net in self.cells[name][1] if pin in OUTPUT_PINS]

    def input_net(self, name, wanted):
        for pin, net in self.cells[name][1]:
            if pin == wanted:
                return self.resolve(net)
        return None


def read_table(path):
    rows = {}
    try:
        file = open(path)
    except OSError as error:
        raise Failure(f"cannot read table {path}: {error.strerror}")
    with file:
        header = file.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Failure(f"{path}:1: not a power table header: {header[:80]}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields instead of 6: {line.strip()[:80]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: a power that is not a number: {line.strip()[:80]}")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: a power that is not finite: {line.strip()[:80]}")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_macro_power(path):
    try:
        with open(path, "rb") as file:
            limits = tomllib.load(file)
    except OSError as error:
        raise Failure(f"cannot read limits {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    table = limits.get("power", {}).get("macro_mw")
    if not table:
        raise Failure(f"{path}: no [power] macro_mw")
    return {master: float(value) for master, value in table.items()}


class Grouping:
    def __init__(self, netlist, rows, macro_mw):
        self.netlist = netlist
        self.rows = rows
        self.macro_mw = macro_mw
        self.check_pairing()
        netlist.connect()
        self.find_clock_network()
        self.kinds = {name: self.kind(name) for name in rows}
        self.assign_units()

    def check_pairing(self):
        cells = self.netlist.cells
        for name, (master, values) in self.rows.items():
            if name in cells:
                if cells[name][0] != master:
                    raise Failure(f"{name} is {master} in the table and {cells[name][0]} in the netlist")
            elif not PHYSICAL.match(master):
                raise Failure(f"instance {name} ({master}) of the table is not in {self.netlist.path}")
        missing = [name for name in cells if name not in self.rows]
        if missing:
            raise Failure(f"{len(missing)} netlist instances are not in the table, such as {missing[0]}")
        if self.macro_mw is not None:
            for name, (master, values) in self.rows.items():
                if MACRO.match(master) and master not in self.macro_mw:
                    raise Failure(f"no locked power for macro {master} ({name})")

    # clock sinks traced back through buffers, inverters and clock gates to the ports
    def find_clock_network(self):
        netlist = self.netlist
        self.clock_cells = set()
        self.clock_logic = set()
        pending = []
        for name, (master, pins) in netlist.cells.items():
            if REGISTER.match(master) or MACRO.match(master) or CLOCK_GATE.match(master):
                pending += [netlist.resolve(net) for pin, net in pins if pin in CLOCK_PINS]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net not in netlist.drivers:
                continue
            seen.add(net)
            driver, pin = netlist.drivers[net]
            if driver is None or driver in self.clock_cells:
                continue
            master = netlist.cells[driver][0]
            if CLOCK_GATE.match(master):
                pending.append(netlist.input_net(driver, "CLK"))
            elif BUFFER.match(master) and not driver.startswith("hold"):
                self.clock_cells.add(driver)
                pending.append(netlist.input_net(driver, "A"))
            elif not REGISTER.match(master) and not MACRO.match(master):
                self.clock_logic.add(driver)
        self.gated = {}
        for name in self.clock_cells | self.clock_logic:
            self.behind_gate(name)

    def behind_gate(self, name):
        chain = []
        gated = False
        while name is not None and name not in self.gated:
            chain.append(name)
            pins = [net for pin, net in self.netlist.cells[name][1] if pin not in OUTPUT_PINS]
            driver = self.netlist.drivers.get(self.netlist.resolve(pins[0])) if len(pins) == 1 else None
            if driver is None or driver[0] is None:
                name = None
            elif CLOCK_GATE.match(self.netlist.cells[driver[0]][0]):
                gated = True
                name = None
            else:
                name = driver[0] if driver[0] in self.clock_cells or driver[0] in self.clock_logic else None
        if name is not None:
            gated = self.gated[name]
        for cell in chain:
            self.gated[cell] = gated
        return gated

    def hold_path(self, name):
        netlist = self.netlist
        pending = [name]
        seen = set()
        loads = []
        while pending:
            cell = pending.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for net in netlist.outputs(cell):
                for load, pin in netlist.loads.get(net, []):
                    if load is not None and self.is_hold(load):
                        pending.append(load)
                    else:
                        loads.append((load, pin))
        masters = [netlist.cells[load][0] if load else None for load, pin in loads]
        if any(master and MACRO.match(master) for master in masters):
            return "hold, macro inputs"
        if loads and all(master and REGISTER.match(master) and pin == "SI" for (load, pin), master in zip(loads, masters)):
            return "hold, scan shift"
        return "hold, functional"

    def is_hold(self, name):
        return name.startswith("hold") and bool(HOLD_MASTER.match(self.netlist.cells[name][0]))

    def kind(self, name):
        master = self.rows[name][0]
        if PHYSICAL.match(master):
            return "fillers and taps"
        if MACRO.match(master):
            return "macros"
        if CLOCK_GATE.match(master):
            return "clock gates"
        if REGISTER.match(master):
            return "registers"
        if self.is_hold(name):
            return self.hold_path(name)
        if name in self.clock_cells or name in self.clock_logic:
            return "clock buffers, gated" if self.gated[name] else "clock buffers, ungated"
        return "logic"

    # Flat names take the units that their fan-out reaches first, through other flat cells:
    # one unit, the first level that all share, or several.
    def assign_units(self):
        netlist = self.netlist
        self.units = {}
        self.traced = 0
        index = {}
        reach = {}
        for name in netlist.cells:
            unit = named_unit(name)
            if unit is not None:
                self.units[name] = unit
                index.setdefault(unit, len(index))
        unit_names = sorted(index, key=index.get)
        port_bit = 1 << len(index)
        for start in netlist.cells:
            if start in self.units or start in reach or PHYSICAL.match(netlist.cells[start][0]):
                continue
            stack = [(start, False)]
            active = set()
            while stack:
                cell, expanded = stack.pop()
                if expanded:
                    mask = 0
                    for net in netlist.outputs(cell):
                        for load, pin in netlist.loads.get(net, []):
                            if load is None:
                                mask |= port_bit
                            elif load in self.units:
                                mask |= 1 << index[self.units[load]]
                            else:
                                mask |= reach.get(load, 0)
                    reach[cell] = mask
                    active.discard(cell)
                    continue
                if cell in reach or cell in active:
                    continue
                active.add(cell)
                stack.append((cell, True))
                for net in netlist.outputs(cell):
                    for load, pin in netlist.loads.get(net, []):
                        if load is not None and load not in self.units and load not in reach and load not in active:
                            stack.append((load, False))
        for name, mask in reach.items():
            self.traced += 1
            units = [unit_names[bit] for bit in range(len(unit_names)) if mask >> bit & 1]
            if units:
                self.units[name] = common_unit(units)
            elif mask & port_bit:
                self.units[name] = PORTS
            else:
                self.units[name] = UNASSIGNED
        for name in self.rows:
            self.units.setdefault(name, UNASSIGNED if not PHYSICAL.match(self.rows[name][0]) else "(physical)")

    def power(self, name):
        master, values = self.rows[name]
        locked = self.macro_mw.get(master, 0.0) * 1e-3 if self.macro_mw and MACRO.match(master) else 0.0
        return values[0], values[1], values[2], locked, values[3] + locked


def common_unit(units):
    if len(units) == 1:
        return units[0]
    split = [unit.split(".") for unit in units]
    if all(parts[0] == split[0][0] for parts in split):
        return split[0][0]
    return SEVERAL


class Sum:
    def __init__(self):
        self.values = [0.0] * 5
        self.count = 0

    def add(self, values):
        self.values = [total + value for total, value in zip(self.values, values)]
        self.count += 1


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def format_rows(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for column, value in enumerate(row):
            lines.append(f"   {'* -' if column == 0 else '  -'} {value}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Workload power of a power table, by unit and by kind of cell.")
    parser.add_argument("table", help="instances.tsv of the power check or of the estimate")
    parser.add_argument("netlist", help="the layout's Verilog netlist")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw is added to each macro")
    parser.add_argument("--rst", help="also write the tables as list-tables to this file")
    parser.add_argument("--units", type=int, default=12, help="units of the list-table by unit and of the cross table")
    parser.add_argument("--largest", type=int, default=15, help="instances in the list of largest")
    arguments = parser.parse_args()

    macro_mw = read_macro_power(arguments.limits) if arguments.limits else None
    rows = read_table(arguments.table)
    grouping = Grouping(Netlist(arguments.netlist), rows, macro_mw)

    by_kind = defaultdict(Sum)
    by_unit = defaultdict(Sum)
    cross = defaultdict(Sum)
    by_flavour = defaultdict(Sum)
    total = Sum()
    for name in rows:
        power = grouping.power(name)
        kind = grouping.kinds[name]
        unit = grouping.units[name]
        by_kind[kind].add(power)
        if kind != "fillers and taps":
            by_unit[unit].add(power)
            cross[unit, kind].add(power)
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", rows[name][0])
        if flavour and kind != "fillers and taps":
            by_flavour[{"L": "LVT", "SL": "SLVT", "R": "RVT"}[flavour.group(1)]].add(power)
        total.add(power)

    def share(value):
        return f"{100.0 * value / total.values[4]:.1f}" if total.values[4] else "0.0"

    header = ["group", "count", "internal mW", "switching mW", "leakage mW", "locked mW", "total mW", "share %"]

    def group_row(label, group):
        return [label, group.count] + [milliwatts(value) for value in group.values] + [share(group.values[4])]

    kind_rows = [group_row(kind, by_kind[kind]) for kind in KINDS if kind in by_kind]
    kind_rows.append(group_row("all", total))
    units = sorted(by_unit, key=lambda unit: -by_unit[unit].values[4])
    unit_rows = [group_row(unit, by_unit[unit]) for unit in units]
    unit_rows.append(group_row("all but fillers and taps", sum_groups(by_unit.values())))

    short_units = units[:arguments.units]
    short_unit_rows = [group_row(unit, by_unit[unit]) for unit in short_units]
    short_unit_rows.append(group_row("other units", sum_groups(by_unit[unit] for unit in units if unit not in short_units)))
    short_unit_rows.append(unit_rows[-1])

    shown_kinds = [kind for kind in KINDS if kind in by_kind and kind != "fillers and taps"]
    top_units = [unit for unit in units if not unit.startswith("(")][:arguments.units]
    cross_header = ["unit"] + shown_kinds + ["total"]
    cross_rows = []
    for unit in top_units + ["other units"]:
        members = [unit] if unit != "other units" else [other for other in units if other not in top_units]
        values = [sum(cross[member, kind].values[4] for member in members) for kind in shown_kinds]
        cross_rows.append([unit] + [milliwatts(value) for value in values] + [milliwatts(sum(values))])

    flavour_rows = [group_row(flavour, by_flavour[flavour]) for flavour in ("LVT", "SLVT", "RVT") if flavour in by_flavour]

    largest = sorted(rows, key=lambda name: -grouping.power(name)[4])[:arguments.largest]
    largest_rows = [[name, rows[name][0], grouping.kinds[name], grouping.units[name], milliwatts(grouping.power(name)[4])]
                    for name in largest]
    largest_header = ["instance", "cell", "kind", "unit", "total mW"]

    named = sum(1 for name in grouping.netlist.cells if named_unit(name) is not None)
    counts = defaultdict(int)
    for name, (master, pins) in grouping.netlist.cells.items():
        if named_unit(name) is None and not PHYSICAL.match(master):
            counts[grouping.units[name]] += 1
    traced_note = (f"units: {named} cells by name, {grouping.traced} by their fan-out "
                   f"({counts[SEVERAL]} reach several units, {counts[PORTS]} only ports, "
                   f"{counts[UNASSIGNED]} nothing and stay unassigned)")
    clock_note = (f"clock network: {len(grouping.clock_cells)} buffers and inverters"
                  + (f", {len(grouping.clock_logic)} other cells" if grouping.clock_logic else ""))
    locked_note = (f"locked macro power from {arguments.limits}: "
                   + ", ".join(f"{master} {value} mW" for master, value in sorted(macro_mw.items()))
                   if macro_mw else "locked macro power: not added (no --limits)")

    print(f"table: {arguments.table}")
    print(f"netlist: {arguments.netlist}")
    print(locked_note)
    print(traced_note)
    print(clock_note)
    print(f"total: {milliwatts(total.values[4])} mW "
          f"(internal {milliwatts(total.values[0])}, switching {milliwatts(total.values[1])}, "
          f"leakage {milliwatts(total.values[2])}, locked {milliwatts(total.values[3])})")
    print("\nby kind\n" + format_rows(header, kind_rows))
    print("\nby unit\n" + format_rows(header, unit_rows))
    print("\nstandard cells by threshold flavour\n" + format_rows(header, flavour_rows))
    print("\nlargest units by kind, total mW\n" + format_rows(cross_header, cross_rows))
    print("\nlargest instances\n" + format_rows(largest_header, largest_rows))

    if arguments.rst:
        with open(arguments.rst, "w") as file:
            file.write(list_table("Power by kind of cell", header, kind_rows) + "\n")
            file.write(list_table("Power by unit", header, short_unit_rows) + "\n")
            file.write(list_table("Standard cells by threshold flavour", header, flavour_rows) + "\n")
            file.write(list_table("Total power of the largest units by kind of cell, mW", cross_header, cross_rows) + "\n")
            file.write(list_table("Largest single instances", largest_header, largest_rows))


def sum_groups(groups):
    result = Sum()
    for group in groups:
        result.values = [total + value for total, value in zip(result.values, group.values)]
        result.count += group.count
    return result


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL: power_groups: {failure}", file=sys.stderr)
        sys.exit(1)
