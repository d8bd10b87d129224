#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chains traced through the delivered netlist
# ----------------------------------------------------------------------------
"""Trace every scan chain of the routed netlist and write its description.

Usage: scan_chains.py --netlist NETLIST.v --out SCAN.txt

Each chain is followed from its scan_in bit through buffers, delay cells and
inverters to the next flop's SI pin, and from the flop's QN onward, until it
reaches its scan_out bit. Each flop's clock is traced back through the
clock tree to a clock port. Exits 1 when a chain forks, stops, crosses a
clock domain or ends on another chain's port.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from gate_netlist import InputError, Netlist, plain_name  # noqa: E402
from check_scan_shift import scan_destinations  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class ChainError(Exception):
    pass


def clock_port(flop, drivers, ports):
    """Port that clocks a flop, through buffers, inverters and clock gates."""
    net = flop.pins["CLK"][0]
    for _ in range(100):
        if net in ports:
            return net
        found = drivers.get(net, [])
        if len(found) != 1:
            raise ChainError(f"the clock of {plain_name(flop.name)} has {len(found)} drivers at {net}")
        instance, pin = found[0]
        if PASS_THROUGH.match(instance.master):
            net = instance.pins["A"][0]
        elif CLOCK_GATE.match(instance.master) and pin == "GCLK":
            net = instance.pins["CLK"][0]
        else:
            raise ChainError(f"the clock of {plain_name(flop.name)} stops at {plain_name(instance.name)}")
    raise ChainError(f"the clock of {plain_name(flop.name)} has no end")


def trace(netlist):
    loads, drivers = netlist.loads_and_drivers()
    clock_ports = {name for name, (direction, width) in netlist.ports.items()
                   if direction == "input" and width == 1}
    scan_inputs = netlist.port_bits("scan_in")
    scan_outputs = set(netlist.port_bits("scan_out"))

    chains = []
    for index, net in enumerate(scan_inputs):
        flops = []
        inversions = 0
        while True:
            found = scan_destinations(net, loads, scan_outputs)
            where = f"after {plain_name(flops[-1].name)}" if flops else "at its input"
            if len(found) != 1:
                raise ChainError(f"chain {index} has {len(found)} scan paths {where}")
            kind, target, passed = found[0]
            inversions += passed
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise ChainError(f"chain {index} ends on {target}")
                break
            flops.append(target)
            inversions += 1
            net = target.pins["QN"][0]
            if len(flops) > len(netlist.instances):
                raise ChainError(f"chain {index} runs in a loop")
        clocks = sorted({clock_port(flop, drivers, clock_ports) for flop in flops})
        if len(clocks) != 1:
            raise ChainError(f"chain {index} runs on {len(clocks)} clocks: {' '.join(clocks)}")
        chains.append({"index": index, "clock": clocks[0], "flops": flops,
                       "inverted": inversions % 2, "in": f"scan_in[{index}]",
                       "out": f"scan_out[{index}]"})

    seen = set()
    for chain in chains:
        for flop in chain["flops"]:
            if flop.name in seen:
                raise ChainError(f"{plain_name(flop.name)} lies on two chains")
            seen.add(flop.name)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist)
        chains = trace(netlist)
    except (InputError, ChainError, KeyError) as error:
        print(f"error: {error}")
        return 1

    lines = [f"Scan chains of {netlist.top}, traced through its routed netlist",
             "",
             "Position 0 is the flop that scan_in feeds, and the last position drives scan_out.",
             "The flops shift on the rising edge with scan_en high. Inverted chains give out",
             "the complement of the bit shifted in.",
             "",
             f"{'chain':<7}{'clock':<11}{'length':>7}  {'scan-in':<14}{'scan-out':<15}inverted"]
    for chain in chains:
        lines.append(f"{chain['index']:<7}{chain['clock']:<11}{len(chain['flops']):>7}  "
                     f"{chain['in']:<14}{chain['out']:<15}{'yes' if chain['inverted'] else 'no'}")
    total = sum(len(chain["flops"]) for chain in chains)
    lines.append(f"{'total':<18}{total:>7}")
    lines += ["", f"{'chain':<7}{'position':>8}  flop"]
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"{chain['index']:<7}{position:>8}  {plain_name(flop.name)}")

    with open(options.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"{len(chains)} chains, {total} flops: "
          + ", ".join(f"{chain['clock']} {len(chain['flops'])}" for chain in chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
