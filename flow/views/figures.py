#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# figures.py
# Figures handed over with the views
# ----------------------------------------------------------------------------
"""Write the hold-buffer share, the L's utilization and the power line.

Usage: figures.py --netlist NETLIST.v --lef FILE [FILE ...] --area AREA.txt
                  --build FLOW_BUILD --gds GDS --out FIGURES.txt

The hold-buffer share comes from the project's hold-buffer area script on
the delivered netlist, and the utilization from the abstract's session.
Each figure names the build folder and the commit of the run.
"""

import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")


class FigureError(Exception):
    pass


def commit():
    try:
        described = subprocess.run(["git", "describe", "--always", "--dirty=+changes", "--abbrev=7"],
                                   capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise FigureError("the commit cannot be read")
    return described.replace("+changes", " with uncommitted changes")


def hold_figures(netlist, lefs):
    result = subprocess.run([sys.executable, "-B", os.path.join(SCRIPTS, "check_hold_area.py"),
                             "--netlist", netlist, "--lef", *lefs], capture_output=True, text=True)
    figures = dict(match.groups() for match in map(FIGURE.match, result.stdout.splitlines()) if match)
    if result.returncode not in (0, 1) or "hold_area_pct" not in figures:
        raise FigureError(f"the hold-buffer area script gave no share: {result.stdout.strip()[-300:]}")
    return figures


def area_figures(path):
    try:
        with open(path) as file:
            pairs = [line.split() for line in file if line.strip()]
    except OSError as error:
        raise FigureError(f"{path}: {error.strerror}")
    figures = {words[0]: words[1] for words in pairs if len(words) == 2}
    for name in ("l_area_um2", "cell_area_um2", "macro_area_um2", "utilization_pct"):
        if name not in figures:
            raise FigureError(f"{path}: no {name}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        hold = hold_figures(options.netlist, options.lef)
        area = area_figures(options.area)
        run = f"{options.build}, commit {commit()}"
    except FigureError as error:
        print(f"error: {error}")
        return 1

    name = os.path.basename(options.out)
    figures = [
        ("hold_buffer_area_pct", hold["hold_area_pct"], run,
         f"hold cells, {hold['hold_area_um2']} of {hold['cell_area_um2']} um2 of standard cells in the "
         f"delivered netlist, by the project's hold-buffer area script"),
        ("l_utilization_pct", area["utilization_pct"], run,
         f"cells {area['cell_area_um2']} and macros {area['macro_area_um2']} um2 over the L of "
         f"{area['l_area_um2']} um2, without taps, fill and decap"),
        ("power_ss_workload_mw", "-", "none yet",
         "the power check of a whole sign-off run on this layout, at SS on the workload"),
    ]
    lines = [f"Figures of the hand-off views ({name})", "",
             f"The layout database and GDS stay in the flow's build folder: "
             f"{options.build}/10_final.odb and {options.gds}."]
    for figure, value, source_run, source in figures:
        lines += ["", f"{figure:<24}{value}", f"  {'run':<8}{source_run}", f"  {'source':<8}{source}"]
    with open(options.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
