#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_hold_area.py
# Hold repair cells as a share of cell area
# ----------------------------------------------------------------------------
"""Area of the cells that hold repair inserted, against all standard cells.

Usage: check_hold_area.py --netlist FINAL.v --lef FILE [FILE ...] [--prefix hold]

A cell counts as hold repair's if its master is one of the kit's delay cells
(HB*), which the flow lets no other step use, or if its name is the repair's
prefix followed by a number, as the layout tool names the buffers it adds
for hold. Taps, fill, decap and macros are left out of both areas.
Exits 1 over the limit and 2 when the check cannot run.
"""

import argparse
import re
import sys

from gate_netlist import InputError, Netlist, is_macro, is_physical_only, plain_name, read_lef_cells

# Limit of the specification, in percent of the standard-cell area
HOLD_AREA_LIMIT_PCT = 10.0

DELAY_CELL = re.compile(r"^HB\d")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="hold", help="name prefix of hold repair's buffers")
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist)
        cells = read_lef_cells(options.lef)
        unknown = sorted({instance.master for instance in netlist.instances} - set(cells))
        if unknown:
            raise InputError(f"no LEF defines {', '.join(unknown[:5])}")
    except InputError as error:
        print(f"error: {error}")
        print("VERDICT FAIL hold area: the inputs cannot be read")
        return 2

    repair_name = re.compile(r"^" + re.escape(options.prefix) + r"\d+$")
    cell_area = 0.0
    hold_area = 0.0
    delay_cells = 0
    named_buffers = 0
    for instance in netlist.instances:
        cell = cells[instance.master]
        if is_macro(cell) or is_physical_only(cell):
            continue
        area = cell["width"] * cell["height"]
        cell_area += area
        if DELAY_CELL.match(instance.master):
            delay_cells += 1
            hold_area += area
        elif repair_name.match(plain_name(instance.name)):
            named_buffers += 1
            hold_area += area

    if cell_area == 0.0:
        print(f"error: {options.netlist} holds no standard cell")
        print("VERDICT FAIL hold area: no standard-cell area")
        return 2

    share = 100.0 * hold_area / cell_area
    print(f"FIGURE hold_delay_cells {delay_cells}")
    print(f"FIGURE hold_named_buffers {named_buffers}")
    print(f"FIGURE hold_area_um2 {hold_area:.1f}")
    print(f"FIGURE cell_area_um2 {cell_area:.1f}")
    print(f"FIGURE hold_area_pct {share:.2f}")

    summary = (f"{delay_cells + named_buffers} hold cells, {hold_area:.1f} um2 of {cell_area:.1f} um2 "
               f"({share:.2f}%)")
    if share > HOLD_AREA_LIMIT_PCT:
        print(f"VERDICT FAIL hold area: {summary}, over {HOLD_AREA_LIMIT_PCT:.0f}%")
        return 1
    print(f"VERDICT PASS hold area: {summary}, within {HOLD_AREA_LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
