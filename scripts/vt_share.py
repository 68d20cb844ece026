#!/usr/bin/env python3
"""SLVT share of the logic cells of a routed netlist."""

import argparse
import json
import os
import re
import sys
from collections import Counter, deque

FLAVOURS = ("R", "L", "SL", "SRAM")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
# physical-only classes of the kit's LEF; the decap cells are spacers there
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ANTENNACELL")
REGISTER = re.compile(r"^(S?DFF|SDF|ASYNC_DFF|DHL|DLL)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def kit_cells(platform):
    """{cell: (class, {pin: direction})} of the kit's standard cells."""
    cells = {}
    for flavour in FLAVOURS:
        path = os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        cell = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                cell = words[1]
                cells[cell] = ("", {})
            elif cell and words[:1] == ["CLASS"]:
                cells[cell] = (" ".join(words[1:]), cells[cell][1])
            elif cell and words[:1] == ["PIN"]:
                pin = words[1]
            elif cell and pin and words[:1] == ["DIRECTION"]:
                cells[cell][1][pin] = words[1]
            elif words[:2] == ["END", cell]:
                cell = pin = None
    if not cells:
        raise NetlistError(f"no cells in the kit's LEF under {platform}")
    return cells


def read_netlist(path):
    """Instances as (cell, name, {pin: net}), assigns as (left net, right net),
    and the module's ports, of a flat netlist."""
    text = open(path).read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    instances, assigns, ports = [], [], {}
    modules = 0
    index = 0

    def net(start):
        """One net expression from tokens[start]: its text and the next index."""
        position = start
        parts = []
        depth = 0
        while position < len(tokens):
            token = tokens[position]
            if depth == 0 and token in (")", ",", ";", "="):
                break
            depth += {"[": 1, "{": 1, "]": -1, "}": -1}.get(token, 0)
            parts.append(token[1:] if token.startswith("\\") else token)
            position += 1
        return "".join(parts), position

    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: the netlist must be flat")
            index = tokens.index(";", index) + 1
        elif token == "endmodule":
            index += 1
        elif token in KEYWORDS:
            end = tokens.index(";", index)
            if token in ("input", "output", "inout"):
                names = [word for word in tokens[index + 1:end] if re.match(r"[A-Za-z_\\]", word)]
                for name in names:
                    ports[name] = token
            index = end + 1
        elif token == "assign":
            left, index = net(index + 1)
            if tokens[index] != "=":
                raise NetlistError(f"cannot read the assign to {left}")
            right, index = net(index + 1)
            if tokens[index] != ";":
                raise NetlistError(f"cannot read the assign to {left}")
            assigns.append((left, right))
            index += 1
        elif re.match(r"[A-Za-z_]", token) and index + 2 < len(tokens) and tokens[index + 2] == "(":
            cell = token
            name = tokens[index + 1]
            name = name[1:] if name.startswith("\\") else name
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != "." or not re.match(r"[A-Za-z_]", tokens[index + 1]) or tokens[index + 2] != "(":
                    raise NetlistError(f"instance {name}: cannot read its connection list at '{tokens[index]}'")
                pin = tokens[index + 1]
                value, index = net(index + 3)
                if tokens[index] != ")":
                    raise NetlistError(f"instance {name}: cannot read pin {pin}")
                pins[pin] = value
                index += 1
            if tokens[index + 1] != ";":
                raise NetlistError(f"instance {name} does not end with ';'")
            instances.append((cell, name, pins))
            index += 2
        else:
            raise NetlistError(f"cannot read the statement at '{token}'")
    if modules == 0:
        raise NetlistError("no module")
    return instances, assigns, ports


def clock_cells(instances, assigns, cells, clock_ports):
    """Names of the cells that carry a clock from a clock port to the register
    clock pins: port buffers, muxes, tree and delay buffers."""
    loads = {}
    for position, (cell, name, pins) in enumerate(instances):
        directions = cells.get(cell, ("", {}))[1]
        for pin, value in pins.items():
            if value and directions.get(pin) == "INPUT":
                loads.setdefault(value, []).append(position)
    aliases = {}
    for left, right in assigns:
        aliases.setdefault(right, []).append(left)

    found = set()
    queue = deque(clock_ports)
    seen = set(queue)
    while queue:
        value = queue.popleft()
        following = list(aliases.get(value, []))
        for position in loads.get(value, []):
            cell, name, pins = instances[position]
            if cell not in cells or REGISTER.match(cell) or name in found:
                continue
            found.add(name)
            directions = cells[cell][1]
            following.extend(net for pin, net in pins.items() if directions.get(pin) == "OUTPUT")
        for net in following:
            if net not in seen:
                seen.add(net)
                queue.append(net)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/pnr/final.v")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--design", default="design.json", help="design description naming the macros and clocks")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share of the logic cells, percent")
    parser.add_argument("--report", help="file for a copy of the report")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    def finish(status):
        if args.report:
            with open(args.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        return status

    try:
        design = json.load(open(args.design))
        macros = set(design["macros"])
        clock_ports = [clock["port"] for clock in design["clocks"]]
        cells = kit_cells(args.platform)
        instances, assigns, ports = read_netlist(args.netlist)
    except (OSError, KeyError, ValueError, NetlistError) as error:
        say(f"FAIL check did not run: {error}")
        return finish(1)

    unknown = Counter(cell for cell, _, _ in instances if cell not in cells and cell not in macros)
    for cell, count in sorted(unknown.items()):
        say(f"FAIL cell {cell}: {count} instances, neither a cell of the kit nor a macro of the design")
    if unknown:
        say(f"FAIL SLVT share: {sum(unknown.values())} instances of unknown cells")
        return finish(1)

    logic = {}
    physical = 0
    macro_count = 0
    for cell, name, _ in instances:
        if cell in macros:
            macro_count += 1
        elif set(cells[cell][0].split()) & set(PHYSICAL_CLASSES):
            physical += 1
        else:
            flavour = CELL_NAME.match(cell)
            if not flavour:
                say(f"FAIL cell {cell}: no flavour in its name")
                return finish(1)
            logic[name] = flavour.group(2)
    if not logic:
        say(f"FAIL check did not run: {args.netlist} has no logic cells")
        return finish(1)

    missing = [port for port in clock_ports if port not in ports]
    if missing:
        say(f"FAIL check did not run: clock ports {', '.join(missing)} are not in the netlist")
        return finish(1)
    clocks = clock_cells(instances, assigns, cells, clock_ports) & logic.keys()
    scan_hold = {name for name in logic if name.startswith("scan_hold_buffer")}

    groups = [
        ("logic cells", set(logic)),
        ("scan hold cells", scan_hold),
        ("clock network cells", clocks),
        ("other logic cells", set(logic) - scan_hold - clocks),
    ]
    say(f"{args.netlist}: {len(instances)} instances, {physical} physical cells and {macro_count} macros left out")
    say(f"{'group':22} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SRAM':>7} {'SLVT %':>7} {'of all SLVT %':>13}")
    total_slvt = sum(1 for flavour in logic.values() if flavour == "SL")
    for label, names in groups:
        count = Counter(logic[name] for name in names)
        share = 100.0 * count["SL"] / len(names) if names else 0.0
        portion = 100.0 * count["SL"] / total_slvt if total_slvt else 0.0
        say(f"{label:22} {len(names):7d} {count['R']:7d} {count['L']:7d} {count['SL']:7d} {count['SRAM']:7d} {share:7.2f} {portion:13.1f}")

    share = 100.0 * total_slvt / len(logic)
    passed = share <= args.limit
    say(f"{'PASS' if passed else 'FAIL'} SLVT share: {share:.2f}% of {len(logic)} logic cells, "
        f"at most {args.limit:g}%")
    return finish(0 if passed else 1)


if __name__ == "__main__":
    sys.exit(main())
