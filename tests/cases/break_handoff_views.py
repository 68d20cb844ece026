#!/usr/bin/env python3
"""Writes broken copies of the hand-off views, one fault a set, which the LEF
pin order check and the Liberty check must refuse."""

import argparse
import os
import re
import shutil
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces")


def pin_group(text, name):
    found = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text, re.M)
    if not found:
        sys.exit(f"no pin {name} to break")
    return found.start(), group_end(text, found.start())


def without_pin(text, name):
    start, end = pin_group(text, name)
    return text[:start] + text[end:]


def without_arc(text, name, kind):
    start, end = pin_group(text, name)
    pin = text[start:end]
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", pin):
        finish = group_end(pin, timing.start())
        if re.search(r"timing_type\s*:\s*" + kind + r"\s*;", pin[timing.start():finish]):
            return text[:start] + pin[:timing.start()] + pin[finish:] + text[end:]
    sys.exit(f"pin {name} has no {kind} arc to break")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--abstract", required=True, help="LEF abstract in the tool's pin order")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    corners = ("SS", "TT", "FF")
    views = {corner: open(os.path.join(args.views, f"{args.top}_{corner}.lib")).read() for corner in corners}
    os.makedirs(args.output, exist_ok=True)

    lef = open(args.abstract).read()
    found = re.search(r"^\s*PIN pkt_valid\n.*?^\s*END pkt_valid\n", lef, re.M | re.S)
    if not found:
        sys.exit("no pin pkt_valid in the abstract")
    open(os.path.join(args.output, "missing_pin.lef"), "w").write(lef[:found.start()] + lef[found.end():])

    faults = {
        "missing_pin": {"FF": without_pin(views["FF"], "pkt_valid")},
        "missing_hold": {"TT": without_arc(views["TT"], "gin_valid", "hold_rising")},
        "slow_fast_view": {"FF": views["SS"].replace(f"library ({args.top}_SS)", f"library ({args.top}_FF)", 1)},
        "truncated": {"SS": views["SS"][:len(views["SS"]) // 2]},
    }
    # a shift view whose chain 5 input is timed to the first group's clock
    shift_views = {corner: open(os.path.join(args.views, f"{args.top}_shift_{corner}.lib")).read() for corner in corners}
    start, end = pin_group(shift_views["TT"], "scan_in[5]")
    pin = shift_views["TT"][start:end]
    if 'related_pin : "scan_clk1"' not in pin:
        sys.exit("pin scan_in[5] of the TT shift view has no arc to scan_clk1 to break")
    shift_faults = {
        "shift_wrong_clock": {"TT": shift_views["TT"][:start] + pin.replace('"scan_clk1"', '"scan_clk0"') + shift_views["TT"][end:]},
    }

    for prefix, sets in ((args.top, faults), (f"{args.top}_shift", shift_faults)):
        for fault, broken in sets.items():
            folder = os.path.join(args.output, fault)
            os.makedirs(folder, exist_ok=True)
            for corner in corners:
                path = os.path.join(folder, f"{prefix}_{corner}.lib")
                if corner in broken:
                    open(path, "w").write(broken[corner])
                else:
                    shutil.copyfile(os.path.join(args.views, f"{prefix}_{corner}.lib"), path)
            print(f"{fault}: {', '.join(broken)} broken")
    return 0


if __name__ == "__main__":
    sys.exit(main())
