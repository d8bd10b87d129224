#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_mix.py
# Functions of the control logic, as the basis of the spare-cell mix
# ----------------------------------------------------------------------------
"""Counts the cells of the control logic by function.

The control logic is the fan-in of the registers of the tracker (without the
stored line data), the CAM, the link request and response logic (without the
line and data payloads), the bias walker and the APB registers, back to the
next register, port or SRAM output. Each cell is counted once however many
cones it lies in, and by its function: the master without size and
threshold. The table groups the functions by the spare that a metal fix
would use in their place.
"""
import argparse
import re
import sys
from collections import Counter

# Registers of the control logic, by instance name
CONTROL = re.compile(r"^\\?u_(tracker|link_if|apb_regs|bias_walker)\.")
# Data registers inside those units, which a fix of control does not touch
DATA = re.compile(r"stored_bytes|_payload|d2h_data_be|\.data")

# Output pins of the kit's cells
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

# Spare that stands in for each function in a metal fix
GROUPS = [
    ("inverter",            r"^(INV|CKINV)"),
    ("buffer",              r"^(BUF|HB)"),
    ("two-input NAND",      r"^(NAND|AND)"),
    ("two-input NOR",       r"^(NOR|OR)"),
    ("AND-OR",              r"^(AO|AOI)\d"),
    ("OR-AND",              r"^(OA|OAI)\d"),
    ("exclusive OR",        r"^(XOR|XNOR|MAJ|FA|HA)"),
    ("flip-flop",           r"^(SDF|DFF)"),
]


def parse(path):
    """Instances as name -> (function, {pin: net})."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(\w+)_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        function = re.sub(r"x\d+(p\d+)?(f|DC)?$|xp\d+$", "", master)
        cells[name] = (function, {pin: net.strip() for pin, net in pins.items()})
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist")
    args = parser.parse_args()
    cells = parse(args.netlist)
    if not cells:
        sys.exit("no cells read from " + args.netlist)
    driver = {}
    for name, (function, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name

    registers = [name for name, (function, _) in cells.items()
                 if function.startswith(("SDF", "DFF")) and CONTROL.match(name) and not DATA.search(name)]
    if not registers:
        sys.exit("no control registers found")
    seen = set()
    pending = []
    for name in registers:
        pending.extend(net for pin, net in cells[name][1].items() if pin not in OUTPUTS and pin != "CLK")
    while pending:
        net = pending.pop()
        name = driver.get(net)
        if name is None or name in seen:
            continue
        function, pins = cells[name]
        if function.startswith(("SDF", "DFF", "ICG", "TIE")):
            continue
        seen.add(name)
        pending.extend(n for pin, n in pins.items() if pin not in OUTPUTS)

    functions = Counter(cells[name][0] for name in seen)
    functions["flip-flop"] = len(registers)
    groups = Counter()
    unplaced = []
    for function, count in functions.items():
        for group, pattern in GROUPS:
            if function == "flip-flop" and group == "flip-flop" or re.match(pattern, function):
                groups[group] += count
                break
        else:
            unplaced.append(function)
    if unplaced:
        sys.exit("functions in no group: " + " ".join(sorted(unplaced)))
    logic = sum(count for group, count in groups.items() if group != "flip-flop")
    print(f"# Control logic of {args.netlist}: {len(registers)} registers, {logic} gates in their fan-in")
    print(f"{'group':22s} {'cells':>7s} {'share':>7s}")
    for group, _ in GROUPS:
        share = 100.0 * groups[group] / logic if group != "flip-flop" else 100.0 * groups[group] / (logic + groups[group])
        print(f"{group:22s} {groups[group]:7d} {share:6.1f}%")
    print("# functions:", " ".join(f"{f}={c}" for f, c in functions.most_common()))


if __name__ == "__main__":
    main()
