#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_cases.py
# Bad spare-cell inputs for the own checks
# ----------------------------------------------------------------------------
"""Write a copy of the final DEF or netlist with one spare-cell fault.

Usage: spare_cases.py CASE --input FILE --out FILE --lef FILE [FILE ...]
                      --figures SPARES.toml

CASE is one of:
  gap         the cluster whose removal leaves the widest gap moves onto the
              place of the cluster farthest from it (DEF)
  input-live  a spare input moves from its tie net onto a live net (DEF)
  output-net  a spare output joins a live net (DEF)
  count       a spare's master is swapped for another function's with the
              same pins (DEF)
  unused-threshold
              an unused spare's master is swapped for another threshold of
              the same cell (DEF, with --allow-used)
  used-drive  a used spare's master is swapped for another drive of the
              same function and threshold (DEF, with --allow-used)
  flop-input  a spare flop's D input moves onto a functional flop's output
              (netlist)
Prints what it changed and exits 1 if the case cannot be made.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

from check_spare_coverage import (SPARE_PREFIX, THRESHOLD, CentreGrid, cell_centre, cluster_centres,
                                  covered_cells, read_components, read_figures, read_lef, read_nets,
                                  read_units, spare_clusters, used_spares)
from gate_netlist import InputError, read_text


class CaseError(Exception):
    pass


# ============================================================================
# DEF edits
# ============================================================================
def section_span(text, name):
    start = text.find(f"\n{name} ")
    return start, text.find(f"\nEND {name}", start)


def net_statement(text, name):
    """Start and end of a net's statement, its routing included."""
    start, end = section_span(text, "NETS")
    match = re.compile(rf"^\s*- {re.escape(name)}\s", re.M).search(text, start, end)
    if not match:
        raise CaseError(f"no net {name}")
    return match.start(), text.index(";", match.start())


def remove_connection(text, net, instance, pin):
    start, end = net_statement(text, net)
    pattern = re.compile(rf"\s*\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)")
    match = pattern.search(text, start, end)
    if not match:
        raise CaseError(f"{net} does not hold {instance} {pin}")
    return text[:match.start()] + text[match.end():]


def add_connection(text, net, instance, pin):
    start, _ = net_statement(text, net)
    name_end = text.index(net, start) + len(net)
    return text[:name_end] + f" ( {instance} {pin} )" + text[name_end:]


def swap_master(text, name, master, other):
    pattern = re.compile(rf"^(\s*-\s+{re.escape(name)}\s+){re.escape(master)}\b", re.M)
    start, end = section_span(text, "COMPONENTS")
    match = pattern.search(text, start, end)
    if not match:
        raise CaseError(f"no component line of {name}")
    print(f"{name} swapped from {master} to {other}")
    return text[:match.start()] + match.group(1) + other + text[match.end():]


def live_net(nets, components, cells):
    """First net with one driving cell and loads, none of them spare."""
    for net, connections in nets.items():
        if len(connections) < 2 or net.startswith(SPARE_PREFIX):
            continue
        if any(instance == "PIN" or instance.startswith(SPARE_PREFIX) or instance not in components
               for instance, _ in connections):
            continue
        drivers = [(instance, pin) for instance, pin in connections
                   if pin in cells[components[instance].master]["outputs"]]
        if len(drivers) == 1:
            return net
    raise CaseError("no live net")


# ============================================================================
# Cases
# ============================================================================
def widest_gap(components, cells, units, clusters, radius):
    """Cluster whose loss leaves a standard cell farthest from the others,
    the cell and that distance. Centres are searched within twice the radius,
    which is enough to tell a gap beyond the radius."""
    centres = cluster_centres(clusters, components, cells, units)
    buckets = defaultdict(list)
    for index, (x, y) in centres.items():
        buckets[(math.floor(x / radius), math.floor(y / radius))].append((x, y, index))

    gaps = {}
    for name in covered_cells(components, cells):
        x, y = cell_centre(components[name], cells, units)
        column, row = math.floor(x / radius), math.floor(y / radius)
        distances = sorted((abs(x - centre_x) + abs(y - centre_y), index)
                           for near_column in range(column - 2, column + 3)
                           for near_row in range(row - 2, row + 3)
                           for centre_x, centre_y, index in buckets.get((near_column, near_row), ()))
        if not distances:
            continue
        second = distances[1][0] if len(distances) > 1 else math.inf
        nearest = distances[0][1]
        if second > gaps.get(nearest, (-1.0, None))[0]:
            gaps[nearest] = (second, name)
    index = max(gaps, key=lambda key: (gaps[key][0], key))
    return index, gaps[index][1], gaps[index][0], centres


