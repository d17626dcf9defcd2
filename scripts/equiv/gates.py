#!/usr/bin/env python3
# Clock gates of a flat RTLIL netlist read as load enables, and register matching

import argparse
import re
import sys

GATE_CELL = "\\sg13g2_slgcp_1"
GATE_WRAPPER_SUFFIX = ".u_cell"

ENABLE_TYPE = {
    "$dff": "$dffe",
    "$adff": "$adffe",
    "$aldff": "$aldffe",
    "$dffsr": "$dffsre",
    "$dffe": "$dffe",
    "$adffe": "$adffe",
    "$aldffe": "$aldffe",
    "$dffsre": "$dffsre",
}

ASYNC_PORTS = {
    "$adff": ("ARST",), "$adffe": ("ARST",),
    "$aldff": ("ALOAD",), "$aldffe": ("ALOAD",),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
}


class Failure(Exception):
    pass


class Wire:
    def __init__(self, name, width, offset, upto, direction, index):
        self.name = name
        self.width = width
        self.offset = offset
        self.upto = upto
        self.direction = direction
        self.index = index


class Cell:
    def __init__(self, kind, name, attributes):
        self.kind = kind
        self.name = name
        self.attributes = attributes
        self.parameters = []
        self.connections = []

    def connection(self, port):
        for name, signal in self.connections:
            if name == port:
                return signal
        return None

    def set_connection(self, port, signal):
        for position, (name, _) in enumerate(self.connections):
            if name == port:
                self.connections[position] = (port, signal)
                return
        self.connections.append((port, signal))

    def parameter(self, name):
        for key, value in self.parameters:
            if key == name:
                return value
        return None

    def set_parameter(self, name, value):
        for position, (key, _) in enumerate(self.parameters):
            if key == name:
                self.parameters[position] = (name, value)
                return
        self.parameters.append((name, value))

    def text(self):
        lines = list(self.attributes)
        lines.append(f"  cell {self.kind} {self.name}")
        lines += [f"    parameter {key} {value}" for key, value in self.parameters]
        lines += [f"    connect {port} {signal}" for port, signal in self.connections]
        lines.append("  end")
        return lines


class Module:
    def __init__(self, name, attributes):
        self.name = name
        self.attributes = attributes
        self.wires = {}
        self.wire_lines = []
        self.cells = []
        self.connects = []
        self.other_lines = []


def parse(path):
    modules = {}
    top = None
    module = None
    cell = None
    attributes = []
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            words = line.split()
            if not words or words[0] == "autoidx" or words[0].startswith("#"):
                continue
            keyword = words[0]
            if cell is not None:
                if keyword == "parameter":
                    cell.parameters.append((words[1], line.split(None, 2)[2]))
                elif keyword == "connect":
                    cell.connections.append((words[1], line.split(None, 2)[2]))
                elif keyword == "end":
                    module.cells.append(cell)
                    cell = None
                else:
                    raise Failure(f"unparsed line in cell {cell.name}: {line}")
                continue
            if keyword == "attribute":
                attributes.append(line)
            elif keyword == "module":
                module = Module(words[1], attributes)
                if any(entry.split()[1:2] == ["\\top"] for entry in attributes):
                    top = module
                modules[module.name] = module
                attributes = []
            elif module is None:
                raise Failure(f"unparsed line outside a module: {line}")
            elif keyword == "wire":
                module.wires[words[-1]] = parse_wire(words)
                module.wire_lines += attributes + [line]
                attributes = []
            elif keyword == "cell":
                cell = Cell(words[1], words[2], attributes)
                attributes = []
            elif keyword == "connect":
                left, right = split_pair(line.split(None, 1)[1])
                module.connects.append((left, right))
                attributes = []
            elif keyword == "end":
                module = None
            else:
                module.other_lines += attributes + [line]
                attributes = []
    if top is None:
        raise Failure(f"{path} has no top module")
    return modules, top


def parse_wire(words):
    width, offset, upto, direction, index = 1, 0, False, None, None
    position = 1
    while position < len(words) - 1:
        key = words[position]
        if key == "width":
            width = int(words[position + 1])
            position += 2
        elif key == "offset":
            offset = int(words[position + 1])
            position += 2
        elif key in ("input", "output", "inout"):
            direction = key
            index = int(words[position + 1])
            position += 2
        elif key == "upto":
            upto = True
            position += 1
        elif key == "signed":
            position += 1
        else:
            raise Failure(f"unparsed wire option {key} in {' '.join(words)}")
    return Wire(words[-1], width, offset, upto, direction, index)


