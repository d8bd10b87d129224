#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reset_unknowns.py
# Control outputs known after reset, in four states
# ----------------------------------------------------------------------------
"""Apply each reset for its minimum length with idle inputs, and check that
every valid, ready, credit and APB response output is 0 or 1 from the end of
its reset on, in the RTL and in a netlist.

Usage: check_reset_unknowns.py [--design design.json --rtl-models FILE ...]
                               [--netlist FINAL.v --lef FILE ... --cell-models DIR]
                               --macro-models FILE ... --work DIR
                               --simulate-rtl TEMPLATE --simulate-netlist TEMPLATE

Each TEMPLATE is the four-state simulator's command line, with {top} and
{files} for the testbench's name and the file list. Exits 1 on a miss and 2 when the
check cannot run.
"""

import argparse
import json
import os
import re
import subprocess
import sys

from gate_netlist import InputError, read_lef_cells, read_text, write_cell_models

# Minimum reset lengths of the interface specification, in cycles of each
# reset's own clock
CORE_RESET_CYCLES = 16
FAB_RESET_CYCLES  = 8
APB_RESET_CYCLES  = 4

# pclk cycles checked after the last reset ends
CHECKED_APB_CYCLES = 300

CONTROL_OUTPUT = re.compile(r"(valid|ready|credit)$|^apb_pslverr$|^apb_irq$")
PORT = re.compile(r"^\s*(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*[,;)]?", re.M)

# Each output is checked once the reset of its own side has ended. The AXI
# side is also held in reset by the core reset.
DOMAINS = {"d2h_": "core_released", "h2d_": "core_released",
           "axi_": "fab_released", "apb_": "apb_released"}


# ============================================================================
# Testbench
# ============================================================================
BENCH = """\
`timescale 1ns/1ps
module {top};

  logic clk_core   = 1'b0;
  logic clk_fab    = 1'b0;
  logic pclk       = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n  = 1'b0;
  logic rst_apb_n  = 1'b0;
  bit   core_released;
  bit   fab_released;
  bit   apb_released;
  int   checked_cycles;

{declarations}

  {design} dut (
{connections}
  );

  // clk_fab rises with every second clk_core edge, in the same time step.
  // The 889 ps period is split 444 and 445 to stay on the 1 ps grid.
  initial begin
    #0.3;
    forever begin
      clk_core = 1'b1;
      clk_fab  = ~clk_fab;
      #0.444;
      clk_core = 1'b0;
      #0.445;
    end
  end

  // pclk is asynchronous to both
  initial begin
    #3.7;
    forever #5 pclk = ~pclk;
  end

  // Minimum reset lengths, each released between two edges of its clock
  initial begin
    repeat ({core_cycles}) @(posedge clk_core);
    #0.2 rst_core_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat ({fab_cycles}) @(posedge clk_fab);
    #0.2 rst_fab_n = 1'b1;
    wait (core_released);
    fab_released = 1'b1;
  end

  initial begin
    repeat ({apb_cycles}) @(posedge pclk);
    #1 rst_apb_n = 1'b1;
    apb_released = 1'b1;
  end

  // Samples in the middle of every core cycle
  always @(negedge clk_core) begin
    if (core_released) begin
      checked_cycles++;
    end
{checks}
  end

  initial begin
    wait (core_released && fab_released && apb_released);
    repeat ({checked_apb_cycles}) @(posedge pclk);
{reports}
    $display("RESET DONE %0d", checked_cycles);
    $finish;
  end

endmodule
"""


def read_ports(path, top):
    text = read_text(path)
    module = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)\)\s*;", text, re.S | re.M)
    if module is None:
        raise InputError(f"{path}: no module {top}")
    body = text[module.start():]
    body = body[:body.find("endmodule")]
    ports = {}
    for direction, name in PORT.findall(body):
        ports.setdefault(name, direction)
    if not ports:
        raise InputError(f"{path}: module {top} has no ports")
    return ports


def write_bench(path, ports, top):
    checked = sorted(name for name, direction in ports.items()
                     if direction == "output" and CONTROL_OUTPUT.search(name))
    if not checked:
        raise InputError(f"{top} has no valid, ready or credit output")

    declarations = []
    checks = []
    reports = []
    for name in checked:
        domain = next((flag for prefix, flag in DOMAINS.items() if name.startswith(prefix)), None)
        if domain is None:
            raise InputError(f"no reset is known for the output {name}")
        declarations += [f"  wire {name};", f"  int  {name}_unknown;", f"  realtime {name}_first;"]
        checks += [f"    if ({domain} && $isunknown({name})) begin",
                   f"      if ({name}_unknown == 0) {name}_first = $realtime;",
                   f"      {name}_unknown++;",
                   "    end"]
        reports.append(f'    $display("OUTPUT {name} UNKNOWN %0d FIRST %0t", {name}_unknown, {name}_first);')

    connections = []
    for name, direction in sorted(ports.items()):
        if name in ("clk_core", "clk_fab", "pclk", "rst_core_n", "rst_fab_n", "rst_apb_n") \
                or name in checked:
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")

    text = BENCH.format(
        top="own_reset_bench", design=top, declarations="\n".join(declarations),
        connections=",\n".join(connections), checks="\n".join(checks), reports="\n".join(reports),
        core_cycles=CORE_RESET_CYCLES, fab_cycles=FAB_RESET_CYCLES, apb_cycles=APB_RESET_CYCLES,
        checked_apb_cycles=CHECKED_APB_CYCLES)
    with open(path, "w") as file:
        file.write(text)
    return checked