def case_gap(text, path, cells, figures):
    units = read_units(text, path)
    components = read_components(text, path)
    clusters = spare_clusters(components, path)
    radius = figures["radius_um"]
    moved, cell, gap, centres = widest_gap(components, cells, units, clusters, radius)
    if gap <= radius:
        raise CaseError(f"no cluster leaves a cell beyond {radius:g} um when it moves")

    source = centres[moved]
    target = max(centres, key=lambda index: abs(centres[index][0] - source[0]) + abs(centres[index][1] - source[1]))
    shift_x = round((centres[target][0] - source[0]) * units)
    shift_y = round((centres[target][1] - source[1]) * units)

    # The cell must be left beyond the radius of every centre after the move
    centres = dict(centres)
    centres[moved] = (source[0] + shift_x / units, source[1] + shift_y / units)
    x, y = cell_centre(components[cell], cells, units)
    left = CentreGrid(centres, radius).nearest(x, y)[0]
    if left <= radius:
        raise CaseError(f"moving cluster {moved} onto cluster {target} leaves {cell} covered")

    names = set(clusters[moved])
    start, end = section_span(text, "COMPONENTS")
    placement = re.compile(r"^(\s*-\s+(\S+)\s[^;]*?\b(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)", re.M)
    changed = []

    def shift(match):
        if match.group(2) not in names:
            return match.group(0)
        changed.append(match.group(2))
        return f"{match.group(1)}{int(match.group(3)) + shift_x} {int(match.group(4)) + shift_y}"

    section = placement.sub(shift, text[start:end])
    if len(changed) != len(names):
        raise CaseError(f"moved {len(changed)} of the {len(names)} cells of cluster {moved}")
    print(f"cluster {moved} ({len(names)} cells) moved by ({shift_x / units:.3f}, {shift_y / units:.3f}) um "
          f"onto cluster {target}; {cell} is left {left:.2f} um from the nearest cluster")
    return text[:start] + section + text[end:]


def first_spare_pin(components, clusters, cells, kind):
    for index in sorted(clusters):
        for name in sorted(clusters[index]):
            if name == f"{SPARE_PREFIX}{index}_tie":
                continue
            pins = sorted(cells[components[name].master][kind])
            if pins:
                return index, name, pins[0]
    raise CaseError(f"no spare has {kind}")


def case_input_live(text, path, cells, figures):
    components = read_components(text, path)
    nets = read_nets(text, path)
    clusters = spare_clusters(components, path)
    index, name, pin = first_spare_pin(components, clusters, cells, "inputs")
    net = live_net(nets, components, cells)
    text = remove_connection(text, f"{SPARE_PREFIX}{index}_lo", name, pin)
    print(f"{name} {pin} moved from {SPARE_PREFIX}{index}_lo onto {net}")
    return add_connection(text, net, name, pin)


def case_output_net(text, path, cells, figures):
    components = read_components(text, path)
    nets = read_nets(text, path)
    clusters = spare_clusters(components, path)
    _, name, pin = first_spare_pin(components, clusters, cells, "outputs")
    net = live_net(nets, components, cells)
    print(f"{name} {pin} connected to {net}")
    return add_connection(text, net, name, pin)


def case_count(text, path, cells, figures):
    components = read_components(text, path)
    clusters = spare_clusters(components, path)
    masters = [master for master in figures["count"] if not master.startswith("TIELO")]
    for index in sorted(clusters):
        for name in sorted(clusters[index]):
            master = components[name].master
            pins = (cells[master]["inputs"], cells[master]["outputs"])
            other = next((candidate for candidate in masters if candidate != master
                          and (cells[candidate]["inputs"], cells[candidate]["outputs"]) == pins), None)
            if other:
                return swap_master(text, name, master, other)
    raise CaseError("no two spare masters share their pins")


