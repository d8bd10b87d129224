#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spare_coverage.py
# Spare-cell clusters of the routed layout
# ----------------------------------------------------------------------------
"""Hold the spare cells of a routed DEF to the specification's figures.

Usage: check_spare_coverage.py --def FINAL.def --lef FILE [FILE ...]
                               --figures SPARES.toml [--allow-used]

Spares are the components named spare_K_..., in clusters by their
three-digit index K. A cluster's centre is the mean of its cells' centres,
and every standard cell must lie within the radius (Manhattan) of one. Every
input of a spare must be on its cluster's net spare_K_lo, which the L pin of
spare_K_tie drives and which holds nothing else. No output of a spare may be
on a net, and the block holds the figures' spares by master. With
--allow-used, a spare whose output is on a net is taken as used by a later
ECO: none of its pins may then be on the tie net, and every input must be
on a net. A used spare may also have changed threshold (_R, _L or _SL of the
same cell, which share a footprint), and it then counts as the figures'
master. Exits 1 on a miss and 2 when the check cannot run.
"""

import argparse
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict

from gate_netlist import InputError, is_macro, read_text

SPARE_PREFIX = "spare_"
SPARE_NAME   = re.compile(r"^spare_(\d{3})_\w+$")
UNCOVERED    = ("FILLER", "DECAP", "TAPCELL")
PLACEMENTS   = {"PLACED", "FIXED", "COVER"}
TURNED       = {"E", "W", "FE", "FW"}
CONNECTION   = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
THRESHOLD    = re.compile(r"_ASAP7_75t_(R|L|SL)$")
LISTED_LINES = 12


# ============================================================================
# Figures
# ============================================================================
def is_count(value):
    return isinstance(value, int) and not isinstance(value, bool) and value > 0


def read_figures(path):
    """Radius, number of clusters and spares of the block by master."""
    try:
        with open(path, "rb") as file:
            figures = tomllib.load(file)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")

    unknown = sorted(set(figures) - {"radius_um", "clusters", "count"})
    if unknown:
        raise InputError(f"{path}: unknown keys {', '.join(unknown)}")
    radius = figures.get("radius_um")
    if isinstance(radius, bool) or not isinstance(radius, (int, float)) or radius <= 0:
        raise InputError(f"{path}: radius_um must be a positive number")
    if not is_count(figures.get("clusters")):
        raise InputError(f"{path}: clusters must be a positive whole number")
    count = figures.get("count")
    if not isinstance(count, dict) or not count:
        raise InputError(f"{path}: count must list the spares of the block by master")
    wrong = [master for master, number in count.items() if not is_count(number)]
    if wrong:
        raise InputError(f"{path}: counts must be positive whole numbers ({', '.join(wrong)})")
    ties = [number for master, number in count.items() if master.startswith("TIELO")]
    if ties != [figures["clusters"]]:
        raise InputError(f"{path}: count must hold one TIELO master, one for each cluster")
    return {"radius_um": float(radius), "clusters": figures["clusters"], "count": count}


# ============================================================================
# LEF
# ============================================================================
def read_lef(paths):
    """Class, size (um) and signal pins by direction of every LEF master."""
    cells = {}
    for path in paths:
        name = cell = pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            try:
                if keyword == "MACRO":
                    name = words[1]
                    cell = {"class": "", "size": None, "inputs": set(), "outputs": set()}
                    cells[name] = cell
                elif cell is None:
                    continue
                elif keyword == "CLASS" and pin is None:
                    cell["class"] = " ".join(words[1:])
                elif keyword == "SIZE":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin, direction, use = words[1], "", "SIGNAL"
                elif pin is not None and keyword == "DIRECTION":
                    direction = words[1]
                elif pin is not None and keyword == "USE":
                    use = words[1]
                elif keyword == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        if use not in ("POWER", "GROUND") and direction == "INPUT":
                            cell["inputs"].add(pin)
                        elif use not in ("POWER", "GROUND") and direction == "OUTPUT":
                            cell["outputs"].add(pin)
                        pin = None
                    elif words[1] == name:
                        if cell["size"] is None:
                            raise InputError(f"{path}:{number}: {name} has no SIZE")
                        name = cell = None
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not cells:
        raise InputError("the LEF files define no cell")
    return cells


# ============================================================================
# DEF
# ============================================================================
class Component:
    __slots__ = ("master", "x", "y", "orient")

    def __init__(self, master, x, y, orient):
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


