#!/usr/bin/env python3
"""Trace the scan chains of a routed onager_dte netlist in shift."""

import argparse
import gzip
import itertools
import json
import re
import sys


class TraceError(Exception):
    pass


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clock = None
        self.sequential = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


GROUP = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(direction|function|next_state|clocked_on|enable|data_in|'
                       r'clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = GROUP.match(line)
            if match:
                kind, name = match.groups()
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                elif cell is not None and kind in ("ff", "latch"):
                    cell.sequential = True
                    cell.state = [variable.strip() for variable in name.split(",")]
                elif cell is not None and kind == "statetable":
                    cell.sequential = True
                stack.append((kind, name))
                opened = line.count("{") - 1
            else:
                opened = line.count("{")
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None and stack:
                    key, value = attribute.groups()
                    kind, name = stack[-1]
                    if kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                        if key == "direction":
                            cell.directions[name] = value
                        elif key == "function":
                            cell.functions[name] = value
                    elif kind in ("ff", "latch"):
                        if key in ("next_state", "data_in"):
                            cell.next_state = value
                        elif key in ("clocked_on", "enable"):
                            cell.clock = value
                    elif kind == "cell" and key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
            for _ in range(opened):
                stack.append(("", ""))
            for _ in range(line.count("}")):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None


EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def compile_function(text, names):
    """Python expression over 0/1 integers from a liberty function."""
    tokens = []
    for name, constant, symbol in EXPRESSION_TOKEN.findall(text):
        tokens.append(name or constant or symbol)
    tokens = [token for token in tokens if token.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return f"(1 ^ {factor()})"
        if token == "(":
            inner = sum_of()
            if take() != ")":
                raise TraceError(f"unbalanced function '{text}'")
            result = inner
        elif token in ("0", "1"):
            result = token
        elif token in names:
            result = f"v[{names.index(token)}]"
        else:
            raise TraceError(f"unknown name {token} in function '{text}'")
        while peek() == "'":
            take()
            result = f"(1 ^ {result})"
        return result

    def product():
        result = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {factor()})"
        return result

    def xor_of():
        result = product()
        while peek() == "^":
            take()
            result = f"({result} ^ {product()})"
        return result

    def sum_of():
        result = xor_of()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {xor_of()})"
        return result

    expression = sum_of()
    if position != len(tokens):
        raise TraceError(f"cannot read function '{text}'")
    return eval(f"lambda v: {expression}")


# netlist

NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)",
                           re.S)


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.port_bits = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


def tokenize(text):
    tokens = []
    for match in NETLIST_TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        token = escaped or name or number or symbol
        if token:
            tokens.append(token)
    return tokens


