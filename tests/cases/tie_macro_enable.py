#!/usr/bin/env python3
"""Copy a netlist with the chip enable of its first SRAM macro tied high."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tie_macro_enable.py NETLIST OUTPUT")
    text = open(sys.argv[1]).read()
    tied, count = re.subn(r"\.ce_in\([^)]*\)", ".ce_in(1'b1)", text, count=1)
    if count != 1:
        sys.exit("tie_macro_enable.py: no ce_in pin in the netlist")
    open(sys.argv[2], "w").write(tied)


if __name__ == "__main__":
    main()
