#!/usr/bin/env python3
"""Puts the pins of a block's LEF abstract in the order of the RTL port list,
and checks that every port bit is there exactly once."""

import argparse
import re
import sys


class PortError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise PortError("unbalanced parentheses in the module header")


def rtl_ports(path, top):
    """Port bits of an ANSI module header as (name, direction), in the order
    declared, a bus from its left index to its right."""
    text = strip_comments(open(path).read())
    found = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not found:
        raise PortError(f"{path} has no module {top}")
    position = found.end()
    parameters = re.match(r"\s*#\s*\(", text[position:])
    if parameters:
        position = closing_paren(text, position + parameters.end() - 1) + 1
    opening = re.match(r"\s*\(", text[position:])
    if not opening:
        raise PortError(f"module {top} has no port list")
    start = position + opening.end() - 1
    body = text[start + 1:closing_paren(text, start)]

    ports = []
    direction = None
    for declaration in body.split(","):
        words = declaration.replace("[", " [").split()
        if not words:
            raise PortError(f"empty entry in the port list of {top}")
        if words[0] in ("input", "output", "inout"):
            direction = words.pop(0)
        if direction is None:
            raise PortError(f"port list of {top} is not in ANSI style")
        name = words.pop()
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
            raise PortError(f"cannot read the port declaration '{declaration.strip()}'")
        ranges = [word for word in words if word.startswith("[")]
        kinds = [word for word in words if not word.startswith("[")]
        if any(kind not in ("logic", "wire", "reg", "signed", "unsigned") for kind in kinds):
            raise PortError(f"cannot read the port declaration '{declaration.strip()}'")
        if not ranges:
            ports.append((name, direction))
            continue
        bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", "".join(ranges))
        if not bounds:
            raise PortError(f"port {name} has a range other than one of two numbers")
        left, right = int(bounds.group(1)), int(bounds.group(2))
        step = -1 if left >= right else 1
        ports.extend((f"{name}[{bit}]", direction) for bit in range(left, right + step, step))
    return ports


def read_abstract(path, top):
    """Lines before the first pin, the pin sections by name, and the lines after the last."""
    lines = open(path).read().splitlines(keepends=True)
    head, pins, tail = [], [], []
    inside = False
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if not inside:
            head.append(lines[index])
            if words[:2] == ["MACRO", top]:
                inside = True
            index += 1
            continue
        if words[:1] == ["PIN"]:
            if tail:
                raise PortError(f"line {index + 1}: pin {words[1]} after the obstructions")
            name = words[1]
            section = []
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                section.append(lines[index])
                index += 1
            if index == len(lines):
                raise PortError(f"pin {name} has no END")
            section.append(lines[index])
            pins.append((name, section))
        elif pins:
            tail.append(lines[index])
        else:
            head.append(lines[index])
        index += 1
    if not inside:
        raise PortError(f"{path} has no MACRO {top}")
    if not pins:
        raise PortError(f"{path} has no pins")
    return head, pins, tail


def pin_attribute(section, keyword):
    for line in section:
        words = line.replace(";", " ").split()
        if words[:1] == [keyword]:
            return words[1]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF abstract in the tool's pin order")
    parser.add_argument("--rtl", required=True, help="file of the top module")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        ports = rtl_ports(args.rtl, args.top)
        head, pins, tail = read_abstract(args.abstract, args.top)
    except (OSError, PortError) as error:
        print(f"FAIL check did not run: {error}")
        return 1

    failures = []
    sections = {}
    supplies = []
    for name, section in pins:
        if name in sections or name in [supply for supply, _ in supplies]:
            failures.append(f"pin {name} appears more than once")
            continue
        if pin_attribute(section, "USE") in ("POWER", "GROUND"):
            supplies.append((name, section))
        else:
            sections[name] = section

    ordered = []
    for name, direction in ports:
        if name not in sections:
            failures.append(f"port {name} has no pin")
            continue
        pin_direction = pin_attribute(sections[name], "DIRECTION")
        if pin_direction != direction.upper():
            failures.append(f"pin {name} is {pin_direction}, the RTL port is {direction}")
        ordered.append(sections.pop(name))
    for name in sections:
        failures.append(f"pin {name} is no port of {args.top}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL pin order: {len(failures)} faults in {args.abstract}")
        return 1

    with open(args.output, "w") as output:
        output.writelines(head)
        for section in ordered:
            output.writelines(section)
        for _, section in supplies:
            output.writelines(section)
        output.writelines(tail)

    tool_order = [name for name, section in pins if pin_attribute(section, "USE") not in ("POWER", "GROUND")]
    moved = sum(1 for name, (port, _) in zip(tool_order, ports) if name != port)
    print(f"{len(ports)} port bits of {args.top}, {len(ordered)} signal pins and {len(supplies)} supply pins "
          f"({', '.join(name for name, _ in supplies)}), {moved} moved from the tool's order")
    print(f"PASS pin order: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
