#!/usr/bin/env python3
"""Writes a copy of a netlist in which two registers of one scan chain have
swapped their scan inputs, a fault that the shift simulation must find."""

import argparse
import json
import re
import sys


def statement_span(text, instance):
    escaped = instance if re.fullmatch(r"[A-Za-z_][\w$]*", instance) else "\\" + instance + " "
    match = re.search(r"\s" + re.escape(escaped) + r"\s*\(", text)
    if not match:
        sys.exit(f"no instance {instance}")
    return match.start(), text.index(";", match.end())


def scan_input(text, span):
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, *span)
    if not match:
        sys.exit(f"no SI connection near {text[span[0]:span[0] + 80]!r}")
    return match


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chains", required=True, help="chain order written by scripts/scan_chains.py")
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--positions", type=int, nargs=2, default=[100, 300])
args = parser.parse_args()

registers = json.load(open(args.chains))["chains"][args.chain]["registers"]
first, second = (registers[position] for position in sorted(args.positions))
text = open(args.netlist).read()
spans = sorted([statement_span(text, first), statement_span(text, second)])
matches = [scan_input(text, span) for span in spans]
later, earlier = matches[1], matches[0]
text = (text[:earlier.start(1)] + later.group(1) + text[earlier.end(1):later.start(1)]
        + earlier.group(1) + text[later.end(1):])
open(args.output, "w").write(text)
print(f"chain {args.chain}: {first} and {second} swap scan inputs")
