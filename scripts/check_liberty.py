#!/usr/bin/env python3
"""Checks the block's Liberty timing views against the RTL ports and against
each other."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile

from lef_pin_order import PortError, rtl_ports

# interfaces on core_clk, by prefix
CORE_PREFIXES = ("gin_", "dsc_", "pkt_")

PUNCTUATION = set("(){};:,")
TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    """(line, token), with punctuation as one-character strings and every
    name, number or quoted string as a one-element tuple."""
    position = 0
    line = 1
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise LibertyError(f"line {line}: cannot read '{text[position:position + 20]}'")
        token = found.group()
        if token.startswith('"'):
            yield line, (token[1:-1],)
        elif token in PUNCTUATION:
            yield line, token
        elif not (token[0].isspace() or token.startswith("/*") or token.startswith("\\")):
            yield line, (token,)
        line += token.count("\n")
        position = found.end()


def parse(text):
    stream = list(tokens(text))
    stream.append((stream[-1][0] if stream else 1, None))
    index = 0

    def take():
        nonlocal index
        line, token = stream[index]
        if token is None:
            raise LibertyError(f"line {line}: file ends inside a group")
        index += 1
        return line, token

    def word(line, token, after):
        if not isinstance(token, tuple):
            raise LibertyError(f"line {line}: '{token}' {after}")
        return token[0]

    def arguments():
        values = []
        while True:
            line, token = take()
            if token == ")":
                return values
            if token != ",":
                values.append(word(line, token, "in a list of values"))

    def body(group):
        while True:
            line, token = take()
            if token == "}":
                return
            name = word(line, token, "where a name belongs")
            line, token = take()
            if token == ":":
                values = []
                while True:
                    line, token = take()
                    if token == ";":
                        break
                    values.append(word(line, token, f"in attribute {name}, which has no ';'"))
                group.attributes[name] = " ".join(values)
            elif token == "(":
                values = arguments()
                if stream[index][1] == "{":
                    take()
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if stream[index][1] == ";":
                        take()
                    group.attributes.setdefault(name, values)
            else:
                raise LibertyError(f"line {line}: {token} after {name}")

    line, token = take()
    if token != ("library",) or take()[1] != "(":
        raise LibertyError("the file does not begin with a library group")
    library = Group("library", arguments())
    if take()[1] != "{":
        raise LibertyError("library group has no body")
    body(library)
    if stream[index][1] is not None:
        raise LibertyError(f"line {stream[index][0]}: text after the library group")
    return library


def first_value(group, table_kinds):
    for kind in table_kinds:
        for table in group.children(kind):
            values = table.attributes.get("values")
            if values:
                return float(values[0].split(",")[0])
    return None


def read_view(path, top):
    try:
        library = parse(open(path).read())
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(str(error))
    cells = [cell for cell in library.children("cell") if cell.name() == top]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells named {top}")
    cell = cells[0]

    pins = {}
    for pin in cell.children("pin"):
        pins.setdefault(pin.name(), []).append(pin)
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins.setdefault(pin.name(), []).append(pin)
    return library, pins


def arcs_of(pin):
    """(related pin, timing type, early, group) for each timing group of a pin."""
    found = []
    for timing in pin.children("timing"):
        related = timing.attributes.get("related_pin", "")
        kind = timing.attributes.get("timing_type", "combinational")
        found.append((related, kind, "sdf_cond" in timing.attributes, timing))
    return found


def read_back(command, path, top):
    """Pins of the cell as the timer reads them, or an error."""
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "read_back.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_liberty {{{os.path.abspath(path)}}}\n")
            handle.write(f"set pins [get_lib_pins -quiet */{top}/*]\n")
            handle.write('puts "read back [llength $pins] pins"\n')
        try:
            result = subprocess.run(shlex.split(command) + [script], capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise LibertyError(f"read-back did not run: {error}")
    output = result.stdout + result.stderr
    found = re.search(r"^read back (\d+) pins$", output, re.M)
    errors = [line for line in output.splitlines() if re.search(r"\bERROR\b|\bError\b", line)]
    if result.returncode != 0 or not found or errors:
        lines = errors or output.strip().splitlines() or ["no output"]
        raise LibertyError(f"read-back failed (exit {result.returncode}): {lines[0] if errors else lines[-1]}")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", metavar="CORNER=FILE", help="views from the slowest corner to the fastest")
    parser.add_argument("--rtl", required=True, help="file of the top module")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--chains", help="scan chain order; the views are then shift-mode views, timed to each chain's clock")
    parser.add_argument("--read-back", metavar="COMMAND", help="timer command that runs a Tcl script")
    args = parser.parse_args()

    try:
        ports = rtl_ports(args.rtl, args.top)
    except (OSError, PortError) as error:
        print(f"FAIL check did not run: {error}")
        return 1
    # the ports that must be timed, each with its clock
    if args.chains:
        try:
            chains = json.load(open(args.chains))["chains"]
            timed_ports = []
            for chain in chains:
                timed_ports.append((f"scan_in[{chain['chain']}]", "input", chain["clock"]))
                timed_ports.append((f"scan_out[{chain['chain']}]", "output", chain["clock"]))
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL check did not run: chains {args.chains}: {error}")
            return 1
        scan_ports = [name for name, _ in ports if name.startswith(("scan_in[", "scan_out["))]
        if not chains or sorted(scan_ports) != sorted(name for name, _, _ in timed_ports):
            print(f"FAIL check did not run: {len(chains)} chains for {len(scan_ports)} scan port bits")
            return 1
        timed_name = "scan"
    else:
        timed_ports = [(name, direction, args.clock) for name, direction in ports if name.startswith(CORE_PREFIXES)]
        timed_name = args.clock
    clock_of = {name: clock for name, _, clock in timed_ports}

    results = []
    output_delays = {}
    print(f"{'corner':6} {'file':32} {'MB':>6} {'pins':>5} {'arcs':>5} {'setup':>5} {'hold':>5} {'clk-out':>7}")
    for view in args.views:
        corner, _, path = view.partition("=")
        try:
            library, pins = read_view(path, args.top)
            timer_pins = read_back(args.read_back, path, args.top) if args.read_back else None
        except LibertyError as error:
            results.append((False, f"{corner} parse", f"{path}: {error}"))
            continue

        arcs = {name: arcs_of(groups[0]) for name, groups in pins.items()}
        kinds = [kind for found in arcs.values() for _, kind, _, _ in found]
        size = os.path.getsize(path) / 1e6
        print(f"{corner:6} {os.path.basename(path):32} {size:6.2f} {len(pins):5d} {len(kinds):5d} "
              f"{kinds.count('setup_rising'):5d} {kinds.count('hold_rising'):5d} {kinds.count('rising_edge'):7d}")
        results.append((True, f"{corner} parse", f"library {library.name()}"))

        if timer_pins is not None:
            results.append((timer_pins == len(pins), f"{corner} read-back",
                            f"the timer reads {timer_pins} pins, the file has {len(pins)}"))

        missing = [name for name, _ in ports if name not in pins]
        doubled = [name for name, groups in pins.items() if len(groups) > 1]
        extra = [name for name in pins if name not in dict(ports)]
        for name in missing:
            results.append((False, f"{corner} pin {name}", "missing"))
        for name in doubled:
            results.append((False, f"{corner} pin {name}", "listed more than once"))
        for name in extra:
            results.append((False, f"{corner} pin {name}", f"no port of {args.top}"))
        results.append((not (missing or doubled or extra), f"{corner} pins",
                        f"{len(ports) - len(missing)} of {len(ports)} RTL port bits"))

        untimed = []
        for name, direction, clock in timed_ports:
            if name not in pins:
                continue
            found = [(kind, early) for related, kind, early, _ in arcs[name] if related == clock]
            if direction == "input":
                needed = {("setup_rising", False), ("hold_rising", False)}
            else:
                needed = {("rising_edge", False), ("rising_edge", True)}
            lacking = sorted(f"{kind}{' early' if early else ''}" for kind, early in needed - set(found))
            if lacking:
                untimed.append(name)
                results.append((False, f"{corner} arcs {name}", f"no {', '.join(lacking)} arc to {clock}"))
            elif direction == "output":
                for related, kind, early, timing in arcs[name]:
                    if related == clock and kind == "rising_edge":
                        delay = first_value(timing, ("cell_rise", "cell_fall"))
                        if delay is None:
                            untimed.append(name)
                            results.append((False, f"{corner} arcs {name}", "clock-to-output arc without a delay table"))
                            continue
                        output_delays.setdefault(name, {}).setdefault(corner, {})["early" if early else "late"] = delay
        results.append((not untimed, f"{corner} {timed_name} arcs",
                        f"{len(timed_ports) - len(untimed)} of {len(timed_ports)} ports timed"))

    # clock-to-output must fall from each corner to the next faster one
    corners = [view.partition("=")[0] for view in args.views]
    shown = "scan_out[0]" if args.chains else "pkt_valid"
    if shown in output_delays:
        print(f"{shown} clock-to-output at the smallest slew and load, ps (late / early)")
        for corner in corners:
            times = output_delays[shown].get(corner)
            if times:
                print(f"  {corner:6} {times['late']:8.1f} {times['early']:8.1f}")
    for slower, faster in zip(corners, corners[1:]):
        compared = 0
        crossed = []
        for name, by_corner in output_delays.items():
            if slower in by_corner and faster in by_corner:
                for side in ("late", "early"):
                    compared += 1
                    if by_corner[faster][side] >= by_corner[slower][side]:
                        crossed.append(f"{name} {side}")
        if crossed:
            results.append((False, f"{faster} faster than {slower}",
                            f"{len(crossed)} of {compared} clock-to-output arcs are not, first {crossed[0]}"))
        else:
            results.append((compared > 0, f"{faster} faster than {slower}", f"{compared} clock-to-output arcs"))

    failures = 0
    for passed, name, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failures += 0 if passed else 1
    print(f"{'FAIL' if failures else 'PASS'} timing views: {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
