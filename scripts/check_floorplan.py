#!/usr/bin/env python3
"""Hold a placed layout of onager_dte to its floorplan and scan targets."""

import argparse
import glob
import math
import os
import re
import statistics
import sys


class CheckError(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)", text)
            if not match:
                raise CheckError(f"{path}:{number}: cannot read '{text}'")
            name, value = match.groups()
            if value.startswith("{"):
                settings[name] = [parse_value(item) for item in value[1:-1].split()]
            else:
                settings[name] = parse_value(value)
    return settings


def parse_value(text):
    try:
        return float(text)
    except ValueError:
        return text


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = self.height = 0.0
        self.cell_class = ""
        self.pins = {}
        self.supply_pins = {}
        self.pin_rects = {}


def read_lef(path, library):
    macro = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = Macro(words[1])
                library[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
            elif words[0] == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and pin is None:
                macro.cell_class = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                macro.pins[pin] = {"direction": "", "use": "SIGNAL"}
                macro.pin_rects[pin] = []
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                macro.pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macro.pins[pin]["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                macro.pin_rects[pin].append((layer, *map(float, words[1:5])))


def read_library(platform):
    library = {}
    lef_dir = os.path.join(platform, "lef")
    files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
    files += [os.path.join(lef_dir, "fakeram7_64x256.lef"), os.path.join(lef_dir, "fakeram7_256x32.lef")]
    for path in files:
        if not os.path.exists(path):
            raise CheckError(f"missing LEF {path}")
        read_lef(path, library)
    return library


def def_statements(lines):
    statement = []
    for line in lines:
        statement.extend(line.split())
        if statement and statement[-1] == ";":
            yield statement
            statement = []


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.supply_pins = {}
        self.blockages = []
        self.nets = {}
        self.signal_layers = set()


def read_def(path, site_height):
    layout = Layout()
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    parse_section(layout, section, body)
                    section = None
                    body = []
                else:
                    body.append(line)
                continue
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = words[0]
            elif words[0] == "UNITS":
                layout.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout.die = [value / layout.units for value in numbers[:4]]
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                layout.rows.append([x / layout.units, y / layout.units,
                                    (x + count * step) / layout.units, y / layout.units + site_height])
    if layout.die is None or not layout.rows or not layout.components or not layout.nets:
        raise CheckError(f"{path} lacks a die area, rows, components or nets")
    return layout


def parse_section(layout, section, lines):
    scale = layout.units
    for words in def_statements(lines):
        if section == "COMPONENTS":
            name, master = unescape(words[1]), words[2]
            if "PLACED" in words or "FIXED" in words:
                index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                x, y = float(words[index + 2]) / scale, float(words[index + 3]) / scale
                layout.components[name] = (master, x, y, words[index + 5])
            else:
                layout.components[name] = (master, None, None, None)
        elif section == "PINS":
            name = unescape(words[1])
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            if "PLACED" in words or "FIXED" in words:
                index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                position = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
            else:
                position = None
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            if use in ("POWER", "GROUND"):
                layout.supply_pins[name] = layer
            else:
                layout.pins[name] = (layer, position, direction)
        elif section == "BLOCKAGES":
            if words[1] != "PLACEMENT":
                continue
            density = 100.0
            if "PARTIAL" in words:
                density = float(words[words.index("PARTIAL") + 1])
            numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
            layout.blockages.append((numbers[:4], density))
        elif section == "NETS":
            name = unescape(words[1])
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            layout.nets[name] = connections
            for layer in ("M8", "M9", "Pad"):
                if layer in words[index:]:
                    layout.signal_layers.add(layer)


def read_netlist_cells(path, library):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                masters[match.group(2)] = match.group(1)
    if not masters:
        raise CheckError(f"no cells in {path}")
    unknown = sorted({master for master in masters.values() if master not in library})
    if unknown:
        raise CheckError(f"cells without a LEF in {path}: {', '.join(unknown[:5])}")
    return masters


def scan_equivalent(master):
    match = re.fullmatch(r"DFFHQN(x[123])_(ASAP7_75t_[A-Z]+)", master)
    return f"SDFH{match.group(1)}_{match.group(2)}" if match else master


ORIENTATIONS = {"N": 0, "W": 90, "S": 180, "E": 270, "FN": 0, "FW": 90, "FS": 180, "FE": 270}


def pin_edge(macro, orientation):
    """Side of the placed macro that carries its signal pins."""
    sides = set()
    for pin, rects in macro.pin_rects.items():
        if macro.pins[pin]["use"] in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in rects:
            if x1 <= 0.0:
                sides.add("west")
            elif x2 >= macro.width:
                sides.add("east")
            elif y1 <= 0.0:
                sides.add("south")
            elif y2 >= macro.height:
                sides.add("north")
    if len(sides) != 1:
        raise CheckError(f"{macro.name} has pins on {sorted(sides)}, not on one edge")
    side = sides.pop()
    order = ["west", "south", "east", "north"]
    if orientation.startswith("F"):
        side = {"west": "east", "east": "west"}.get(side, side)
    return order[(order.index(side) + ORIENTATIONS[orientation] // 90) % 4]


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def covered(region, boxes):
    """True when the boxes cover the region, sampled every 0.5 um."""
    steps_x = max(1, int((region[2] - region[0]) / 0.5))
    steps_y = max(1, int((region[3] - region[1]) / 0.5))
    for i in range(steps_x):
        x = region[0] + (i + 0.5) * (region[2] - region[0]) / steps_x
        for j in range(steps_y):
            y = region[1] + (j + 0.5) * (region[3] - region[1]) / steps_y
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return False
    return True


class Checker:
    def __init__(self, args):
        self.failures = 0
        self.settings = read_settings(args.settings)
        self.library = read_library(args.platform)
        self.site_height = 0.27
        self.layout = read_def(args.def_file, self.site_height)
        self.netlist = read_netlist_cells(args.netlist, self.library)
        rows = self.layout.rows
        self.core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
        self.macros = {}
        for name, (master, x, y, orientation) in self.layout.components.items():
            if self.library.get(master) is None:
                raise CheckError(f"component {name} has an unknown master {master}")
            if self.library[master].cell_class.startswith("BLOCK"):
                if x is None:
                    raise CheckError(f"macro {name} is not placed")
                self.macros[name] = (master, self.box(name), orientation)

    def report(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def box(self, name):
        master, x, y, orientation = self.layout.components[name]
        macro = self.library[master]
        if ORIENTATIONS[orientation] in (90, 270):
            return [x, y, x + macro.height, y + macro.width]
        return [x, y, x + macro.width, y + macro.height]

    def check_outline(self):
        width, height = self.core[2] - self.core[0], self.core[3] - self.core[1]
        aspect = width / height
        target = self.settings["core_aspect"]
        self.report(abs(aspect - target) <= 0.01 * target, "outline",
                    f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, target {target:g} east-west")

    def check_utilization(self):
        cells = 0.0
        macros = 0.0
        for master in self.netlist.values():
            macro = self.library[scan_equivalent(master)]
            area = macro.width * macro.height
            if macro.cell_class.startswith("BLOCK"):
                macros += area
            else:
                cells += area
        width, height = self.core[2] - self.core[0], self.core[3] - self.core[1]
        core = width * height
        utilization = (cells + macros) / core
        frozen = (self.settings["core_width"], self.settings["core_height"])
        # the core keeps the size fixed at RTL freeze, at 46% then
        self.report(abs(width - frozen[0]) <= 0.005 and abs(height - frozen[1]) <= 0.005, "utilization",
                    f"{100 * utilization:.2f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, "
                    f"core {width:.2f} x {height:.2f} um), in the core of {frozen[0]:g} x {frozen[1]:g} um "
                    f"fixed at RTL freeze")

    def check_macros(self):
        masters = [master for master, _, _ in self.macros.values()]
        expected = {"fakeram7_64x256": 8, "fakeram7_256x32": 2}
        counts = {master: masters.count(master) for master in expected}
        self.report(counts == expected and len(masters) == 10, "macro count", f"{counts}")

        halo = self.settings["macro_halo"]
        depth = self.settings["pin_keepout"]
        density = 100 * self.settings["pin_keepout_density"]
        keepouts = [box for box, limit in self.layout.blockages if limit <= density + 1e-6]
        cells = []
        for name, (master, x, y, _) in self.layout.components.items():
            if name not in self.macros and x is not None:
                macro = self.library[master]
                cells.append((name, [x, y, x + macro.width, y + macro.height]))

        centre_x = (self.core[0] + self.core[2]) / 2
        centre_y = (self.core[1] + self.core[3]) / 2
        for name, (master, box, orientation) in sorted(self.macros.items()):
            side = pin_edge(self.library[master], orientation)
            if side == "west":
                front = [box[0] - depth, box[1], box[0], box[3]]
            elif side == "east":
                front = [box[2], box[1], box[2] + depth, box[3]]
            elif side == "south":
                front = [box[0], box[1] - depth, box[2], box[1]]
            else:
                front = [box[0], box[3], box[2], box[3] + depth]
            inside = (front[0] >= self.core[0] - 1e-6 and front[2] <= self.core[2] + 1e-6
                      and front[1] >= self.core[1] - 1e-6 and front[3] <= self.core[3] + 1e-6)
            blocked = [other for other, (_, other_box, _) in self.macros.items()
                       if other != name and overlap(front, other_box)]
            self.report(inside and not blocked, f"orientation {name}",
                        f"{orientation}, pins face {side}" + ("" if inside else ", off the core")
                        + (f", onto {blocked[0]}" if blocked else ""))

            region = [front[0], max(front[1], self.core[1]), front[2], min(front[3], self.core[3])]
            self.report(covered(region, keepouts), f"keep-out {name}",
                        f"{depth:g} um in front of the {side} edge at most {density:g}% dense")

            grown = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
            intruders = [cell for cell, cell_box in cells if overlap(grown, cell_box)]
            self.report(not intruders, f"halo {name}",
                        f"{len(intruders)} cells within {halo:g} um" + (f", such as {intruders[0]}" if intruders else ""))

            macro_x = (box[0] + box[2]) / 2
            if "source" in name:
                placed = macro_x < centre_x and box[3] > centre_y
                where = "west of centre, north"
            elif "output" in name:
                placed = macro_x > centre_x and box[3] > centre_y
                where = "east of centre, north"
            else:
                placed = abs(macro_x - centre_x) < 0.15 * (self.core[2] - self.core[0]) and box[1] < centre_y
                where = "centre, south"
            self.report(placed, f"region {name}", f"centre at ({macro_x:.1f}, {(box[1] + box[3]) / 2:.1f}), plan: {where}")

    def check_pins(self):
        die = self.layout.die
        width = die[2] - die[0]
        limit = self.settings["southwest_limit"] * width
        rules = [
            ("gather", r"gin_.*", "west"),
            ("descriptor", r"dsc_.*", "west"),
            ("packet", r"pkt_.*", "east"),
            ("clock and test", r"(core_clk|core_rst_n|hclk|hresetn|test_mode|scan_.*)", "south"),
            ("AHB", r"(hsel|hwrite|hready|haddr.*|htrans.*|hsize.*|hburst.*|hprot.*|hwdata.*|hreadyout|hresp|hrdata.*|irq)", "south"),
        ]
        heights = {}
        for label, pattern, side in rules:
            names = [name for name in self.layout.pins if re.fullmatch(pattern, name)]
            wrong = []
            for name in names:
                layer, position, _ = self.layout.pins[name]
                if position is None:
                    wrong.append(name)
                    continue
                x, y = position
                edge = ("west" if abs(x - die[0]) < 0.5 else "east" if abs(x - die[2]) < 0.5
                        else "south" if abs(y - die[1]) < 0.5 else "north" if abs(y - die[3]) < 0.5 else "inside")
                if edge != side or (side == "south" and x > limit) or layer in self.settings["supply_only_layers"]:
                    wrong.append(name)
                heights.setdefault(label, []).append(y)
            detail = f"{len(names)} pins on the {side} edge" + (f" within {limit:.0f} um of the corner" if side == "south" else "")
            self.report(names and not wrong, f"pins {label}", detail + (f", misplaced: {', '.join(sorted(wrong)[:4])}" if wrong else ""))
        unmatched = [name for name in self.layout.pins
                     if not any(re.fullmatch(pattern, name) for _, pattern, _ in rules)]
        self.report(not unmatched, "pins without a side", ", ".join(unmatched[:5]) or "none")
        if heights.get("descriptor") and heights.get("gather"):
            below = max(heights["descriptor"]) < min(heights["gather"])
            self.report(below, "pins descriptor below gather",
                        f"descriptor up to {max(heights['descriptor']):.1f} um, gather from {min(heights['gather']):.1f} um")

    def check_layers(self):
        settings = self.settings
        ok = (settings["max_signal_layer"] == "M7" and settings["max_clock_layer"] == "M7"
              and sorted(settings["supply_only_layers"]) == ["M8", "M9"])
        self.report(ok, "routing layers",
                    f"signals {settings['min_signal_layer']}-{settings['max_signal_layer']}, "
                    f"clocks {settings['min_clock_layer']}-{settings['max_clock_layer']}, "
                    f"supply only {' '.join(settings['supply_only_layers'])}")
        self.report(not self.layout.signal_layers, "signal wires on supply layers",
                    ", ".join(sorted(self.layout.signal_layers)) or "none")
        layers = set(self.layout.supply_pins.values())
        present = sorted(self.layout.supply_pins) == ["VDD", "VSS"]
        self.report(present and layers <= set(settings["supply_only_layers"]), "supply pins",
                    f"{', '.join(sorted(self.layout.supply_pins)) or 'none'} on {', '.join(sorted(layers)) or 'no layer'}")

    def check_scan(self):
        layout = self.layout
        library = self.library
        drivers = {}
        loads = {}
        net_of = {}
        for net, connections in layout.nets.items():
            for owner, pin in connections:
                net_of[(owner, pin)] = net
                if owner == "PIN":
                    if layout.pins[pin][2] == "INPUT":
                        drivers[net] = (owner, pin)
                    else:
                        loads.setdefault(net, []).append((owner, pin))
                    continue
                master = library[layout.components[owner][0]]
                direction = master.pins.get(pin, {}).get("direction", "")
                if direction == "OUTPUT":
                    drivers[net] = (owner, pin)
                elif direction == "INPUT":
                    loads.setdefault(net, []).append((owner, pin))

        def master(name):
            return layout.components[name][0]

        def is_buffer(name):
            return re.match(r"(BUF|INV|CKINV|HB)", master(name)) is not None

        registers = sorted(name for name in layout.components if master(name).startswith("SDFH"))
        plain = sorted(name for name in layout.components if re.match(r"(DFF|SDFL|DHL|DLL)", master(name)))
        self.report(registers and not plain, "scan flops", f"{len(registers)} SDFH, {len(plain)} other registers")
        if not registers:
            return

        def reachable_loads(net):
            found = []
            pending = [net]
            while pending:
                current = pending.pop()
                for owner, pin in loads.get(current, []):
                    if owner != "PIN" and is_buffer(owner):
                        output = next((p for p, d in library[master(owner)].pins.items() if d["direction"] == "OUTPUT"), None)
                        if (owner, output) in net_of:
                            pending.append(net_of[(owner, output)])
                    else:
                        found.append((owner, pin))
            return found

        def source_of(net):
            """Net upstream of buffers, inverters and clock gates."""
            while net in drivers and drivers[net][0] != "PIN":
                owner = drivers[net][0]
                if is_buffer(owner):
                    net = net_of.get((owner, "A"))
                elif master(owner).startswith("ICG"):
                    net = net_of.get((owner, "CLK"))
                else:
                    break
            return net

        def mux_clock_net(prefix):
            """Net of a clock_mux wrapper, by its name or its driver's, with the most clock pins."""
            candidates = [(sum(1 for _, pin in loads.get(net, []) if pin.upper() == "CLK"), net)
                          for net in layout.nets
                          if net.startswith(prefix) or (net in drivers and drivers[net][0].startswith(prefix))]
            if not candidates or max(candidates)[0] == 0:
                return None
            return max(candidates)[1]

        group_count = int(self.settings["shift_groups"])
        group_nets = {}
        for group in range(group_count):
            net = mux_clock_net(f"u_core_clock_mux{group}")
            if net is None:
                raise CheckError(f"no clock net of u_core_clock_mux{group}")
            group_nets[net] = group
        fabric = mux_clock_net("u_fabric_clock_mux")
        if fabric is not None:
            group_nets[fabric] = 0

        group_of = {}
        unclocked = []
        for register in registers:
            root = source_of(net_of.get((register, "CLK")))
            if root in group_nets:
                group_of[register] = group_nets[root]
            else:
                unclocked.append(register)
        self.report(not unclocked, "register clocks", f"{len(unclocked)} registers off the group muxes"
                    + (f", such as {unclocked[0]}" if unclocked else ""))

        chain_count = group_count * int(self.settings["chains_per_group"])
        output_gates = set()
        for chain in range(chain_count):
            driver = drivers.get(net_of.get(("PIN", f"scan_out[{chain}]")))
            while driver and driver[0] != "PIN" and is_buffer(driver[0]):
                driver = drivers.get(net_of.get((driver[0], "A")))
            if driver and driver[0] != "PIN":
                output_gates.add(driver[0])

        def feeds_one_register(register):
            found = [item for item in reachable_loads(net_of.get((register, "QN")))
                     if item[1] != "SI" and item[0] not in output_gates]
            return len(found) == 1 and found[0][1] == "D" and master(found[0][0]).startswith("SDFH")

        enable_net = net_of.get(("PIN", "scan_en"))
        chains = []
        problems = []
        seen = set()
        for chain in range(chain_count):
            members = []
            net = net_of.get(("PIN", f"scan_in[{chain}]"))
            while True:
                found = reachable_loads(net) if net else []
                steps = [item for item in found if item[1] == "SI"]
                gates = [item for item in found if item[0] in output_gates]
                if len(steps) == 1 and steps[0][0] not in seen:
                    register = steps[0][0]
                    seen.add(register)
                    members.append(register)
                    net = net_of.get((register, "QN"))
                    continue
                if len(steps) == 0 and len(gates) == 1:
                    gate = gates[0][0]
                    other = "B" if gates[0][1] == "A" else "A"
                    output = net_of.get((gate, "Y"))
                    gated = master(gate).startswith("AND2") and source_of(net_of.get((gate, other))) == enable_net
                    if ("PIN", f"scan_out[{chain}]") not in reachable_loads(output) or not gated:
                        problems.append(f"chain {chain} ends on a gate that is not scan_out[{chain}] and scan_en")
                else:
                    problems.append(f"chain {chain} breaks after {len(members)} registers")
                break
            chains.append(members)
            if members:
                if any(group_of.get(register) != chain // int(self.settings["chains_per_group"]) for register in members):
                    problems.append(f"chain {chain} leaves group {chain // int(self.settings['chains_per_group'])}")
                if feeds_one_register(members[0]) or feeds_one_register(members[-1]):
                    problems.append(f"chain {chain} starts or ends on a synchronizer stage")
        lengths = [len(members) for members in chains]
        missing = len(registers) - len(seen)
        self.report(not problems and missing == 0, "chains",
                    f"{chain_count} chains, lengths {min(lengths)} to {max(lengths)}, {missing} registers on no chain"
                    + (f"; {problems[0]}" if problems else ""))
        spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
        limit = self.settings["chain_balance"]
        self.report(spread <= limit, "chain balance", f"{100 * spread:.1f}%, limit {100 * limit:g}%")

        limit = self.settings["group_share_limit"]
        shares = []
        medians = []
        for group in range(group_count):
            members = [register for register, value in group_of.items() if value == group]
            shares.append(len(members) / len(registers))
            xs = [layout.components[register][1] for register in members]
            medians.append(statistics.median(xs) if xs else math.nan)
        self.report(max(shares) <= limit, "group shares",
                    ", ".join(f"{100 * share:.1f}%" for share in shares) + f", limit {100 * limit:g}%")
        ordered = all(medians[index] < medians[index + 1] for index in range(group_count - 1))
        self.report(ordered, "groups west to east", "median x " + ", ".join(f"{value:.1f}" for value in medians) + " um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()
    try:
        checker = Checker(args)
        checker.check_outline()
        checker.check_utilization()
        checker.check_macros()
        checker.check_pins()
        checker.check_layers()
        checker.check_scan()
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL check did not run: {error!r}")
        return 1
    print(f"{'FAIL' if checker.failures else 'PASS'} floorplan: {checker.failures} checks failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
