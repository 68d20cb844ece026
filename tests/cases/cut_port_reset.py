#!/usr/bin/env python3
"""Writes a copy of a netlist in which the register behind one output port
takes its own output as data, so that its reset no longer acts and the port
stays unknown from an unknown start. The reset check must find it."""

import argparse
import re
import sys


def driver(text, net):
    """Start, end and text of the statement that drives a net."""
    match = re.search(r"\.(Y|QN|Q)\(" + re.escape(net) + r"\s*\)", text)
    if not match:
        sys.exit(f"no driver of {net}")
    start = text.rindex(";", 0, match.start()) + 1
    end = text.index(";", match.end())
    return start, end, text[start:end]


def connection(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    return match.group(1).strip() if match else None


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", default="gin_ready")
args = parser.parse_args()

text = open(args.netlist).read()
net = args.port
while True:
    start, end, statement = driver(text, net)
    master = statement.split()[0]
    if re.match(r"(BUF|INV|HB|CKINV)", master):
        net = connection(statement, "A")
        continue
    break
if not master.startswith("SDFH"):
    sys.exit(f"{args.port} is driven by {master}, not a register")
output = connection(statement, "QN")
data = re.search(r"\.D\(([^()]*)\)", statement)
if output is None or data is None:
    sys.exit(f"cannot read the register {statement.split()[1]}")
cut = statement[:data.start(1)] + output + statement[data.end(1):]
open(args.output, "w").write(text[:start] + cut + text[end:])
print(f"{args.port}: register {statement.split()[1]} takes its own output {output} as data")
