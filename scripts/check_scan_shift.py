#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan_shift.py
# Shift simulation through every scan chain
# ----------------------------------------------------------------------------
"""Trace the scan chains of a netlist and shift patterns through all of them.

Usage: check_scan_shift.py --netlist FINAL.v --lef FILE [FILE ...]
                           --cell-models DIR --macro-models FILE [FILE ...]
                           --work DIR --simulate TEMPLATE
                           [--spare-figures SPARES.toml]

TEMPLATE is the four-state simulator's command line, with {top} and {files}
for the testbench's name and the file list. With the spare figures, the
flops named spare_... are counted apart from the chains: their number must
be the figures' and every input must be on a net that a TIELO cell drives.
Exits 1 on a miss and 2 when the check cannot run.
"""

import argparse
import os
import re
import subprocess
import sys

from check_spare_coverage import LISTED_LINES, SPARE_PREFIX, read_figures
from gate_netlist import (OUTPUT_PINS, InputError, Netlist, is_register, plain_name, read_lef_cells,
                          write_cell_models)

CHAIN_COUNT    = 20
CLOCK_PORTS    = ("clk_core", "clk_fab", "pclk")
RESET_PORTS    = ("rst_core_n", "rst_fab_n", "rst_apb_n")
PASS_THROUGH   = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING      = re.compile(r"^(INV|CKINV)")
SHIFT_HALF_NS  = 5
SPARE_INPUTS   = {"SDF": ("CLK", "D", "SE", "SI"), "DFF": ("CLK", "D")}


class ChainError(Exception):
    pass


# ============================================================================
# Chains
# ============================================================================
def scan_destinations(net, loads, scan_outputs):
    """Scan inputs and scan_out bits that a net reaches through buffers and
    inverters, each with the inverters passed on the way."""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        if current in scan_outputs:
            found.append(("port", current, inversions))
        for instance, pin in loads.get(current, []):
            if pin == "SI" and instance.master.startswith("SDF"):
                found.append(("flop", instance, inversions))
            elif pin == "A" and PASS_THROUGH.match(instance.master):
                step = 1 if INVERTING.match(instance.master) else 0
                pending.append((instance.pins["Y"][0], inversions + step))
    return found


def is_spare(instance):
    return plain_name(instance.name).startswith(SPARE_PREFIX)


def trace_chains(netlist, spares_apart=False):
    loads, _ = netlist.loads_and_drivers()
    scan_inputs = netlist.port_bits("scan_in")
    scan_outputs = set(netlist.port_bits("scan_out"))
    if len(scan_inputs) != CHAIN_COUNT:
        raise ChainError(f"the netlist has {len(scan_inputs)} scan inputs, not {CHAIN_COUNT}")

    chains = []
    on_chain = set()
    for index, net in enumerate(scan_inputs):
        flops = []
        inversions = 0
        while True:
            found = scan_destinations(net, loads, scan_outputs)
            where = f"after {plain_name(flops[-1].name)}" if flops else "at its input"
            if not found:
                raise ChainError(f"chain {index} stops {where}, after {len(flops)} flops")
            if len(found) > 1:
                raise ChainError(f"chain {index} forks {where} into {len(found)} scan paths")
            kind, target, passed = found[0]
            inversions += passed
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise ChainError(f"chain {index} ends on {target}")
                break
            if target.name in on_chain:
                raise ChainError(f"chain {index} meets {plain_name(target.name)} a second time")
            on_chain.add(target.name)
            flops.append(target)
            inversions += 1
            net = target.pins["QN"][0]
        chains.append({"length": len(flops), "inverted": inversions % 2})

    off_chain = sum(1 for instance in netlist.instances
                    if is_register(instance.master) and instance.name not in on_chain
                    and not (spares_apart and is_spare(instance)))
    return chains, off_chain, on_chain


# ============================================================================
# Spare flops
# ============================================================================
def spare_flop_count(path):
    """Spare flops of the whole block by the figures."""
    figures = read_figures(path)
    return sum(number for master, number in figures["count"].items() if is_register(master))