def read_netlist(path, top):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise TraceError(f"{path}: ends inside module {top}")
        token = tokens[position]
        if expected is not None and token != expected:
            raise TraceError(f"{path}: expected '{expected}' near '{' '.join(tokens[position - 5:position + 5])}'")
        position += 1
        return token

    while position < len(tokens) and not (tokens[position] == "module" and peek(1) == top):
        position += 1
    if position >= len(tokens):
        raise TraceError(f"{path}: no module {top}")
    take("module")
    take()
    netlist = Netlist()
    take("(")
    while peek() != ")":
        take()
    take(")")
    take(";")

    def bit_range():
        if peek() != "[":
            return None
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return (high, low)

    def expand(name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression():
        if peek() == "{":
            take("{")
            bits = expression()
            while peek() == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        token = take()
        literal = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
        if literal:
            width = int(literal.group(1) or 32)
            digits = literal.group(3).replace("_", "").lower()
            if literal.group(2).lower() == "b":
                bits = list(digits.rjust(width, "0"))[-width:]
            elif any(character in "xz?" for character in digits):
                raise TraceError(f"{path}: unsupported constant {token}")
            else:
                number = int(digits, {"o": 8, "d": 10, "h": 16}[literal.group(2).lower()])
                bits = [str((number >> index) & 1) for index in reversed(range(width))]
            return [f"1'b{bit}" for bit in bits]
        if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
            raise TraceError(f"{path}: cannot read connection at '{token}'")
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                return expand(token, (high, low))
            take("]")
            return [f"{token}[{high}]"]
        return expand(token, netlist.ranges.get(token))

    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            if peek() in ("wire", "logic", "reg"):
                take()
            span = bit_range()
            while True:
                name = take()
                netlist.ranges[name] = span
                if token != "wire":
                    netlist.ports[name] = token
                    for bit in expand(name, span):
                        netlist.port_bits[bit] = token
                if peek() == ",":
                    take(",")
                    continue
                take(";")
                break
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise TraceError(f"{path}: assign of {len(right)} bits to {len(left)}")
            netlist.aliases += list(zip(left, right))
        elif re.match(r"[A-Za-z_]", token) and peek() not in ("(", "=", "#"):
            master = token
            name = take()
            instance = Instance(name, master)
            take("(")
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                instance.pins[pin] = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            if name in netlist.instances:
                raise TraceError(f"{path}: instance {name} twice")
            netlist.instances[name] = instance
        else:
            raise TraceError(f"{path}: cannot read statement at '{' '.join(tokens[position - 1:position + 6])}'")
    return netlist


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    return f"{name} " if name.startswith("\\") else name


# design graph

FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|SRAM|R)$")


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = {}
        self.driver = {}
        self.loads = {}
        missing = set()
        for instance in netlist.instances.values():
            cell = cells.get(instance.master) or cells.get(FLAVOUR.sub("_ASAP7_75t_R", instance.master))
            if cell is None:
                missing.add(instance.master)
                continue
            self.cells[instance.name] = cell
            for pin, bits in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise TraceError(f"{instance.name}: {instance.master} has no pin {pin}")
                for bit in bits:
                    if direction == "output":
                        self.add_driver(bit, (instance.name, pin))
                    else:
                        self.loads.setdefault(bit, []).append((instance.name, pin))
        if missing:
            raise TraceError(f"no liberty cell for {', '.join(sorted(missing)[:5])}")
        for bit, direction in netlist.port_bits.items():
            if direction == "input":
                self.add_driver(bit, ("port", bit))
            else:
                self.loads.setdefault(bit, []).append(("port", bit))
        for left, right in netlist.aliases:
            self.add_driver(left, ("assign", right))
            self.loads.setdefault(right, []).append(("assign", left))
        self.functions = {}
        for name, cell in set((cell.name, cell) for cell in self.cells.values()):
            inputs = cell.inputs()
            compiled = {pin: compile_function(text, inputs) for pin, text in cell.functions.items()
                        if not cell.sequential and cell.directions.get(pin) == "output"}
            self.functions[name] = (inputs, compiled)

    def add_driver(self, bit, driver):
        if bit in self.driver:
            raise TraceError(f"net {bit} has two drivers, {self.driver[bit]} and {driver}")
        self.driver[bit] = driver

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance].pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def is_register(self, instance):
        cell = self.cells[instance]
        return cell.sequential and not cell.clock_gate and cell.next_state is not None

    def is_combinational(self, instance):
        cell = self.cells[instance]
        return not cell.sequential and self.functions[cell.name][1]


def constant_of(bit, values):
    if bit in ("1'b0", "1'b1"):
        return int(bit[-1])
    return values.get(bit)


def evaluate(function, known, free):
    """Set of values that function takes over every assignment of the free inputs."""
    results = set()
    values = list(known)
    for assignment in itertools.product((0, 1), repeat=len(free)):
        for index, value in zip(free, assignment):
            values[index] = value
        results.add(function(values))
        if len(results) == 2:
            break
    return results


def propagate(design, held):
    """Nets that are constant with the given ports held, through combinational cells."""
    values = dict(held)
    pending = [name for name in design.cells if design.is_combinational(name)
               and not design.functions[design.cells[name].name][0]]
    for bit in list(values) + ["1'b0", "1'b1"]:
        pending += [owner for owner, _pin in design.loads.get(bit, []) if owner not in ("port", "assign")]
    for left, right in design.netlist.aliases:
        pending.append(("assign", left, right))
    while pending:
        name = pending.pop()
        if isinstance(name, tuple):
            _, left, right = name
            value = constant_of(right, values)
            if value is not None and left not in values:
                values[left] = value
                pending += [owner if owner not in ("assign",) else ("assign", pin, left)
                            for owner, pin in design.loads.get(left, []) if owner != "port"]
            continue
        if not design.is_combinational(name):
            continue
        cell = design.cells[name]
        inputs, functions = design.functions[cell.name]
        known = [constant_of(design.pin_net(name, pin), values) for pin in inputs]
        free = [index for index, value in enumerate(known) if value is None]
        if len(free) > 10:
            continue
        for pin, function in functions.items():
            bit = design.pin_net(name, pin)
            if bit is None or bit in values:
                continue
            results = evaluate(function, [value or 0 for value in known], free)
            if len(results) == 1:
                values[bit] = results.pop()
                for owner, load_pin in design.loads.get(bit, []):
                    if owner == "assign":
                        pending.append(("assign", load_pin, bit))
                    elif owner != "port":
                        pending.append(owner)
    return values


