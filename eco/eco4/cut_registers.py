#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_registers.py
# Netlist pair with unpaired registers cut out
# ----------------------------------------------------------------------------
"""Copies two flat netlists for the changed-endpoint compare. A register or
clock gate that only one of them has is taken out of it, and each of its
outputs becomes an input port that both copies get, so that the compare
pairs every register left and lists the endpoints that read a cut one.

Usage: cut_registers.py FIRST.v SECOND.v FIRST_OUT.v SECOND_OUT.v LIST.txt
LIST.txt names each cut register with the netlist it came from.
"""

import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|ICG)")
OUTPUTS = ("Q", "QN", "GCLK")


def statements(text):
    """Module header end, body statements with their spans, and the end"""
    start = text.index(";") + 1
    end = text.rindex("endmodule")
    spans = []
    position = start
    for piece in text[start:end].split(";"):
        spans.append((position, position + len(piece), piece))
        position += len(piece) + 1
    return start, end, spans


def registers(text):
    found = {}
    _, _, spans = statements(text)
    for first, last, piece in spans:
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\(", piece)
        if match and REGISTER.match(match.group(1)):
            name = match.group(2)
            found[name[1:] if name.startswith("\\") else name] = (first, last, piece)
    return found


def cut(text, names, found, ports):
    """Removes the named registers, and drives their output nets from new
    ports. Every port in ports is declared."""
    assigns = []
    removed = []
    for name in names:
        first, last, piece = found[name]
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", piece):
            if pin in OUTPUTS and net.strip():
                assigns.append(f"  assign {net.strip()} = {ports[(name, pin)]};")
        removed.append((first, last))
    for first, last in sorted(removed, reverse=True):
        text = text[:first] + "\n  // cut" + text[last:]
    header = re.search(r"^\s*module\s+[^\s(]+\s*\((.*?)\);", text, re.S | re.M)
    names_in_header = header.group(1).rstrip()
    added = "".join(f",\n    {port}" for port in ports.values())
    text = text[:header.end(1)] + added + text[header.end(1):]
    declarations = "".join(f"\n  input {port};" for port in ports.values())
    body = text.index(";", header.end(0) - 1) + 1
    text = text[:body] + declarations + text[body:]
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(assigns) + "\n" + text[end:]


def main(argv):
    if len(argv) != 6:
        sys.exit(__doc__.strip())
    first_path, second_path, first_out, second_out, listing = argv[1:]
    texts = [open(first_path).read(), open(second_path).read()]
    found = [registers(text) for text in texts]
    only = [sorted(set(found[0]) - set(found[1])), sorted(set(found[1]) - set(found[0]))]
    only = [[name for name in names if not name.startswith("spare_")] for names in only]

    ports = {}
    for side, names in enumerate(only):
        for name in names:
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", found[side][name][2]):
                if pin in OUTPUTS and net.strip():
                    ports[(name, pin)] = f"eco_cut_{len(ports)}"

    with open(listing, "w") as file:
        for side, names in enumerate(only):
            for name in names:
                file.write(f"{('first', 'second')[side]} {name}\n")
    for side, path in enumerate((first_out, second_out)):
        mine = {key: port for key, port in ports.items() if key[0] in only[side]}
        text = cut(texts[side], only[side], found[side], mine)
        others = [port for key, port in ports.items() if key[0] not in only[side]]
        if others:
            header = re.search(r"^\s*module\s+[^\s(]+\s*\((.*?)\);", text, re.S | re.M)
            text = (text[:header.end(1)] + "".join(f",\n    {port}" for port in others)
                    + text[header.end(1):])
            body = text.index(";", header.end(0) - 1) + 1
            text = text[:body] + "".join(f"\n  input {port};" for port in others) + text[body:]
        with open(path, "w") as file:
            file.write(text)
    print(f"cut {len(only[0])} registers from {first_path} and {len(only[1])} from {second_path}")


if __name__ == "__main__":
    main(sys.argv)
