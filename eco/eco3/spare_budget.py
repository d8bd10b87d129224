#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_budget.py
# Output-leg delay of candidate spares at the slow corner
# ----------------------------------------------------------------------------
"""For each candidate spare, from the kit's SS Liberty: the delay that an
M2 leg of a given length adds behind the cell (the table's load slope plus
the wire's own RC), the longest leg within the budget, the cell's delay
into one input, its leakage with every input low, and its area."""
import argparse
import gzip
import re
import sys

# M2 of the kit's wire model, per um
WIRE_RES_KOHM = 0.0462311
WIRE_CAP_FF = 0.184542
INPUT_SLEW_PS = 20.0

CANDIDATES = ["INVx1", "INVx2", "BUFx2", "NAND2x1", "NAND2x2", "NOR2x1", "NOR2x2",
              "AO21x1", "AO21x2", "OA21x2", "XOR2x1", "XOR2x2", "SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4"]


def read_cells(paths):
    text = ""
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text += file.read()
    cells = {}
    for match in re.finditer(r"\n  cell \((\w+)\) \{", text):
        end = text.find("\n  cell (", match.end())
        cells[match.group(1)] = text[match.end():end if end > 0 else len(text)]
    return cells


def tables(body, kind):
    for match in re.finditer(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                             r"\s*values \(([^;]+)\);", body):
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
        yield slews, loads, rows


def interpolate(points, values, x):
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            x0, x1 = points[index], points[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)
    return values[-1]


def delay(body, load):
    """Worst rise or fall delay of any output arc at the given load."""
    worst = 0.0
    for kind in ("cell_rise", "cell_fall"):
        for slews, loads, rows in tables(body, kind):
            column = [interpolate(loads, row, load) for row in rows]
            worst = max(worst, interpolate(slews, column, INPUT_SLEW_PS))
    return worst


def input_cap(body):
    caps = [float(value) for value in re.findall(r"\n\s+capacitance : ([0-9.]+);", body)]
    return max(caps) if caps else 0.0


def tied_leakage(body):
    """Leakage in nW with every input low, from the state whose condition
    negates every input; the cell's mean leakage where no state says so."""
    pins = re.findall(r"pin \((\w+)\) \{\s*direction : input;", body)
    for value, when in re.findall(r"leakage_power \(\) \{\s*value : ([0-9.eE+-]+);\s*when : \"([^\"]+)\";"
                                  r"\s*related_pg_pin : VDD;", body):
        if all(f"!{pin}" in when for pin in pins):
            return float(value) / 1000.0
    mean = re.search(r"cell_leakage_power : ([0-9.eE+-]+);", body)
    return float(mean.group(1)) / 1000.0 if mean else float("nan")


def leg_cost(body, length, load):
    wire_cap = WIRE_CAP_FF * length
    wire_res = WIRE_RES_KOHM * length
    return delay(body, load + wire_cap) - delay(body, load) + wire_res * (wire_cap / 2 + load)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--radius", type=float, required=True, help="leg length in um")
    parser.add_argument("--budget", type=float, required=True, help="leg delay budget in ps")
    parser.add_argument("libs", nargs="+", help="SS Liberty files of both thresholds")
    args = parser.parse_args()
    cells = read_cells(args.libs)
    print(f"# Leg of {args.radius:.1f} um of M2 at SS, budget {args.budget:.0f} ps, input slew {INPUT_SLEW_PS:.0f} ps")
    print(f"{'cell':26s} {'area_um2':>8s} {'leg_ps':>7s} {'reach_um':>8s} {'delay_ps':>8s} {'leak_nw':>8s}")
    for name in CANDIDATES:
        for threshold in ("R", "L"):
            master = f"{name}_ASAP7_75t_{threshold}"
            if master not in cells:
                sys.exit(f"{master} not in the libraries")
            body = cells[master]
            load = input_cap(body)
            cost = leg_cost(body, args.radius, load)
            reach = 0.0
            while leg_cost(body, reach + 0.5, load) <= args.budget and reach < 60:
                reach += 0.5
            area = float(re.search(r"area : ([0-9.]+)", body).group(1))
            print(f"{master:26s} {area:8.4f} {cost:7.1f} {reach:8.1f} {delay(body, load):8.1f} "
                  f"{tied_leakage(body):8.2f}")


if __name__ == "__main__":
    main()