class Follower:
    """Which outputs of a cell follow one of its inputs, given the constant nets."""

    def __init__(self, design, values):
        self.design = design
        self.values = values
        self.cache = {}

    def outputs(self, name, input_pin):
        key = (name, input_pin)
        if key in self.cache:
            return self.cache[key]
        design = self.design
        cell = design.cells[name]
        inputs, functions = design.functions[cell.name]
        followed = []
        known = [constant_of(design.pin_net(name, pin), self.values) for pin in inputs]
        if known[inputs.index(input_pin)] is None:
            free = [index for index, value in enumerate(known) if value is None]
            target = inputs.index(input_pin)
            if len(free) <= 10:
                for pin, function in functions.items():
                    polarity = self.follows(function, [value or 0 for value in known], free, target)
                    if polarity is not None:
                        followed.append((pin, polarity))
        self.cache[key] = followed
        return followed

    @staticmethod
    def follows(function, known, free, target):
        """0 if the output equals the target input, 1 if it is its inverse, else None."""
        polarity = None
        values = list(known)
        for assignment in itertools.product((0, 1), repeat=len(free)):
            for index, value in zip(free, assignment):
                values[index] = value
            relation = function(values) ^ values[target]
            if polarity is None:
                polarity = relation
            elif relation != polarity:
                return None
        return polarity


class Register:
    def __init__(self, name):
        self.name = name
        self.scan_pin = None
        self.inverts = None
        self.outputs = []
        self.clock = None
        self.clock_inverted = None
        self.problem = None


def register_shift_path(design, name, values):
    """The input a register takes in shift, and its outputs with their polarity from that input."""
    cell = design.cells[name]
    register = Register(name)
    inputs = cell.inputs()
    names = inputs + cell.state
    next_state = compile_function(cell.next_state, names)
    known = [constant_of(design.pin_net(name, pin), values) for pin in inputs] + [0] * len(cell.state)
    free = [index for index, value in enumerate(known[:len(inputs)]) if value is None]
    clock_pins = set(re.findall(r"[A-Za-z_]\w*", cell.clock or ""))
    for index in free:
        if inputs[index] in clock_pins:
            continue
        polarity = Follower.follows(next_state, [value or 0 for value in known], free, index)
        if polarity is not None:
            register.scan_pin = inputs[index]
            register.inverts = polarity
            break
    if register.scan_pin is None:
        register.problem = "shifts in no input (scan input or enable constant or unconnected)"
        return register
    for pin in cell.outputs():
        text = cell.functions.get(pin)
        if text is None or design.pin_net(name, pin) is None:
            continue
        output = compile_function(text, cell.state)
        # the state variable pair holds the captured value and its inverse
        polarity = output([1, 0]) ^ 1
        register.outputs.append((pin, register.inverts ^ polarity))
    return register


def trace_clock(design, register, values, follower, cache, clock_ports):
    cell = design.cells[register.name]
    clock_text = cell.clock or ""
    pins = re.findall(r"[A-Za-z_]\w*", clock_text)
    if len(pins) != 1:
        register.problem = f"clock '{clock_text}' not understood"
        return
    inverted = 1 if clock_text.strip().startswith("!") else 0
    bit = design.pin_net(register.name, pins[0])
    path = []
    while True:
        if bit is None:
            register.problem = "clock pin unconnected"
            return
        if bit in cache:
            port, polarity = cache[bit]
            break
        driver = design.driver.get(bit)
        if driver is None:
            register.problem = f"clock net {plain(bit)} has no driver"
            return
        owner, pin = driver
        if owner == "port":
            port, polarity = bit, 0
            break
        if owner == "assign":
            path.append((bit, 0))
            bit = pin
            continue
        source = design.cells[owner]
        if source.clock_gate:
            forced = [test_pin for test_pin in source.inputs() if test_pin != "CLK"
                      and constant_of(design.pin_net(owner, test_pin), values) == 1]
            if not forced:
                register.problem = f"clock gate {plain(owner)} is not held open in shift"
                return
            path.append((bit, 0))
            bit = design.pin_net(owner, "CLK")
            continue
        if not design.is_combinational(owner):
            register.problem = f"clocked from {plain(owner)} ({source.name})"
            return
        through = [(input_pin, polarity) for input_pin in source.inputs()
                   for output_pin, polarity in follower.outputs(owner, input_pin) if output_pin == pin]
        if len(through) != 1:
            register.problem = f"clock not defined in shift at {plain(owner)} ({source.name})"
            return
        input_pin, step = through[0]
        path.append((bit, step))
        bit = design.pin_net(owner, input_pin)
    for net, step in reversed(path):
        polarity ^= step
        cache[net] = (port, polarity)
    if port not in clock_ports:
        register.problem = f"clocked from port {port} in shift"
        return
    register.clock = port
    register.clock_inverted = polarity ^ inverted