TOKEN = re.compile(r"\{|\}|\[[^\]]*\]|\"(?:[^\"\\]|\\.)*\"|[^\s{}]+")


def tokens(text):
    return TOKEN.findall(text)


def split_pair(text):
    items = tokens(text)
    position = skip_signal(items, 0)
    return " ".join(items[:position]), " ".join(items[position:])


def skip_signal(items, position):
    if items[position] == "{":
        position += 1
        while items[position] != "}":
            position = skip_signal(items, position)
        return position + 1
    position += 1
    if position < len(items) and items[position].startswith("["):
        position += 1
    return position


def bits(module, text):
    """Bits of a signal, least significant first."""
    items = tokens(text)
    result, position = signal_bits(module, items, 0)
    if position != len(items):
        raise Failure(f"unparsed signal: {text}")
    return result


def signal_bits(module, items, position):
    item = items[position]
    if item == "{":
        parts = []
        position += 1
        while items[position] != "}":
            part, position = signal_bits(module, items, position)
            parts.append(part)
        result = []
        for part in reversed(parts):
            result += part
        return result, position + 1
    if re.fullmatch(r"\d+'[01xzm-]*", item):
        width, value = item.split("'")
        value = value.rjust(int(width), "0")
        return [("const", digit) for digit in reversed(value)], position + 1
    if re.fullmatch(r"-?\d+", item):
        value = int(item) & 0xFFFFFFFF
        return [("const", str((value >> shift) & 1)) for shift in range(32)], position + 1
    if item[0] not in "\\$":
        raise Failure(f"unparsed signal item: {item}")
    wire = module.wires.get(item)
    if wire is None:
        raise Failure(f"signal names an undeclared wire: {item}")
    position += 1
    low, high = 0, wire.width - 1
    if position < len(items) and items[position].startswith("["):
        select = items[position][1:-1].split(":")
        first = int(select[0])
        last = int(select[-1])
        high, low = wire_index(wire, first), wire_index(wire, last)
        if high < low:
            high, low = low, high
        position += 1
    return [(item, index) for index in range(low, high + 1)], position


def wire_index(wire, index):
    if wire.upto:
        return wire.width - 1 - (index - wire.offset)
    return index - wire.offset