def spares_by_use(text, path, cells):
    """Unused and used spares in name order, tie cells left out"""
    components = read_components(text, path)
    nets = read_nets(text, path)
    clusters = spare_clusters(components, path)
    used = used_spares(clusters, components, nets, cells)
    ties = {f"{SPARE_PREFIX}{index}_tie" for index in clusters}
    spares = sorted({name for names in clusters.values() for name in names} - ties)
    return components, [name for name in spares if name not in used], [name for name in spares if name in used]


def case_unused_threshold(text, path, cells, figures):
    components, unused, _ = spares_by_use(text, path, cells)
    for name in unused:
        master = components[name].master
        match = THRESHOLD.search(master)
        if not match:
            continue
        others = [THRESHOLD.sub(f"_ASAP7_75t_{flavour}", master) for flavour in ("L", "SL", "R")
                  if flavour != match.group(1)]
        other = next((candidate for candidate in others if candidate in cells), None)
        if other:
            return swap_master(text, name, master, other)
    raise CaseError("no unused spare has another threshold in the LEF")


def case_used_drive(text, path, cells, figures):
    components, _, used = spares_by_use(text, path, cells)

    # Spares of another threshold than the figures' go first, because only
    # they are counted through the figures' master of the same cell.
    for name in sorted(used, key=lambda name: components[name].master in figures["count"]):
        master = components[name].master
        match = THRESHOLD.search(master)
        function = THRESHOLD.sub("", master).rpartition("x")[0]
        if not match or not function:
            continue
        pins = (cells[master]["inputs"], cells[master]["outputs"])
        others = [candidate for candidate in cells if candidate != master and candidate.endswith(match.group(0))
                  and THRESHOLD.sub("", candidate).rpartition("x")[0] == function
                  and (cells[candidate]["inputs"], cells[candidate]["outputs"]) == pins]
        if others:
            width = cells[master]["size"][0]
            other = min(others, key=lambda candidate: (abs(cells[candidate]["size"][0] - width), candidate))
            return swap_master(text, name, master, other)
    raise CaseError("no used spare has another drive in the LEF")


def case_flop_input(text, path, cells, figures):
    flop = re.compile(r"^\s*(?:SDF|DFF)\S*\s+\\?(spare_\S+)\s*\(([^;]*)\);", re.M).search(text)
    if not flop:
        raise CaseError(f"{path}: no spare flop")
    functional = re.compile(r"^\s*SDF\S*\s+(?!\\?spare_)(\S+)\s*\([^;]*?\.QN\(\s*([^)\s]+)\s*\)", re.M).search(text)
    if not functional:
        raise CaseError(f"{path}: no functional scan flop")
    body = flop.group(2)
    changed = re.sub(r"\.D\(\s*[^)]*\)", f".D({functional.group(2)})", body, count=1)
    if changed == body:
        raise CaseError(f"{flop.group(1)} has no D input")
    print(f"{flop.group(1)} D moved onto {functional.group(2)}, the output of {functional.group(1)}")
    return text[:flop.start(2)] + changed + text[flop.end(2):]


CASES = {"gap": case_gap, "input-live": case_input_live, "output-net": case_output_net,
         "count": case_count, "flop-input": case_flop_input,
         "unused-threshold": case_unused_threshold, "used-drive": case_used_drive}


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--input", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--figures", required=True)
    options = parser.parse_args()

    try:
        figures = read_figures(options.figures)
        cells = read_lef(options.lef)
        text = read_text(options.input)
        changed = CASES[options.case](text, options.input, cells, figures)
    except (InputError, CaseError) as error:
        print(f"{options.case}: {error}")
        return 1
    if changed == text:
        print(f"{options.case}: the case changes nothing")
        return 1
    with open(options.out, "w") as file:
        file.write(changed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
