#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# remove_output_ports.py
# Netlist copy with some output ports made internal
# ----------------------------------------------------------------------------
"""Copy a flat Verilog netlist, turning the named output ports into wires.

Usage: remove_output_ports.py NETLIST.v COPY.v PORT [PORT ...]
"""

import re
import sys


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__.strip())
    source, copy, ports = argv[1], argv[2], set(argv[3:])
    text = open(source).read()

    # Port list of the first module
    header = re.search(r"^\s*module\s+([^\s(]+)\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"error: {source}: no module header")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"error: {source}: no port {', '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]
    text = (text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):])

    # Declarations become wires
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"error: {source}: {port} is not declared as an output")

    with open(copy, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main(sys.argv)