class Nets:
    """Bits joined by the module's connect statements."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connects:
            left_bits = bits(module, left)
            right_bits = bits(module, right)
            if len(left_bits) != len(right_bits):
                raise Failure(f"connect of unequal widths: {left} = {right}")
            for one, other in zip(left_bits, right_bits):
                self.join(one, other)
        self.members = {}
        for bit in list(self.parent):
            self.members.setdefault(self.root(bit), []).append(bit)

    def root(self, bit):
        self.parent.setdefault(bit, bit)
        while self.parent[bit] != bit:
            self.parent[bit] = self.parent[self.parent[bit]]
            bit = self.parent[bit]
        return bit

    def join(self, one, other):
        one, other = self.root(one), self.root(other)
        if one != other:
            if one[0] == "const":
                one, other = other, one
            self.parent[one] = other

    def names(self, bit):
        root = self.root(bit)
        return sorted({member for member in self.members.get(root, [bit])
                       if member[0].startswith("\\")} | ({bit} if bit[0].startswith("\\") else set()))


def port_roots(module, nets, direction):
    roots = {}
    for wire in module.wires.values():
        if wire.direction == direction:
            for index in range(wire.width):
                roots[nets.root((wire.name, index))] = wire.name
    return roots


def single_bit(module, cell, port):
    signal = cell.connection(port)
    if signal is None:
        raise Failure(f"{cell.name} has no {port} connection")
    signal_bits_list = bits(module, signal)
    if len(signal_bits_list) != 1:
        raise Failure(f"{cell.name} port {port} is not one bit")
    return signal_bits_list[0]


def signal_name(bit):
    if bit[0] == "const":
        return "constant " + bit[1]
    return f"{bit[0][1:]}[{bit[1]}]"


def gate_name(cell):
    name = cell.name[1:] if cell.name.startswith("\\") else cell.name
    if not name.endswith(GATE_WRAPPER_SUFFIX):
        raise Failure(f"kit clock gate {name} is not inside a tgm_clock_gate wrapper")
    return name[:-len(GATE_WRAPPER_SUFFIX)]


def new_wire(module, name, width=1, direction=None, index=None):
    if name in module.wires:
        raise Failure(f"new wire {name} already exists")
    declaration = f"  wire width {width}"
    if direction:
        declaration += f" {direction} {index}"
    declaration += f" {name}"
    module.wires[name] = Wire(name, width, 0, False, direction, index)
    module.wire_lines.append(declaration)
    return name


def logic_cell(module, kind, name, inputs, output):
    cell = Cell(kind, name, [])
    for port in ("A", "B")[:len(inputs)]:
        cell.parameters.append((f"\\{port}_SIGNED", "0"))
        cell.parameters.append((f"\\{port}_WIDTH", "1"))
    cell.parameters.append(("\\Y_WIDTH", "1"))
    for port, signal in zip(("\\A", "\\B"), inputs):
        cell.connections.append((port, signal))
    cell.connections.append(("\\Y", output))
    module.cells.append(cell)


def convert(module, modules, open_gates, report):
    nets = Nets(module)
    inputs = port_roots(module, nets, "input")
    outputs = port_roots(module, nets, "output")

    # Gates and the nets they drive
    gates = {}
    for cell in module.cells:
        if cell.kind == GATE_CELL:
            name = gate_name(cell)
            source = single_bit(module, cell, "\\CLK")
            if nets.root(source) not in inputs:
                raise Failure(f"gate {name} is clocked by {signal_name(source)}, not by a clock port")
            gated = nets.root(single_bit(module, cell, "\\GCLK"))
            if gated[0] == "const":
                raise Failure(f"gate {name} drives a constant")
            if gated in outputs:
                raise Failure(f"gate {name} drives the output port {outputs[gated]}")
            gates[gated] = {"name": name, "cell": cell, "flops": [], "bits": 0}
    for name in open_gates:
        if name not in {gate["name"] for gate in gates.values()}:
            raise Failure(f"gate {name}, to be read as always open, is not in the design")

    # Every load of a gated net must be a flip-flop clock pin
    for cell in module.cells:
        for port, signal in cell.connections:
            for bit in bits(module, signal):
                gated = nets.root(bit)
                if gated not in gates:
                    continue
                gate = gates[gated]
                if cell is gate["cell"] and port == "\\GCLK":
                    continue
                if port == "\\CLK" and cell.kind in ENABLE_TYPE:
                    if cell.parameter("\\CLK_POLARITY") not in ("1", "1'1"):
                        raise Failure(f"{cell.name} behind gate {gate['name']} is clocked on the falling edge")
                    gate["flops"].append(cell)
                    continue
                raise Failure(f"gate {gate['name']} drives {cell.kind} {cell.name} port {port}, "
                              "which is not a flip-flop clock pin")

    # Flip-flops behind each gate take the gate's clock and its enable
    for gated, gate in sorted(gates.items(), key=lambda entry: entry[1]["name"]):
        cell = gate["cell"]
        if not gate["flops"]:
            raise Failure(f"gate {gate['name']} drives no flip-flop")
        if gate["name"] in open_gates:
            load = "1'1"
        else:
            load = new_wire(module, f"$equiv$load${gate['name']}")
            logic_cell(module, "$or", f"$equiv$or${gate['name']}",
                       [cell.connection("\\GATE"), cell.connection("\\SCE")], load)
        for flop in gate["flops"]:
            enable = load
            if flop.connection("\\EN") is not None:
                own = flop.connection("\\EN")
                if flop.parameter("\\EN_POLARITY") in ("0", "1'0"):
                    inverted = new_wire(module, f"$equiv$not${flop.name[1:]}")
                    logic_cell(module, "$not", f"$equiv$notcell${flop.name[1:]}", [own], inverted)
                    own = inverted
                enable = new_wire(module, f"$equiv$enable${flop.name[1:]}")
                logic_cell(module, "$and", f"$equiv$and${flop.name[1:]}", [own, load], enable)
            flop.kind = ENABLE_TYPE[flop.kind]
            flop.set_parameter("\\EN_POLARITY", "1")
            flop.set_connection("\\EN", enable)
            flop.set_connection("\\CLK", cell.connection("\\CLK"))
            gate["bits"] += int(flop.parameter("\\WIDTH"))
        module.cells.remove(cell)
        if gate["name"] in open_gates:
            condition = "open"
        else:
            condition = cell.connection("\\GATE") + " | " + cell.connection("\\SCE")
        report.append((gate["name"], cell.connection("\\CLK"), condition, len(gate["flops"]), gate["bits"],
                       " ".join(sorted({register_names(module, nets, flop) for flop in gate["flops"]}))))

    # Macros become ports, so their pins are compared and their data is shared
    port_index = max((wire.index for wire in module.wires.values() if wire.index), default=0)
    for cell in list(module.cells):
        if cell.kind.startswith("$"):
            continue
        definition = modules.get(cell.kind)
        if definition is None or not cell.kind.startswith("\\RM_IHPSG13_"):
            raise Failure(f"cell {cell.name} of type {cell.kind} is neither a clock gate nor a macro")
        for port, signal in cell.connections:
            pin = definition.wires.get(port)
            if pin is None or pin.direction not in ("input", "output"):
                raise Failure(f"macro {cell.name} pin {port} has no direction")
            port_index += 1
            name = f"{cell.name}.{port[1:]}"
            if pin.direction == "input":
                new_wire(module, name, pin.width, "output", port_index)
                module.connects.append((name, signal))
            else:
                if any(bit[0] == "const" for bit in bits(module, signal)):
                    raise Failure(f"macro output {name} drives a constant")
                new_wire(module, name, pin.width, "input", port_index)
                module.connects.append((signal, name))
        module.cells.remove(cell)

    # What is left must be clocked from a clock port
    nets = Nets(module)
    inputs = port_roots(module, nets, "input")
    for cell in module.cells:
        if cell.kind.startswith("$mem"):
            raise Failure(f"memory {cell.name} is left in the netlist")
        if cell.connection("\\CLK") is not None:
            clock = single_bit(module, cell, "\\CLK")
            if nets.root(clock) not in inputs:
                raise Failure(f"{cell.kind} {cell.name} is clocked by {signal_name(clock)}, which is not a clock port")


def register_names(module, nets, flop):
    names = set()
    for bit in bits(module, flop.connection("\\Q")):
        public = nets.names(bit)
        names.add(public[0][0][1:] if public else flop.name)
    return ",".join(sorted(names))


def hold(module, port, value):
    wire = module.wires.get("\\" + port)
    if wire is None or wire.direction != "input" or wire.width != 1:
        raise Failure(f"{port} is not a one-bit input port")
    nets = Nets(module)
    root = nets.root((wire.name, 0))
    for cell in module.cells:
        for pin, signal in cell.connections:
            if cell.name.startswith("$equiv$or$") and pin == "\\B":
                continue
            if any(nets.root(bit) == root for bit in bits(module, signal)):
                raise Failure(f"{pin[1:]} of {cell.kind} {cell.name} reads {port}, which may only open clock gates")
    wire.direction = None
    wire.index = None
    declaration = re.compile(r"(\s*wire\b.*?) input \d+ (" + re.escape(wire.name) + r")")
    module.wire_lines = [declaration.sub(r"\1 \2", line) if line.endswith(" " + wire.name) else line
                         for line in module.wire_lines]
    module.connects.append((wire.name, f"1'{value}"))


def write(module, path, name):
    lines = ["attribute \\top 1", f"module \\{name}"]
    lines += module.wire_lines
    lines += module.other_lines
    for cell in module.cells:
        lines += cell.text()
    lines += [f"  connect {left} {right}" for left, right in module.connects]
    lines.append("end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def registers(module):
    """Each flip-flop bit under its public names, with clock and asynchronous controls."""
    nets = Nets(module)
    inputs = port_roots(module, nets, "input")
    table = {}
    for cell in module.cells:
        if cell.kind not in ENABLE_TYPE:
            if cell.connection("\\CLK") is not None or cell.kind.startswith("$dlatch"):
                raise Failure(f"unexpected storage cell {cell.kind} {cell.name}")
            continue
        clock = inputs.get(nets.root(single_bit(module, cell, "\\CLK")), "?")
        controls = [clock, cell.parameter("\\CLK_POLARITY")]
        for port in ASYNC_PORTS.get(cell.kind, ()):
            control = single_bit(module, cell, "\\" + port)
            controls.append(port + "=" + ",".join(f"{name[1:]}[{index}]" for name, index in nets.names(control))
                            if control[0] != "const" else port + "=" + control[1])
            controls.append(cell.parameter(f"\\{port}_POLARITY"))
        for bit in bits(module, cell.connection("\\Q")):
            names = nets.names(bit)
            if not names:
                raise Failure(f"register bit {bit} of {cell.name} has no name")
            table[tuple(names)] = tuple(controls)
    return table


def compare(gold_path, gate_path, gold_label, gate_label):
    gold = registers(parse(gold_path)[1])
    gate = registers(parse(gate_path)[1])
    gate_by_name = {name: key for key in gate for name in key}
    problems = []
    matched = set()
    for key, controls in sorted(gold.items()):
        partners = {gate_by_name[name] for name in key if name in gate_by_name}
        label = f"{key[0][0][1:]}[{key[0][1]}]"
        if len(partners) != 1:
            problems.append(f"register {label} of {gold_label} has {len(partners)} counterparts in {gate_label}")
            continue
        partner = partners.pop()
        matched.add(partner)
        if not same_controls(controls, gate[partner]):
            problems.append(f"register {label} is {controls} in {gold_label} and {gate[partner]} in {gate_label}")
    for key in sorted(set(gate) - matched):
        problems.append(f"register {key[0][0][1:]}[{key[0][1]}] of {gate_label} has no counterpart in {gold_label}")
    return len(gold), len(gate), problems


def same_controls(one, other):
    if len(one) != len(other):
        return False
    for first, second in zip(one, other):
        if "=" in str(first):
            first_names = set(first.split("=", 1)[1].split(","))
            second_names = set(second.split("=", 1)[1].split(","))
            if first.split("=")[0] != second.split("=")[0] or not first_names & second_names:
                return False
        elif first != second:
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    converter = commands.add_parser("convert")
    converter.add_argument("netlist")
    converter.add_argument("output")
    converter.add_argument("--name", required=True)
    converter.add_argument("--open", default="", help="gates read as always open, separated by spaces")
    converter.add_argument("--report", required=True)
    converter.add_argument("--open-registers", default=None,
                           help="registers expected behind the open gates, separated by spaces")
    converter.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                           help="input port tied to a constant bit")
    comparer = commands.add_parser("compare")
    comparer.add_argument("gold")
    comparer.add_argument("gate")
    comparer.add_argument("--labels", nargs=2, default=("gold", "gate"))
    arguments = parser.parse_args()

    try:
        if arguments.command == "convert":
            modules, top = parse(arguments.netlist)
            report = []
            convert(top, modules, set(arguments.open.split()), report)
            if arguments.open_registers is not None:
                found = {name for row in report if row[2] == "open"
                         for entry in row[5].split() for name in entry.split(",")}
                expected = set(arguments.open_registers.split())
                if found != expected:
                    raise Failure("registers behind the open gates differ from the list: "
                                  f"not listed {' '.join(sorted(found - expected)) or 'none'}, "
                                  f"not found {' '.join(sorted(expected - found)) or 'none'}")
            for entry in arguments.hold:
                port, value = entry.split("=")
                hold(top, port, value)
            write(top, arguments.output, arguments.name)
            with open(arguments.report, "w") as handle:
                handle.write("gate\tclock\tload\tcells\tbits\tregisters\n")
                for row in report:
                    handle.write("\t".join(str(field) for field in row) + "\n")
            flops = sum(row[4] for row in report)
            print(f"EQUIV gates {arguments.name}: {len(report)} gates, {flops} flip-flop bits on load enables, "
                  f"{sum(1 for row in report if row[2] == 'open')} read as always open")
        else:
            gold_count, gate_count, problems = compare(arguments.gold, arguments.gate, *arguments.labels)
            for problem in problems[:40]:
                print(f"EQUIV registers: {problem}")
            if problems:
                raise Failure(f"{len(problems)} register bits do not match by name, clock and reset")
            print(f"EQUIV registers: {gold_count} bits matched by name, clock and reset")
    except Failure as failure:
        print(f"EQUIV FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
