#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slvt_share.py
# Share of SLVT cells in the netlist
# ----------------------------------------------------------------------------
"""Share of SLVT cells (masters ending in _SL) among the standard cells.

Usage: check_slvt_share.py --netlist FINAL.v --lef FILE [FILE ...]

Logic, buffers, flops, ties and clock cells are counted. Taps, fill and
decap hold no logic and are left out, as are the macros.
Exits 1 over the limit and 2 when the check cannot run.
"""

import argparse
import sys

from gate_netlist import InputError, Netlist, is_macro, is_physical_only, read_lef_cells

# Limit of the specification, in percent of the cells
SLVT_LIMIT_PCT = 28.0

FLAVOURS = {"_SL": "slvt", "_L": "lvt", "_R": "rvt"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist)
        cells = read_lef_cells(options.lef)
        unknown = sorted({instance.master for instance in netlist.instances} - set(cells))
        if unknown:
            raise InputError(f"no LEF defines {', '.join(unknown[:5])}")
    except InputError as error:
        print(f"error: {error}")
        print("VERDICT FAIL slvt share: the inputs cannot be read")
        return 2

    counts = {"slvt": 0, "lvt": 0, "rvt": 0}
    skipped = 0
    for instance in netlist.instances:
        cell = cells[instance.master]
        if is_macro(cell):
            continue
        if is_physical_only(cell):
            skipped += 1
            continue
        flavour = next((name for suffix, name in FLAVOURS.items() if instance.master.endswith(suffix)), None)
        if flavour is None:
            print(f"error: {instance.master} has no threshold suffix")
            print("VERDICT FAIL slvt share: a cell of unknown threshold")
            return 2
        counts[flavour] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"error: {options.netlist} holds no standard cell")
        print("VERDICT FAIL slvt share: no cells")
        return 2

    share = 100.0 * counts["slvt"] / total
    print(f"FIGURE counted_cells {total}")
    print(f"FIGURE physical_only_cells {skipped}")
    for flavour in ("slvt", "lvt", "rvt"):
        print(f"FIGURE {flavour}_cells {counts[flavour]}")
    print(f"FIGURE slvt_pct {share:.2f}")

    summary = f"{counts['slvt']} of {total} cells ({share:.2f}%)"
    if share > SLVT_LIMIT_PCT:
        print(f"VERDICT FAIL slvt share: {summary}, over {SLVT_LIMIT_PCT:.0f}%")
        return 1
    print(f"VERDICT PASS slvt share: {summary}, within {SLVT_LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
