#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_breakdown.py
# Synthesized cells and area by top-level unit
# ----------------------------------------------------------------------------
"""Count the cells of a flat netlist by top-level unit.

Usage: cell_breakdown.py --netlist 1_synth.v --liberty FILE [FILE ...]
                         [--report synth_cells.txt] [--out FILE.rst]

Exits 2 when an input is missing or cannot be read.
"""

import argparse
import collections
import gzip
import hashlib
import re
import subprocess
import sys

from gate_netlist import OUTPUT_PINS, InputError, Netlist, is_register, plain_name


# ============================================================================
# Inputs
# ============================================================================
def read_liberty_areas(paths):
    areas = {}
    statement = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)|^\s*area\s*:\s*([0-9.eE+-]+)", re.M)
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as file:
                text = file.read()
        except (OSError, EOFError) as error:
            raise InputError(f"{path}: {getattr(error, 'strerror', None) or error}")
        cell = None
        for match in statement.finditer(text):
            if match.group(1):
                cell = match.group(1)
            elif cell is not None:
                areas.setdefault(cell, float(match.group(2)))
                cell = None
    if not areas:
        raise InputError("the Liberty files give no cell area")
    return areas


def read_netlist(path):
    # The shared reader stops on a cut file with a bare index error.
    try:
        return Netlist(path)
    except (ValueError, IndexError):
        raise InputError(f"{path}: cannot be parsed, the file may be cut short")


def read_synthesis_totals(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    match = re.search(r"^\s*(\d+)\s+([0-9.]+)\s+cells\s*$", text, re.M)
    if not match:
        raise InputError(f"{path}: no line with the cell total")
    return int(match.group(1)), float(match.group(2))


def file_digest(path):
    try:
        with open(path, "rb") as file:
            return hashlib.sha256(file.read()).hexdigest()[:12]
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {head}" + (" with local changes" if changes else "")


# ============================================================================
# Units
# ============================================================================
def unit_of(name):
    name = plain_name(name)
    return name.split(".")[0] if name.startswith("u_") else "top"


def units_by_fanout(netlist, named):
    """Unit of every cell, the unnamed ones taking that of the nearest named sink.

    Synthesis names only registers, clock gates and macros, so a gate is
    counted with the first of these that its output reaches. Gates that
    reach only output ports count as top.
    """
    loads, drivers = netlist.loads_and_drivers()
    units = dict(named)
    frontier = [(instance, unit) for instance, unit in named.items()]
    for port, (direction, _) in netlist.ports.items():
        if direction == "output":
            for bit in netlist.port_bits(port):
                for driver, _ in drivers.get(bit, []):
                    if driver.name not in units:
                        units[driver.name] = "top"
                        frontier.append((driver.name, "top"))
    by_name = {instance.name: instance for instance in netlist.instances}
    while frontier:
        following = []
        for name, unit in frontier:
            for pin, bits in by_name[name].pins.items():
                if pin in OUTPUT_PINS:
                    continue
                for bit in bits:
                    for driver, _ in drivers.get(bit, []):
                        if driver.name not in units:
                            units[driver.name] = unit
                            following.append((driver.name, unit))
        frontier = following
    return units


def table(rows, total_cells, total_area):
    header = ("unit", "cells", "share", "area um2")
    lines = [(unit, f"{cells:,}", f"{100.0 * cells / total_cells:.1f}%", f"{area:,.1f}")
             for unit, cells, area in rows]
    lines.append(("total", f"{total_cells:,}", "100.0%", f"{total_area:,.1f}"))
    widths = [max(len(header[column]), *(len(line[column]) for line in lines)) for column in range(4)]
    rule = " ".join("=" * width for width in widths)

    def row(values):
        return " ".join(value.ljust(width) if column == 0 else value.rjust(width)
                        for column, (value, width) in enumerate(zip(values, widths))).rstrip()

    return [rule, row(header), rule] + [row(line) for line in lines] + [rule]


def count(units, netlist, areas):
    cells = collections.Counter()
    area = collections.defaultdict(float)
    for instance in netlist.instances:
        unit = units[instance.name]
        cells[unit] += 1
        area[unit] += areas[instance.master]
    order = sorted(cells, key=lambda unit: (unit == "top", -cells[unit], unit))
    return [(unit, cells[unit], area[unit]) for unit in order]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report")
    parser.add_argument("--out")
    options = parser.parse_args()

    try:
        digest = file_digest(options.netlist)
        netlist = read_netlist(options.netlist)
        areas = read_liberty_areas(options.liberty)
        unknown = sorted({instance.master for instance in netlist.instances} - set(areas))
        if unknown:
            raise InputError(f"no Liberty file gives the area of {', '.join(unknown[:5])}")
        total_cells = len(netlist.instances)
        total_area = sum(areas[instance.master] for instance in netlist.instances)
        if options.report:
            report_cells, report_area = read_synthesis_totals(options.report)
            if report_cells != total_cells or abs(report_area - total_area) > 0.01:
                raise InputError(f"{options.report} gives {report_cells} cells of {report_area:.3f} um2, "
                                 f"the netlist {total_cells} of {total_area:.3f} um2")
    except InputError as error:
        print(f"error: {error}")
        return 2

    named = {instance.name: unit_of(instance.name) for instance in netlist.instances}
    by_fanout = units_by_fanout(netlist, {name: unit for name, unit in named.items() if unit != "top"})
    anonymous = sum(1 for unit in named.values() if unit == "top")

    # Inverters on the Q side of flops that only have QN
    loads, drivers = netlist.loads_and_drivers()
    inverters = [instance for instance in netlist.instances if instance.master.startswith("INV")]
    beside = collections.Counter()
    for inverter in inverters:
        for driver, pin in drivers.get(inverter.pins["A"][0], []):
            if pin == "QN" and is_register(driver.master):
                beside[named[driver.name]] += 1

    text = [f"Made from {options.netlist} (sha256 {digest}) at {commit()}.", "",
            "Cells by the unit in their instance names", "-----------------------------------------", "",
            f"Synthesis names only registers, clock gates and macros, so the {anonymous:,} gates "
            "without a name of their own fall under top.", ""]
    text += table(count(named, netlist, areas), total_cells, total_area)
    text += ["", "Cells by the unit they feed", "---------------------------", "",
             "Each unnamed gate is counted with the unit of the first named cell that its output "
             "reaches, and gates that reach only output ports stay under top.", ""]
    text += table(count(by_fanout, netlist, areas), total_cells, total_area)
    text += ["", "Inverters on a QN output", "------------------------", "",
             f"Of {len(inverters):,} inverters, {sum(beside.values()):,} take their input from the QN "
             "pin of a flop. They are listed by the unit of that flop.", ""]
    rows = sorted(beside.items(), key=lambda item: (-item[1], item[0]))
    widths = (max(len("unit"), *(len(unit) for unit, _ in rows)), 9)
    rule = f"{'=' * widths[0]} {'=' * widths[1]}"
    text += [rule, f"{'unit'.ljust(widths[0])} {'inverters':>9}", rule]
    text += [f"{unit.ljust(widths[0])} {number:>9,}" for unit, number in rows]
    text += [f"{'total'.ljust(widths[0])} {sum(beside.values()):>9,}", rule]

    output = "\n".join(text) + "\n"
    if options.out:
        with open(options.out, "w") as file:
            file.write(output)
    print(output, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
