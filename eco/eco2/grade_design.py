#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_design.py
# Design description of the 1200 MHz grade
# ----------------------------------------------------------------------------
"""Prints ECO 1's design description with the grade's functional clock
periods and its functional constraints, so that the bench, the power
workload and the gate-level runs take the grade's clocks. Every other
field, the files and the bench's runs among them, stays as it is."""

import json
import sys

# Periods in ns: clk_core at 1.2 GHz and clk_fab at 600 MHz, as the grade's
# constraints give them in ps
PERIODS = {"clk_core": 0.8333, "clk_fab": 1.6666}
FUNC_SDC = ("constraints/func.sdc", "constraints/func_1200.sdc")


def main():
    design = json.load(open(sys.argv[1]))
    seen = set()
    for clock in design["clocks"]:
        if clock["port"] in PERIODS:
            clock["period_ns"] = clock["target_ns"] = PERIODS[clock["port"]]
            seen.add(clock["port"])
    if seen != set(PERIODS):
        sys.exit(f"error: no clock entry for {sorted(set(PERIODS) - seen)}")
    sdc = design["flow"]["sdc"]
    if FUNC_SDC[0] not in sdc:
        sys.exit(f"error: {FUNC_SDC[0]} is not among the flow's constraints {sdc}")
    design["flow"]["sdc"] = [FUNC_SDC[1] if name == FUNC_SDC[0] else name for name in sdc]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