def follow_link(design, follower, registers, start):
    """Scan inputs and output ports reached from a net in shift, with the inversion on the way."""
    seen = {start: 0}
    pending = [start]
    reached = []
    ports = []
    conflicts = []
    while pending:
        bit = pending.pop()
        parity = seen[bit]
        for owner, pin in design.loads.get(bit, []):
            if owner == "port":
                ports.append((pin, parity))
                continue
            if owner == "assign":
                steps = [(pin, 0)]
            elif owner in registers:
                if registers[owner].scan_pin == pin:
                    reached.append((owner, parity))
                continue
            elif design.is_combinational(owner):
                steps = [(design.pin_net(owner, output), polarity)
                         for output, polarity in follower.outputs(owner, pin)]
            else:
                continue
            for net, polarity in steps:
                if net is None:
                    continue
                if net in seen:
                    if seen[net] != parity ^ polarity:
                        conflicts.append(net)
                    continue
                seen[net] = parity ^ polarity
                pending.append(net)
    return reached, ports, conflicts


def trace(design, args):
    netlist = design.netlist
    for port in ["test_mode", "scan_en"] + [f"scan_in[{chain}]" for chain in range(args.chains)]:
        if port not in netlist.port_bits:
            raise TraceError(f"no port {port}")
    shift = propagate(design, {"test_mode": 1, "scan_en": 1})
    func = propagate(design, {"test_mode": 0, "scan_en": 0})
    follower = Follower(design, shift)
    problems = []

    registers = {}
    clock_ports = [f"scan_clk{group}" for group in range(args.groups)]
    cache = {}
    for name in sorted(design.cells):
        if design.is_register(name):
            register = register_shift_path(design, name, shift)
            if register.problem is None:
                trace_clock(design, register, shift, follower, cache, clock_ports)
            if register.problem is None and register.clock_inverted:
                register.problem = f"takes {register.clock} inverted"
            if register.problem:
                problems.append(f"register {plain(name)} {register.problem}")
            registers[name] = register
        elif design.cells[name].sequential and not design.cells[name].clock_gate:
            problems.append(f"cell {plain(name)} ({design.cells[name].name}) holds state of unknown form")
    if not registers:
        raise TraceError("no registers in the netlist")

    chains = []
    owner = {}
    per_group = args.chains // args.groups
    for chain in range(args.chains):
        members = []
        parity = 0
        bit = f"scan_in[{chain}]"
        end = None
        while True:
            reached, ports, conflicts = follow_link(design, follower, registers, bit)
            if conflicts:
                problems.append(f"chain {chain}: net {plain(conflicts[0])} is reached in both polarities")
                break
            scan_outputs = [(port, polarity) for port, polarity in ports if port.startswith("scan_out[")]
            if len(reached) == 1 and not scan_outputs:
                name, link_parity = reached[0]
                if name in owner:
                    where = "itself" if owner[name] == chain else f"chain {owner[name]}"
                    problems.append(f"chain {chain}: register {plain(name)} after {len(members)} registers "
                                    f"is already on {where}")
                    break
                owner[name] = chain
                members.append(name)
                register = registers[name]
                outputs = [(design.pin_net(name, pin), polarity) for pin, polarity in register.outputs]
                if len(outputs) != 1:
                    problems.append(f"chain {chain}: register {plain(name)} has {len(outputs)} connected outputs")
                    break
                bit, polarity = outputs[0]
                parity ^= link_parity ^ polarity
                continue
            if not reached and len(scan_outputs) == 1 and scan_outputs[0][0] == f"scan_out[{chain}]":
                parity ^= scan_outputs[0][1]
                end = scan_outputs[0][0]
            elif not reached and not scan_outputs:
                problems.append(f"chain {chain}: breaks after {len(members)} registers at net {plain(bit)}")
            elif not reached and len(scan_outputs) == 1:
                problems.append(f"chain {chain}: ends at {scan_outputs[0][0]} after {len(members)} registers")
            else:
                places = [plain(name) for name, _parity in reached] + [port for port, _parity in scan_outputs]
                problems.append(f"chain {chain}: forks after {len(members)} registers, to {', '.join(places[:4])}")
            break
        group = chain // per_group
        clocks = sorted(set(registers[name].clock for name in members if registers[name].clock))
        chains.append({"chain": chain, "group": group, "clock": clocks[0] if len(clocks) == 1 else None,
                       "length": len(members), "inverts": parity, "complete": end is not None,
                       "registers": [plain(name) for name in members],
                       "outputs": [(registers[name].outputs or [("QN", 0)])[0][0] for name in members]})
        if members and clocks != [f"scan_clk{group}"]:
            problems.append(f"chain {chain}: registers on {', '.join(map(str, clocks)) or 'no scan clock'}, "
                            f"its group is scan_clk{group}")
        if func.get(f"scan_out[{chain}]") != 0:
            problems.append(f"scan_out[{chain}] is not held low with scan_en low")

    missing = [name for name in registers if name not in owner]
    if missing:
        problems.append(f"{len(missing)} registers on no chain, such as {plain(missing[0])}")
    return chains, registers, problems