def untied_spare_inputs(netlist, flops):
    """Inputs of spare flops on no net that a TIELO cell drives."""
    _, drivers = netlist.loads_and_drivers()
    untied = []
    for flop in flops:
        required = next((pins for family, pins in SPARE_INPUTS.items() if flop.master.startswith(family)), ())
        inputs = set(required) | {pin for pin in flop.pins if pin not in OUTPUT_PINS}
        for pin in sorted(inputs):
            bits = flop.pins.get(pin, [])
            sources = drivers.get(bits[0], []) if len(bits) == 1 else []
            if len(sources) != 1 or not (sources[0][0].master.startswith("TIELO") and sources[0][1] == "L"):
                net = " ".join(bits) or "no net"
                untied.append(f"{plain_name(flop.name)} {pin} on {net}")
    return untied


# ============================================================================
# Testbench
# ============================================================================
BENCH = """\
`timescale 1ns/1ps
module {top};

  localparam int CHAINS = {chain_count};
  localparam int STREAM = {stream};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  bit                stream [STREAM];
  int                mismatches [CHAINS];
  int                first_cycle [CHAINS];
  logic              first_value [CHAINS];

  always #{half} clock = ~clock;

  {design} dut (
{connections}
  );

  initial begin
    // Alternating bits for the longest chain, then a single one in zeros
    for (int bit_index = 0; bit_index < STREAM; bit_index++) begin
      stream[bit_index] = bit_index < {alternating} ? bit_index[0] : bit_index == {alternating};
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain]  = 0;
      first_cycle[chain] = -1;
    end

    // Bit n enters at rising edge n and leaves the last flop at edge n + length - 1
    scan_in = {{CHAINS{{stream[0]}}}};
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - LENGTH[chain] + 1;
        if (position >= 0 && position < STREAM) begin
          if (scan_out[chain] !== (stream[position] ^ INVERTED[chain])) begin
            if (mismatches[chain] == 0) begin
              first_cycle[chain] = cycle;
              first_value[chain] = scan_out[chain];
            end
            mismatches[chain]++;
          end
        end
      end
      scan_in = {{CHAINS{{(cycle + 1 < STREAM) ? stream[cycle + 1] : 1'b0}}}};
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d MISMATCHES %0d FIRST %0d GOT %b", chain, mismatches[chain],
               first_cycle[chain], first_value[chain]);
    end
    $display("SHIFT DONE %0d", CYCLES);
    $finish;
  end

endmodule
"""


def port_connections(netlist):
    lines = []
    for name, (direction, _) in sorted(netlist.ports.items()):
        if name in CLOCK_PORTS:
            value = "clock"
        elif name in RESET_PORTS or name == "scan_en":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"    .{name}({value})")
    return ",\n".join(lines)


