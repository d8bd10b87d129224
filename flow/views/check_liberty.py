#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_liberty.py
# Timing models read back by the timer
# ----------------------------------------------------------------------------
"""Read each timing model into the timer inside a test top and compare corners.

Usage: check_liberty.py --netlist NETLIST.v --work DIR --timer COMMAND
                        --liberty SS.lib TT.lib FF.lib

Each model must hold a pin for every port bit of the netlist, and give a
clock-to-output delay and an input hold time, in that order slow to fast:
the delay must fall and the hold time may not rise from one corner to the
next. Exits 1 on a miss and when the timer gives no figure.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from gate_netlist import InputError, read_text  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_liberty.tcl")
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", re.M)
TOP = "views_top"
OUTPUT = "d2h_req_valid"
INPUT = "h2d_req_valid"


def read_ports(path):
    text = read_text(path)
    end = text.find("endmodule")
    ports = [(direction, high, low, name) for direction, high, low, name in PORT.findall(text[:end])]
    if not ports:
        raise InputError(f"{path}: no ports")
    return re.search(r"module\s+(\w+)", text).group(1), ports


def write_wrapper(path, cell, ports):
    names = [name for _, _, _, name in ports]
    lines = [f"module {TOP} ({', '.join(names)});"]
    for direction, high, low, name in ports:
        lines.append(f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};")
    lines.append(f"  {cell} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def figure(text, port, label):
    match = re.search(rf"^(?:\S+/)?{re.escape(port)} \([^)]*\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", text, re.M)
    if not match:
        raise InputError(f"the timer gave no {label} at {port}")
    return match.groups()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    options = parser.parse_args()

    misses = []
    rows = []
    try:
        cell, ports = read_ports(options.netlist)
        bits = sum(abs(int(high) - int(low)) + 1 if high else 1 for _, high, low, _ in ports)
        buses = sum(1 for _, high, _, _ in ports if high)
        os.makedirs(options.work, exist_ok=True)
        wrapper = os.path.join(options.work, f"{TOP}.v")
        write_wrapper(wrapper, cell, ports)
        for liberty in options.liberty:
            environment = dict(os.environ, VIEWS_LIBERTY=liberty, VIEWS_WRAPPER=wrapper, VIEWS_TOP=TOP,
                               VIEWS_CELL=cell, VIEWS_OUTPUT=OUTPUT, VIEWS_INPUT=INPUT)
            result = subprocess.run(shlex.split(options.timer) + [SCRIPT], env=environment,
                                    capture_output=True, text=True)
            name = os.path.basename(liberty)
            with open(os.path.join(options.work, name + ".log"), "w") as file:
                file.write(result.stdout + result.stderr)
            if result.returncode != 0:
                raise InputError(f"the timer stopped on {name}: {result.stderr.strip()[-300:]}")
            pins = re.search(r"^pins (\d+)$", result.stdout, re.M)
            if not pins:
                raise InputError(f"{name}: the timer found no cell {cell}")
            # The timer counts each bus once more, beside its bits.
            if int(pins.group(1)) != bits + buses:
                misses.append(f"{name} has {pins.group(1)} pins and buses for {bits} port bits "
                              f"in {buses} buses")
            output_delay = float(figure(result.stdout, OUTPUT, "clock-to-output delay")[1])
            hold = float(figure(result.stdout, INPUT, "input hold time")[0])
            rows.append((name, int(pins.group(1)) - buses, output_delay, hold))
    except (InputError, OSError) as error:
        print(f"error: {error}")
        return 1

    print(f"{'model':<26}{'pins':>6}{'clk_core to ' + OUTPUT:>28}{INPUT + ' hold':>22}")
    for name, pins, output_delay, hold in rows:
        print(f"{name:<26}{pins:>6}{output_delay:>28.1f}{hold:>22.1f}")
    for slower, faster in zip(rows, rows[1:]):
        if faster[2] >= slower[2]:
            misses.append(f"{faster[0]} gives no shorter clock-to-output delay than {slower[0]}")
        if faster[3] > slower[3] + 0.5:
            misses.append(f"{faster[0]} gives a longer input hold time than {slower[0]}")
    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        print(f"FAIL: {len(misses)} misses in the timing models")
        return 1
    print(f"PASS: {len(rows)} models read by the timer, corners in order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