# ============================================================================
# Runs
# ============================================================================
def run(label, top_file, top, files, work, simulate):
    """One simulation. Returns (unknown outputs, checked core cycles)."""
    os.makedirs(work, exist_ok=True)
    bench = os.path.abspath(os.path.join(work, "own_reset_bench.sv"))
    checked = write_bench(bench, read_ports(top_file, top), top)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as file:
        file.write("\n".join([bench] + [os.path.abspath(path) for path in files]) + "\n")

    log_path = os.path.join(work, "simulation.log")
    with open(log_path, "w") as log:
        command = simulate.format(top="own_reset_bench", files=file_list)
        status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
    log_text = read_text(log_path)
    done = re.search(r"^RESET DONE (\d+)", log_text, re.M)
    results = re.findall(r"^OUTPUT (\w+) UNKNOWN (\d+) FIRST (\S+)", log_text, re.M)
    if status != 0 or done is None or len(results) != len(checked):
        print("\n".join(log_text.splitlines()[-15:]))
        raise InputError(f"the {label} simulation did not finish (exit {status}, log {log_path})")

    unknown = []
    for name, count, first in results:
        if int(count):
            unknown.append(name)
            print(f"{label}: {name} is unknown in {count} samples, the first at {first}")
    print(f"FIGURE reset_checked_outputs_{label} {len(checked)}")
    print(f"FIGURE reset_unknown_outputs_{label} {len(unknown)}")
    print(f"FIGURE reset_checked_core_cycles_{label} {done.group(1)}")
    return unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", help="design.json, whose files are the RTL")
    parser.add_argument("--rtl-models", nargs="*", default=[], help="models the RTL instantiates")
    parser.add_argument("--netlist")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--cell-models", help="the kit's folder of cell models")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate-rtl", help="simulator command with {top} and {files}")
    parser.add_argument("--simulate-netlist", help="simulator command with {top} and {files}")
    options = parser.parse_args()

    if not options.design and not options.netlist:
        print("error: neither the RTL nor a netlist is given")
        print("VERDICT FAIL reset unknowns: nothing to simulate")
        return 2

    failures = []
    try:
        for path in options.macro_models + options.rtl_models:
            if not os.path.isfile(path):
                raise InputError(f"{path}: no such file")

        if options.design:
            if not options.simulate_rtl:
                raise InputError("the RTL needs --simulate-rtl")
            # The design's paths are relative to its own folder
            design = json.loads(read_text(options.design))
            root = os.path.dirname(os.path.abspath(options.design))
            rtl = [os.path.join(root, path) for path in design["files"]]
            top_file = next((path for path in rtl if os.path.basename(path) == design["top"] + ".sv"), rtl[-1])
            unknown = run("rtl", top_file, design["top"], rtl + options.rtl_models + options.macro_models,
                          os.path.join(options.work, "rtl"), options.simulate_rtl)
            if unknown:
                failures.append(f"{len(unknown)} RTL outputs")

        if options.netlist:
            if not options.lef or not options.cell_models or not options.simulate_netlist:
                raise InputError("a netlist needs --lef, --cell-models and --simulate-netlist")
            lef_cells = read_lef_cells(options.lef)
            work = os.path.join(options.work, "netlist")
            models = write_cell_models(options.cell_models, os.path.join(work, "cells"), lef_cells)
            top = re.search(r"^\s*module\s+(\w+)", read_text(options.netlist), re.M)
            if top is None:
                raise InputError(f"{options.netlist}: no module")
            unknown = run("netlist", options.netlist, top.group(1),
                          [options.netlist] + models + options.macro_models, work, options.simulate_netlist)
            if unknown:
                failures.append(f"{len(unknown)} netlist outputs")
    except (InputError, KeyError, ValueError) as error:
        print(f"error: {error}")
        print("VERDICT FAIL reset unknowns: the check cannot run")
        return 2

    runs = " and ".join(label for label, given in (("RTL", options.design), ("netlist", options.netlist))
                        if given)
    if failures:
        print(f"VERDICT FAIL reset unknowns: {' and '.join(failures)} are unknown after reset")
        return 1
    print(f"VERDICT PASS reset unknowns: every control output of the {runs} is known "
          f"for {CHECKED_APB_CYCLES} pclk cycles after the minimum resets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