def write_bench(path, netlist, chains):
    longest = max(chain["length"] for chain in chains)
    stream = 2 * longest + 1
    text = BENCH.format(
        top="own_scan_bench", design=netlist.top, chain_count=len(chains), stream=stream,
        cycles=longest + stream, half=SHIFT_HALF_NS, alternating=longest,
        lengths=", ".join(str(chain["length"]) for chain in chains),
        inverted=", ".join(f"1'b{chain['inverted']}" for chain in chains),
        connections=port_connections(netlist))
    with open(path, "w") as file:
        file.write(text)
    return longest + stream


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-models", required=True, help="the kit's folder of cell models")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--spare-figures", help="TOML file of the spare-cell figures")
    parser.add_argument("--allow-used", action="store_true",
                        help="take spare flops on a chain as used by a later ECO")
    options = parser.parse_args()

    # Chains of the netlist
    try:
        netlist = Netlist(options.netlist)
        lef_cells = read_lef_cells(options.lef)
        for path in options.macro_models:
            if not os.path.isfile(path):
                raise InputError(f"{path}: no such file")
        chains, off_chain, on_chain = trace_chains(netlist, spares_apart=bool(options.spare_figures))
        if options.spare_figures:
            spare_flops_expected = spare_flop_count(options.spare_figures)
    except InputError as error:
        print(f"error: {error}")
        print("VERDICT FAIL scan shift: the inputs cannot be read")
        return 2
    except ChainError as error:
        print(f"error: {error}")
        print("VERDICT FAIL scan shift: the chains cannot be traced")
        return 1

    lengths = [chain["length"] for chain in chains]
    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_flops_on_chains {sum(lengths)}")
    print(f"FIGURE scan_flops_off_chains {off_chain}")
    print(f"FIGURE scan_longest_chain {max(lengths)}")
    print(f"FIGURE scan_shortest_chain {min(lengths)}")
    print(f"FIGURE scan_inverting_chains {sum(chain['inverted'] for chain in chains)}")

    # Spare flops, whose faults need no simulation
    if options.spare_figures:
        spare_flops = [instance for instance in netlist.instances
                       if is_register(instance.master) and is_spare(instance)]
        used = [instance for instance in spare_flops if instance.name in on_chain]
        untied = untied_spare_inputs(netlist, [instance for instance in spare_flops
                                               if instance.name not in on_chain])
        print(f"FIGURE scan_spare_flops {len(spare_flops)}")
        print(f"FIGURE scan_spare_flops_on_chains {len(used)}")
        print(f"FIGURE scan_spare_flop_inputs_untied {len(untied)}")
        reasons = []
        if used and not options.allow_used:
            print(f"spare flop on a chain: {len(used)} spare flops, such as {plain_name(used[0].name)}")
            reasons.append(f"{len(used)} spare flops on chains")
        if len(spare_flops) != spare_flops_expected:
            print(f"spare flop count: {len(spare_flops)} in the netlist, "
                  f"{spare_flops_expected} by the figures")
            reasons.append(f"spare flop count {len(spare_flops)}, not {spare_flops_expected}")
        if untied:
            print(f"spare flop input not tied low: {len(untied)} pins of {len(spare_flops)} spare flops")
            for line in untied[:LISTED_LINES]:
                print(f"  {line}")
            if len(untied) > LISTED_LINES:
                print(f"  and {len(untied) - LISTED_LINES} more")
            reasons.append(f"{len(untied)} spare flop inputs not tied low")
        if reasons:
            print(f"VERDICT FAIL scan shift: {', '.join(reasons)}")
            return 1

    # Simulation
    os.makedirs(options.work, exist_ok=True)
    bench = os.path.join(options.work, "own_scan_bench.sv")
    cycles = write_bench(bench, netlist, chains)
    try:
        models = write_cell_models(options.cell_models, os.path.join(options.work, "cells"), lef_cells)
    except InputError as error:
        print(f"error: {error}")
        print("VERDICT FAIL scan shift: the cell models cannot be read")
        return 2
    file_list = os.path.join(options.work, "files.f")
    with open(file_list, "w") as file:
        file.write("\n".join([os.path.abspath(bench), os.path.abspath(options.netlist)] + models
                             + [os.path.abspath(path) for path in options.macro_models]) + "\n")

    command = options.simulate.format(top="own_scan_bench", files=file_list)
    log_path = os.path.join(options.work, "simulation.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
    log_text = open(log_path).read()
    results = re.findall(r"^CHAIN (\d+) MISMATCHES (\d+) FIRST (-?\d+) GOT (\S+)", log_text, re.M)
    if status != 0 or "SHIFT DONE" not in log_text or len(results) != len(chains):
        print("\n".join(log_text.splitlines()[-15:]))
        print(f"VERDICT FAIL scan shift: the simulation did not finish (exit {status}, log {log_path})")
        return 2

    failed = 0
    total = 0
    for chain, count, cycle, value in results:
        count = int(count)
        total += count
        if count:
            failed += 1
            length = chains[int(chain)]["length"]
            print(f"chain {chain} ({length} flops): {count} wrong bits, the first at cycle {cycle} ({value})")
    print(f"FIGURE scan_shift_cycles {cycles}")
    print(f"FIGURE scan_wrong_bits {total}")

    if failed or off_chain:
        reasons = []
        if failed:
            reasons.append(f"{failed} of {len(chains)} chains shift wrong bits")
        if off_chain:
            reasons.append(f"{off_chain} registers are on no chain")
        print(f"VERDICT FAIL scan shift: {', '.join(reasons)}")
        return 1
    spare_text = f", {len(spare_flops)} spare flops tied low" if options.spare_figures else ""
    print(f"VERDICT PASS scan shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops "
          f"shift {cycles} cycles without a wrong bit{spare_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
