#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# figures.py
# Figures handed over with the views
# ----------------------------------------------------------------------------
"""Write the hold-buffer share, the L's utilization and the power line.

Usage: figures.py --netlist NETLIST.v --lef FILE [FILE ...] --area AREA.txt
                  --build FLOW_BUILD --gds GDS --out FIGURES.txt
                  [--report REPORT.json]

The hold-buffer share comes from the project's hold-buffer area script on
the delivered netlist, and the utilization from the abstract's session.
The power comes from the report of a whole sign-off run (--report), which
must have judged this GDS; without it the power line says that no run has
given it yet. Each figure names the build folder and the commit of the run.
"""

import argparse
import hashlib
import json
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


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise FigureError(f"{path}: {error.strerror}")
    return digest.hexdigest()


def power_figure(path, gds):
    """The workload power at SS from a whole sign-off run on this GDS."""
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise FigureError(f"{path}: {error}")
    judged = {os.path.normpath(name): digest for name, digest in report.get("inputs", {}).items()}
    gds_digest = next((digest for name, digest in judged.items() if name.endswith(".gds")), None)
    if gds_digest is None:
        raise FigureError(f"{path}: the run names no GDS among its inputs")
    if gds_digest != sha256(gds):
        raise FigureError(f"{path}: the run judged another GDS than {gds}")
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        raise FigureError(f"{path}: the power check did not pass ({check.get('status', 'not run')})")
    totals = [item["text"] for item in check.get("items", []) if item.get("name") == "total"]
    if len(totals) != 1 or not re.search(r"\bcorner SS\b", totals[0]):
        raise FigureError(f"{path}: the power check gives no total at SS")
    value = check.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(value, (int, float)):
        raise FigureError(f"{path}: the power check has no power_mw figure")
    return f"{value:.1f}", f"{os.path.dirname(path)}, verdict {report.get('verdict', '?')}", totals[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    options = parser.parse_args()

    try:
        hold = hold_figures(options.netlist, options.lef)
        area = area_figures(options.area)
        run = f"{options.build}, commit {commit()}"
        power = ("-", "none yet", "the power check of a whole sign-off run on this layout, at SS on the workload")
        if options.report:
            value, power_run, total = power_figure(options.report, options.gds)
            power = (value, f"{power_run}, commit {commit()}", f"the power check of that run: {total}")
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
        ("power_ss_workload_mw", *power),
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
