#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slack.py
# Worst slacks of the hand-off SDC against the flow's
# ----------------------------------------------------------------------------
"""Compare the worst slack of every clock, corner and check between two runs.

Usage: check_slack.py --flow FLOW.txt --view VIEW.txt [--tolerance PS]

Each file holds lines of group, corner, max or min, and the worst slack in
ps ('none' where the group has no path). Exits 1 on a difference over the
tolerance, on a group in one file alone, or on a file that cannot be read.
"""

import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != 4:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            slacks[tuple(words[:3])] = None if words[3] == "none" else float(words[3])
    if not slacks:
        raise ValueError(f"{path}: no slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0)
    options = parser.parse_args()

    try:
        flow = read_slacks(options.flow)
        view = read_slacks(options.view)
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        return 1

    misses = 0
    print(f"{'group':<14}{'corner':<8}{'check':<7}{'flow':>10}{'view':>10}")
    for key in sorted(set(flow) | set(view)):
        old, new = flow.get(key, "missing"), view.get(key, "missing")
        same = (old == new) if None in (old, new) or "missing" in (old, new) \
            else abs(old - new) <= options.tolerance
        misses += not same
        text = [f"{value:.1f}" if isinstance(value, float) else value or "none" for value in (old, new)]
        print(f"{key[0]:<14}{key[1]:<8}{key[2]:<7}{text[0]:>10}{text[1]:>10}{'' if same else '  differs'}")
    if misses:
        print(f"FAIL: {misses} worst slacks differ by more than {options.tolerance} ps")
        return 1
    print(f"PASS: {len(flow)} worst slacks within {options.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