def def_section(text, name, path):
    """Declared count and body of a DEF section."""
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start + 1)
    if start < 0 or end < 0:
        raise InputError(f"{path}: no {name} section")
    header_end = text.find(";", start)
    try:
        count = int(text[start:header_end].split()[1])
    except (IndexError, ValueError):
        raise InputError(f"{path}: cannot read the {name} header")
    return count, text[header_end + 1:end]


def read_units(text, path):
    match = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    return int(match.group(1))


def read_components(text, path):
    """Placed components by name."""
    count, body = def_section(text, "COMPONENTS", path)
    components = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: cannot read the component '{' '.join(words[:4])}'")
        name = words[1]
        at = next((index for index, word in enumerate(words) if word in PLACEMENTS), None)
        if at is None or len(words) < at + 6 or words[at + 1] != "(" or words[at + 4] != ")":
            raise InputError(f"{path}: {name} is not placed")
        try:
            components[name] = Component(words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
        except ValueError:
            raise InputError(f"{path}: cannot read the placement of {name}")
    if len(components) != count:
        raise InputError(f"{path}: {len(components)} components read, the header declares {count}")
    return components


def read_nets(text, path):
    """Connections (instance, pin) of every net, routing left out."""
    count, body = def_section(text, "NETS", path)
    nets = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        plus = statement.find("+")
        head = statement if plus < 0 else statement[:plus]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            raise InputError(f"{path}: cannot read the net '{' '.join(statement.split()[:4])}'")
        connections = CONNECTION.findall(head)
        if head.count("(") != len(connections):
            raise InputError(f"{path}: cannot read the connections of {words[1]}")
        nets[words[1]] = connections
    if len(nets) != count:
        raise InputError(f"{path}: {len(nets)} nets read, the header declares {count}")
    return nets


def read_def(path):
    text = read_text(path)
    return read_units(text, path), read_components(text, path), read_nets(text, path)


def cell_centre(component, cells, units):
    width, height = cells[component.master]["size"]
    if component.orient in TURNED:
        width, height = height, width
    return component.x / units + width / 2.0, component.y / units + height / 2.0


# ============================================================================
# Clusters
# ============================================================================
def spare_clusters(components, path):
    """Names of the spares by cluster index."""
    clusters = defaultdict(list)
    unnamed = []
    for name in components:
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if match:
            clusters[match.group(1)].append(name)
        else:
            unnamed.append(name)
    if unnamed:
        raise InputError(f"{path}: {len(unnamed)} spares name no cluster, such as {', '.join(sorted(unnamed)[:5])}")
    if not clusters:
        raise InputError(f"{path}: no component is named {SPARE_PREFIX}K_...")
    return clusters


def cluster_centres(clusters, components, cells, units):
    centres = {}
    for index, names in clusters.items():
        points = [cell_centre(components[name], cells, units) for name in names]
        centres[index] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return centres


class CentreGrid:
    """Cluster centres in square buckets as wide as the radius, so that any
    centre within the radius of a point lies in the point's 3 x 3 buckets."""

    def __init__(self, centres, radius):
        self.radius = radius
        self.centres = centres
        self.buckets = defaultdict(list)
        for index, (x, y) in centres.items():
            self.buckets[(math.floor(x / radius), math.floor(y / radius))].append((x, y, index))

    def nearest(self, x, y):
        column, row = math.floor(x / self.radius), math.floor(y / self.radius)
        best, found = math.inf, None
        for near_column in (column - 1, column, column + 1):
            for near_row in (row - 1, row, row + 1):
                for centre_x, centre_y, index in self.buckets.get((near_column, near_row), ()):
                    distance = abs(x - centre_x) + abs(y - centre_y)
                    if distance < best:
                        best, found = distance, index
        if best <= self.radius:
            return best, found
        for index, (centre_x, centre_y) in self.centres.items():
            distance = abs(x - centre_x) + abs(y - centre_y)
            if distance < best:
                best, found = distance, index
        return best, found


def covered_cells(components, cells):
    """Names of the standard cells that a cluster must reach."""
    return [name for name, component in components.items()
            if not name.startswith(SPARE_PREFIX) and not component.master.startswith(UNCOVERED)
            and not is_macro(cells[component.master])]


# ============================================================================
# Clauses
# ============================================================================
def beyond_radius(names, components, cells, units, grid):
    """Cells beyond the radius, worst first, and the worst distance."""
    far = []
    worst = (-1.0, None, None)
    for name in names:
        x, y = cell_centre(components[name], cells, units)
        distance, index = grid.nearest(x, y)
        if distance > worst[0]:
            worst = (distance, name, index)
        if distance > grid.radius:
            far.append((distance, name, index, x, y))
    far.sort(reverse=True)
    return far, worst


def used_spares(clusters, components, nets, cells):
    """Spares with an output on a net"""
    ties = {f"{SPARE_PREFIX}{index}_tie" for index in clusters}
    spares = {name for names in clusters.values() for name in names} - ties
    used = set()
    for connections in nets.values():
        for instance, pin in connections:
            if instance in spares and pin in cells[components[instance].master]["outputs"]:
                used.add(instance)
    return used


def used_faults(used, clusters, components, nets, cells):
    """Used spares that still touch their tie net or leave an input open"""
    pin_nets = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in used:
                pin_nets[(instance, pin)].append(net)
    faults = []
    for index, names in sorted(clusters.items()):
        tie_net = f"{SPARE_PREFIX}{index}_lo"
        for name in sorted(set(names) & used):
            for pin in sorted(cells[components[name].master]["inputs"]):
                on = pin_nets.get((name, pin), [])
                if not on:
                    faults.append(f"used spare {name} {pin} is on no net")
                elif tie_net in on:
                    faults.append(f"used spare {name} {pin} is still on {tie_net}")
    return faults


def tie_faults(clusters, components, nets, cells, used=frozenset()):
    """Spare inputs off their cluster's tie net and tie nets that are wrong."""
    pin_nets = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance.startswith(SPARE_PREFIX):
                pin_nets[(instance, pin)].append(net)
    connected_pins = defaultdict(set)
    for instance, pin in pin_nets:
        connected_pins[instance].add(pin)

    faults = []
    for index, names in sorted(clusters.items()):
        tie = f"{SPARE_PREFIX}{index}_tie"
        tie_net = f"{SPARE_PREFIX}{index}_lo"
        members = set(names) - {tie}
        if tie not in components or not components[tie].master.startswith("TIELO"):
            faults.append(f"cluster {index} has no TIELO cell named {tie}")

        connections = nets.get(tie_net)
        if connections is None:
            faults.append(f"cluster {index} has no net {tie_net}")
            connections = []
        elif connections.count((tie, "L")) != 1:
            faults.append(f"{tie_net} is not driven by {tie} L")
        for instance, pin in connections:
            if (instance, pin) == (tie, "L"):
                continue
            if instance in used:
                continue
            if instance not in members or pin not in cells[components[instance].master]["inputs"]:
                faults.append(f"{tie_net} also holds {instance} {pin}, which is no input of cluster {index}'s spares")

        for name in sorted(members - used):
            master = components[name].master
            for pin in sorted(cells[master]["inputs"]):
                on = pin_nets.get((name, pin), [])
                if on != [tie_net]:
                    faults.append(f"{name} {pin} is on {', '.join(on) or 'no net'}, not on {tie_net}")
        for name in sorted(members):
            master = components[name].master
            pins = cells[master]["inputs"] | cells[master]["outputs"]
            for pin in sorted(connected_pins[name] - pins):
                faults.append(f"{name} {pin} is on {', '.join(pin_nets[(name, pin)])}, a pin that {master} lacks")
    return faults


def output_faults(clusters, components, nets, cells, used=frozenset()):
    ties = {f"{SPARE_PREFIX}{index}_tie" for index in clusters}
    spares = {name for names in clusters.values() for name in names} - ties - used
    faults = []
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in spares and pin in cells[components[instance].master]["outputs"]:
                faults.append(f"{instance} {pin} is on {net}")
    return sorted(faults)


def figures_master(master, count, cells):
    """Master of the figures that is the same cell as MASTER at another
    threshold, with the same size and pins, or None."""
    if master in count or not THRESHOLD.search(master):
        return None
    base = THRESHOLD.sub("", master)
    twins = [other for other in count if THRESHOLD.sub("", other) == base and other in cells]
    if len(twins) != 1:
        return None
    other = twins[0]
    if any(cells[other][key] != cells[master][key] for key in ("size", "inputs", "outputs")):
        return None
    return other


def count_faults(clusters, components, figures, cells, used=frozenset()):
    """Count faults, the spares by master and the used spares of another
    threshold than the figures give."""
    count = figures["count"]
    faults = []
    if len(clusters) != figures["clusters"]:
        faults.append(f"{len(clusters)} clusters, the figures give {figures['clusters']}")
    found = Counter(components[name].master for names in clusters.values() for name in names)

    # Used spares by the figures' threshold
    counted = Counter()
    swapped = 0
    for names in clusters.values():
        for name in names:
            master = components[name].master
            other = figures_master(master, count, cells) if name in used else None
            if other:
                swapped += 1
            counted[other or master] += 1

    for master in sorted(set(counted) | set(count)):
        if counted[master] != count.get(master, 0):
            faults.append(f"{master}: {counted[master]} spares, the figures give {count.get(master, 0)}")
    for index, names in sorted(clusters.items()):
        ties = [name for name in names if components[name].master.startswith("TIELO")]
        if len(ties) != 1:
            faults.append(f"cluster {index} holds {len(ties)} tie cells")
    return faults, found, swapped


def print_clause(lines, summary):
    print(summary)
    for line in lines[:LISTED_LINES]:
        print(f"  {line}")
    if len(lines) > LISTED_LINES:
        print(f"  and {len(lines) - LISTED_LINES} more")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--figures", required=True, help="TOML file of the spare-cell figures")
    parser.add_argument("--allow-used", action="store_true", help="take spares with a connected output as used")
    options = parser.parse_args()

    try:
        figures = read_figures(options.figures)
        cells = read_lef(options.lef)
        units, components, nets = read_def(options.def_path)
        unknown = sorted({component.master for component in components.values()} - set(cells))
        if unknown:
            raise InputError(f"no LEF defines {', '.join(unknown[:5])}")
        clusters = spare_clusters(components, options.def_path)
        standard = covered_cells(components, cells)
        if not standard:
            raise InputError(f"{options.def_path}: no standard cell to cover")
    except InputError as error:
        print(f"error: {error}")
        print("VERDICT FAIL spare coverage: the inputs cannot be read")
        return 2

    # Coverage
    radius = figures["radius_um"]
    centres = cluster_centres(clusters, components, cells, units)
    grid = CentreGrid(centres, radius)
    far, (worst, worst_cell, worst_cluster) = beyond_radius(standard, components, cells, units, grid)

    # Ties, outputs and counts
    used = used_spares(clusters, components, nets, cells) if options.allow_used else set()
    untied = tie_faults(clusters, components, nets, cells, used)
    untied += used_faults(used, clusters, components, nets, cells)
    connected = output_faults(clusters, components, nets, cells, used)
    differs, found, swapped = count_faults(clusters, components, figures, cells, used)

    spare_count = sum(found.values())
    print(f"FIGURE spare_clusters {len(clusters)}")
    print(f"FIGURE spare_cells {spare_count}")
    for master, count in sorted(found.items()):
        print(f"FIGURE spare_cells_{master} {count}")
    if options.allow_used:
        print(f"FIGURE spare_cells_used {len(used)}")
        print(f"FIGURE spare_cells_used_threshold_swapped {swapped}")
    print(f"FIGURE spare_covered_cells {len(standard)}")
    print(f"FIGURE spare_worst_distance_um {worst:.2f}")
    print(f"FIGURE spare_worst_cell {worst_cell}")

    reasons = []
    if far:
        lines = [f"{name} at ({x:.2f}, {y:.2f}) is {distance:.2f} um from cluster {index}"
                 for distance, name, index, x, y in far]
        print_clause(lines, f"beyond the radius: {len(far)} standard cells lie farther than {radius:g} um "
                            "from every cluster centre")
        reasons.append(f"{len(far)} cells beyond the radius")
    if untied:
        print_clause(untied, f"not tied low: {len(untied)} spare inputs or tie nets")
        reasons.append(f"{len(untied)} not tied low")
    if connected:
        print_clause(connected, f"output connected: {len(connected)} spare outputs are on nets")
        reasons.append(f"{len(connected)} outputs connected")
    if differs:
        print_clause(differs, f"count differs: {len(differs)} spare counts against the figures")
        reasons.append(f"{len(differs)} counts differ")

    if reasons:
        print(f"VERDICT FAIL spare coverage: {', '.join(reasons)}")
        return 1
    print(f"VERDICT PASS spare coverage: {len(clusters)} clusters of {spare_count} spares reach "
          f"{len(standard)} cells within {radius:g} um, the farthest {worst_cell} at {worst:.2f} um "
          f"from cluster {worst_cluster}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