def write_bench(path, chains, registers, scope, macros):
    groups = sorted(set(chain["group"] for chain in chains))
    members = {group: [] for group in groups}
    for chain in chains:
        for name, pin in zip(chain["registers"], chain["outputs"]):
            members[chain["group"]].append(f"{scope}.{reference(escape(name))}.{pin}")
    # the macros' write and chip enables, which shift must hold low
    enables = [f"{scope}.{reference(escape(name))}.{pin}" for name in macros for pin in ("ce_in", "we_in")]
    if not enables:
        raise TraceError("no SRAM macro in the netlist")
    lines = ["`timescale 1ns/1ps", "", "package shift_chain_map;"]
    lines.append(f"  localparam int MACRO_ENABLES = {len(enables)};")
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int GROUPS = {len(groups)};")
    lines.append(f"  localparam int LONGEST = {max(chain['length'] for chain in chains)};")
    lines.append(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};")
    lines.append(f"  localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(str(chain['inverts']) for chain in chains)}}};")
    lines.append(f"  localparam int CHAIN_GROUP [CHAINS] = '{{{', '.join(str(chain['group']) for chain in chains)}}};")
    lines.append(f"  localparam int GROUP_REGISTERS [GROUPS] = '{{{', '.join(str(len(members[group])) for group in groups)}}};")
    lines.append("endpackage")
    lines.append("")
    lines.append("module shift_group_state (")
    lines.append(",\n".join(f"  output wire [{len(members[group]) - 1}:0] group{group}" for group in groups))
    lines.append(");")
    for group in groups:
        lines.append(f"  assign group{group} = {{")
        lines.append(",\n".join(f"    {item}" for item in members[group]))
        lines.append("  };")
    lines.append("endmodule")
    lines.append("")
    lines.append(f"module shift_macro_enables (output wire [{len(enables) - 1}:0] enables);")
    lines.append("  assign enables = {")
    lines.append(",\n".join(f"    {item}" for item in enables))
    lines.append("  };")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="onager_dte")
    parser.add_argument("--liberty", action="append", required=True, help="cell functions, one flavour and the macros")
    parser.add_argument("--groups", type=int, default=4)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--json", help="chain order for other scripts")
    parser.add_argument("--bench", help="chain map and group state module for the shift testbench")
    parser.add_argument("--scope", default="shift_chains_tb.dut", help="netlist instance in the testbench")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        if not cells:
            raise TraceError("no liberty cells read")
        design = Design(read_netlist(args.netlist, args.top), cells)
        chains, registers, problems = trace(design, args)
    except (TraceError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL chain trace did not run: {error}")
        return 1

    print(f"{'chain':>5} {'group':>5} {'clock':>9} {'length':>6} {'inverts':>7}  first and last register")
    for chain in chains:
        ends = f"{chain['registers'][0]} ... {chain['registers'][-1]}" if chain["registers"] else "-"
        print(f"{chain['chain']:5d} {chain['group']:5d} {chain['clock'] or '-':>9} {chain['length']:6d} "
              f"{chain['inverts']:7d}  {ends}")
    lengths = [chain["length"] for chain in chains]
    print(f"{len(registers)} registers, {sum(lengths)} on chains, lengths {min(lengths)} to {max(lengths)}")
    for group in range(args.groups):
        count = sum(chain["length"] for chain in chains if chain["group"] == group)
        print(f"group {group}: {count} registers on scan_clk{group}")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"netlist": args.netlist, "chains": chains}, handle, indent=1)
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"FAIL scan chains: {len(problems)} problems")
        return 1
    if args.bench:
        macros = sorted(instance.name.lstrip("\\") for instance in design.netlist.instances.values()
                        if instance.master.startswith("fakeram7_"))
        try:
            write_bench(args.bench, chains, registers, args.scope, macros)
        except TraceError as error:
            print(f"FAIL {error}")
            return 1
    print(f"PASS scan chains: {args.chains} chains traced, every register on exactly one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
