#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------------
"""Hold a placed DEF and the layout settings to the floorplan and scan targets.

Usage: check_floorplan.py --def PLACED.def --settings flow/settings.tcl
                          --netlist SYNTH.v [--lef-dir DIR]

Prints one line for each check and exits 1 if any fails, or 2 if an input
cannot be read.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

# ============================================================================
# Targets
# ============================================================================
TARGET_UTILIZATION   = 0.53
UTILIZATION_BAND     = 0.005
TOP_ROUTING_LAYER    = 7
CHAINS_PER_CLOCK     = {"clk_core": 16, "clk_fab": 3, "pclk": 1}
NOTCH_SOUTH_LAYERS   = {"M5", "M7"}
NOTCH_WEST_LAYERS    = {"M4", "M6"}
NOTCH_LAYERS         = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
NOTCH_BLOCKAGE_GAP_UM = 0.096
CLOCK_PAIR_SPAN_UM   = 5.0
CLOCK_MIDDLE_SHARE   = 0.05
PIN_CHANNEL_UM       = 6.0
PIN_SIDE_MINIMUM     = 0.1

# Macros keep their pin edge vertical, so only mirror images and R180 are legal.
LEGAL_MACRO_ORIENTS  = {"N", "FN", "FS", "S"}

# Output pins of the kit's cells, which the cell LEFs do not mark
OUTPUT_PINS          = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASS_THROUGH_CELLS   = re.compile(r"^(BUF|HB|INV)")

# Synchronizer first stages by name, beside the structural rule
FIRST_STAGE_NAMES    = re.compile(r"_sync\.first\b|_reset\.stage\\?\[0\\?\]")


class InputError(Exception):
    pass


# ============================================================================
# Geometry
# ============================================================================
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def oriented_size(width, height, orient):
    if orient in ("W", "E", "FW", "FE"):
        return height, width
    return width, height


def oriented_rect(rect, orient):
    """A pin rectangle of a DEF pin, turned by the pin's orientation."""
    x0, y0, x1, y1 = rect
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
             "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
             "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    if orient not in turns:
        raise InputError(f"unknown orientation {orient}")
    ax, ay = turns[orient](x0, y0)
    bx, by = turns[orient](x1, y1)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# ============================================================================
# Settings
# ============================================================================
def read_settings(path):
    """Values of the plain 'set NAME VALUE' commands, with braced lists split."""
    values = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    for match in re.finditer(r"^[ \t]*set[ \t]+(\w+)[ \t]+", text, re.M):
        name, start = match.group(1), match.end()
        if text.startswith("{", start):
            depth, end = 0, start
            while end < len(text):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
                end += 1
            if depth != 0:
                line = text.count("\n", 0, start) + 1
                raise InputError(f"{path}:{line}: {name} is not a closed list")
            values[name] = text[start + 1:end].split()
        else:
            word = text[start:].split(None, 1)[0] if text[start:].strip() else ""
            if word and not word.startswith(("[", "$", '"')):
                values[name] = word
    values["lef_files"] = re.findall(r"\$platform_dir/lef/(\S+?\.lef)", text)
    return values


def setting(settings, name, kind=str):
    if name not in settings:
        raise InputError(f"the settings lack {name}")
    if kind is list and isinstance(settings[name], str):
        return [settings[name]]
    try:
        return kind(settings[name])
    except (TypeError, ValueError):
        raise InputError(f"the setting {name} is not a {kind.__name__}: {settings[name]}")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise InputError(f"{name} is not a metal layer")
    return int(match.group(1))


# ============================================================================
# LEF
# ============================================================================
class Library:
    def __init__(self):
        self.masters = {}
        self.layer_width = {}
        self.vias = {}


def read_lef(path, library):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    master = pin = layer = via = None
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        try:
            if keyword == "MACRO":
                master = {"name": words[1], "class": "", "size": None, "pins": {}}
                library.masters[words[1]] = master
            elif master is not None and keyword == "CLASS":
                master["class"] = " ".join(w for w in words[1:] if w != ";")
            elif master is not None and keyword == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and keyword == "PIN":
                pin = {"use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
            elif pin is not None and keyword == "USE":
                pin["use"] = words[1]
            elif pin is not None and keyword == "RECT":
                pin["rects"].append(tuple(float(w) for w in words[1:5]))
            elif keyword == "END" and len(words) > 1:
                if pin is not None and master is not None and words[1] in master["pins"]:
                    pin = None
                elif master is not None and words[1] == master["name"]:
                    if master["size"] is None:
                        raise InputError(f"{path}:{number}: {words[1]} has no SIZE")
                    master = pin = None
                elif via is not None and words[1] == via:
                    via = None
                elif layer is not None and words[1] == layer:
                    layer = None
            elif master is None and keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif layer is not None and keyword == "WIDTH":
                library.layer_width[layer] = float(words[1])
            elif master is None and keyword == "VIA":
                via = words[1]
                library.vias[via] = None
            elif via is not None and keyword == "RECT":
                rect = tuple(float(w) for w in words[1:5])
                library.vias[via] = merge(library.vias[via], rect)
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: cannot read '{raw.strip()}'")


def merge(box, rect):
    if box is None:
        return rect
    return (min(box[0], rect[0]), min(box[1], rect[1]), max(box[2], rect[2]), max(box[3], rect[3]))


# ============================================================================
# DEF
# ============================================================================
class Layout:
    def __init__(self):
        self.units = None
        self.die = []
        self.blockages = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wires = []


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if match is None:
        raise InputError(f"{path}: no {name} section")
    return match.group(1)


def entries(body):
    """Statements of a section, each starting with '-' and ending with ';'."""
    for statement in body.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def read_def(path, library):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    layout = Layout()

    match = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if match is None:
        raise InputError(f"{path}: no UNITS line")
    layout.units = int(match.group(1))
    match = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if match is None:
        raise InputError(f"{path}: no DIEAREA line")
    layout.die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]

    read_blockages(layout, text)
    read_vias(layout, text, path)
    read_components(layout, section(text, "COMPONENTS", path), library, path)
    read_pins(layout, section(text, "PINS", path), path)
    read_nets(layout, section(text, "SPECIALNETS", path), library, special=True)
    read_nets(layout, section(text, "NETS", path), library, special=False)
    return layout


def read_blockages(layout, text):
    match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES\b", text, re.S | re.M)
    if match is None:
        return
    for words in entries(match.group(1)):
        joined = " ".join(words)
        layer = re.match(r"LAYER\s+(\S+)", joined)
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", joined):
            if layer is not None:
                layout.blockages.append((layer.group(1), tuple(int(v) for v in rect)))


def read_vias(layout, text, path):
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS\b", text, re.S | re.M)
    if match is None:
        return
    for words in entries(match.group(1)):
        name, box = words[0], None
        joined = " ".join(words)
        for rect in re.findall(r"RECT\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                               joined):
            box = merge(box, tuple(int(v) for v in rect))
        rule = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*?CUTSPACING\s+(\d+)\s+(\d+).*?"
                         r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+).*?ROWCOL\s+(\d+)\s+(\d+)", joined)
        if rule:
            cut_x, cut_y, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = \
                (int(v) for v in rule.groups())
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2.0 + max(bottom_x, top_x)
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2.0 + max(bottom_y, top_y)
            box = (-half_x, -half_y, half_x, half_y)
        if box is None:
            raise InputError(f"{path}: via {name} has no shape")
        layout.vias[name] = box


def read_components(layout, body, library, path):
    scale = layout.units
    for words in entries(body):
        name, master_name = words[0], words[1]
        master = library.masters.get(master_name)
        if master is None:
            raise InputError(f"{path}: {name} is a {master_name}, which no LEF defines")
        status = next((w for w in words if w in ("PLACED", "FIXED", "COVER")), None)
        if status is None:
            raise InputError(f"{path}: {name} is not placed")
        at = words.index(status)
        try:
            x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        except (IndexError, ValueError):
            raise InputError(f"{path}: cannot read the location of {name}")
        width, height = oriented_size(master["size"][0] * scale, master["size"][1] * scale, orient)
        layout.components[name] = {"master": master_name, "orient": orient,
                                   "box": (x, y, x + round(width), y + round(height))}


def read_pins(layout, body, path):
    for words in entries(body):
        name = words[0]
        joined = " ".join(words)
        pin = {"net": None, "direction": None, "shapes": []}
        match = re.search(r"\+\s*NET\s+(\S+)", joined)
        if match:
            pin["net"] = match.group(1)
        match = re.search(r"\+\s*DIRECTION\s+(\S+)", joined)
        if match:
            pin["direction"] = match.group(1)

        # Each port holds layer rectangles and one placement
        for port in re.split(r"\+\s*PORT\b", joined):
            rects = re.findall(r"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+|SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?"
                               r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if rects and place is None:
                raise InputError(f"{path}: pin {name} has a shape but no location")
            for layer, *corners in rects:
                x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                box = oriented_rect(tuple(int(c) for c in corners), orient)
                pin["shapes"].append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
        layout.pins[name] = pin


def read_nets(layout, body, library, special):
    for words in entries(body):
        name = words[0]
        net = {"pins": [], "ports": []}
        index = 1
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            inner = words[index + 1:close]
            if len(inner) >= 2 and inner[0] == "PIN":
                net["ports"].append(inner[1])
            elif len(inner) >= 2 and inner[0] != "*":
                net["pins"].append((inner[0], inner[1]))
            index = close + 1
        if not special:
            layout.nets[name] = net
        read_routing(layout, name, words[index:], library, special)


def segment_box(start, end, width, special):
    """A wire from its centre line. Regular wires reach half their width past
    each end, and the flow's special wires end flush."""
    half = width / 2.0
    along = 0.0 if special else half
    if start[1] == end[1]:
        grow_x, grow_y = along, half
    elif start[0] == end[0]:
        grow_x, grow_y = half, along
    else:
        grow_x = grow_y = half
    return (min(start[0], end[0]) - grow_x, min(start[1], end[1]) - grow_y,
            max(start[0], end[0]) + grow_x, max(start[1], end[1]) + grow_y)


def read_routing(layout, net, words, library, special):
    """Boxes of the wires and vias of one net's routing statements."""
    index, layer, width, last = 0, None, 0, None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[index + 1]
            index += 2
            width = library.layer_width.get(layer, 0.0) * layout.units
            if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = int(words[index])
                index += 1
            last = None
        elif word == "+":
            if index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            else:
                layer = None
                index += 2
        elif word == "(" and layer is not None:
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                layout.wires.append((net, layer, segment_box(last, (x, y), width, special)))
            last = (x, y)
            index = close + 1
        elif word == "RECT" and layer is not None and last is not None:
            values, index = [], index + 1
            while len(values) < 4 and index < len(words):
                if re.fullmatch(r"-?\d+", words[index]):
                    values.append(int(words[index]))
                index += 1
            if len(values) == 4:
                layout.wires.append((net, layer, (last[0] + values[0], last[1] + values[1],
                                                  last[0] + values[2], last[1] + values[3])))
        elif layer is not None and last is not None and word not in ("VIRTUAL", "(", ")"):
            shape = layout.vias.get(word)
            if shape is None and library.vias.get(word) is not None:
                shape = tuple(value * layout.units for value in library.vias[word])
            if shape is None:
                shape = (0, 0, 0, 0)
            layout.wires.append((net, "via " + word, (last[0] + shape[0], last[1] + shape[1],
                                                      last[0] + shape[2], last[1] + shape[3])))
            index += 1
        else:
            index += 1


# ============================================================================
# Netlist
# ============================================================================
def read_cell_counts(path):
    counts = defaultdict(int)
    pattern = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    for master, _ in pattern.findall(text):
        if master not in ("module", "input", "output", "wire", "assign"):
            counts[master] += 1
    if not counts:
        raise InputError(f"{path}: no cell instances")
    return counts


# ============================================================================
# Checks
# ============================================================================
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, problems, detail):
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {problems[0]}")
            for problem in problems[1:8]:
                print(f"     {problem}")
            if len(problems) > 8:
                print(f"     and {len(problems) - 8} more")
        else:
            print(f"PASS {name}: {detail}")


class Outline:
    """The L: a square die of side S whose northeast quarter is the notch."""

    def __init__(self, layout):
        xs = sorted({x for x, _ in layout.die})
        ys = sorted({y for _, y in layout.die})
        self.side = xs[-1] if xs else 0
        self.half = self.side / 2.0
        self.notch = (self.half, self.half, self.side, self.side)
        corners = {(0, 0), (self.side, 0), (self.side, self.side), (0, self.side)}
        self.valid = (len(layout.die) in (2, 4) and set(layout.die) <= corners
                      and xs[0] == 0 and ys[0] == 0 and ys[-1] == self.side)
        self.area = 0.75 * self.side * self.side

    def inside(self, box):
        return (box[0] >= 0 and box[1] >= 0 and box[2] <= self.side and box[3] <= self.side
                and not overlaps(box, self.notch))


def check_outline(report, layout, outline):
    problems = []
    if not outline.valid:
        problems.append(f"the die is not the bounding square of the L: {layout.die}")

    # The notch is kept free by routing blockages on every layer up to the
    # top signal layer, pulled back from the link pins by at most one track.
    gap = NOTCH_BLOCKAGE_GAP_UM * layout.units
    inner = (outline.half + gap, outline.half + gap, outline.side, outline.side)
    for layer in NOTCH_LAYERS:
        covered = any(box[0] <= inner[0] and box[1] <= inner[1]
                      and box[2] >= inner[2] and box[3] >= inner[3]
                      for blocked, box in layout.blockages if blocked == layer)
        if not covered:
            problems.append(f"the notch is open on {layer}")
    report.result("outline", problems,
                  f"square die of side S = {outline.side / layout.units:.2f} um, "
                  f"notch blocked on {len(NOTCH_LAYERS)} layers")


def check_utilization(report, layout, outline, library, settings, cell_counts):
    problems = []
    planned = setting(settings, "utilization", float)
    if abs(planned - TARGET_UTILIZATION) > 1e-9:
        problems.append(f"the settings plan {planned:.3f}, the target is {TARGET_UTILIZATION:.3f}")

    # Each flop counts as its scan twin, as at the start of placement
    swap = setting(settings, "scan_swap_map", list)
    twins = dict(zip(swap[0::2], swap[1::2]))
    area = 0.0
    for master_name, count in cell_counts.items():
        for flop, scan in twins.items():
            if master_name.startswith(flop + "_"):
                master_name = master_name.replace(flop, scan, 1)
        master = library.masters.get(master_name)
        if master is None:
            problems.append(f"the netlist uses {master_name}, which no LEF defines")
            continue
        area += count * master["size"][0] * master["size"][1]
    l_area = outline.area / layout.units ** 2
    utilization = area / l_area if l_area else 0.0
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_BAND:
        problems.append(f"{100 * utilization:.1f}% at the start of placement, target "
                        f"{100 * TARGET_UTILIZATION:.0f}% +- {100 * UTILIZATION_BAND:.1f}")
    report.result("utilization", problems,
                  f"{100 * utilization:.1f}% ({area:.0f} um2 of cells and macros over {l_area:.0f} um2)")


def check_notch(report, layout, outline):
    problems = []
    for name, component in layout.components.items():
        if overlaps(component["box"], outline.notch):
            problems.append(f"cell {name} lies in the notch")
    for name, pin in layout.pins.items():
        for layer, box in pin["shapes"]:
            if overlaps(box, outline.notch):
                problems.append(f"pin {name} ({layer}) lies in the notch")
    for net, layer, box in layout.wires:
        if overlaps(box, outline.notch):
            problems.append(f"{layer} of net {net} lies in the notch at "
                            f"({box[0] / layout.units:.2f}, {box[1] / layout.units:.2f})")
    report.result("notch", problems,
                  f"no cell, pin, wire or via among {len(layout.components)} cells, "
                  f"{len(layout.pins)} pins and {len(layout.wires)} shapes")


def macros_of(layout, library):
    return {name: component for name, component in layout.components.items()
            if library.masters[component["master"]]["class"].startswith("BLOCK")}


def check_keepouts(report, layout, outline, library, settings, macros):
    problems = []
    halo = setting(settings, "macro_halo", float) * layout.units
    margin = setting(settings, "core_margin", float) * layout.units
    core = (margin, margin, outline.side - margin, outline.side - margin)
    notch = grow(outline.notch, margin)
    if halo <= 0:
        problems.append("the settings give macros no halo")
    kept_out = {name: grow(component["box"], halo) for name, component in macros.items()}
    for name, component in layout.components.items():
        if name in macros:
            continue
        for macro, box in kept_out.items():
            if overlaps(component["box"], box):
                problems.append(f"cell {name} lies in the halo of {macro}")
    for name, box in kept_out.items():
        if not (box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]) \
                or overlaps(box, notch):
            problems.append(f"macro {name} with its halo leaves the core")
        for other, other_box in kept_out.items():
            if other < name and overlaps(box, other_box):
                problems.append(f"macros {name} and {other} overlap with their halos")
    report.result("keep-outs", problems,
                  f"{len(macros)} macros with {halo / layout.units:.1f} um halos clear of cells and of each other")


def pin_box(layout, name):
    shapes = layout.pins.get(name, {}).get("shapes", [])
    if not shapes:
        return None, None
    box = None
    for _, shape in shapes:
        box = merge(box, shape)
    return shapes[0][0], box


def port_names(layout, pattern):
    return sorted(name for name in layout.pins if re.match(pattern, name))


def check_pins(report, layout, outline):
    problems = []
    half, side, units = outline.half, outline.side, layout.units
    on_edge = {
        "notch south": lambda b: b[3] == half and b[0] >= half and b[2] <= side,
        "notch west":  lambda b: b[2] == half and b[1] >= half and b[3] <= side,
        "south":       lambda b: b[1] == 0,
        "west":        lambda b: b[0] == 0,
    }
    groups = [
        (r"d2h_", "notch south", NOTCH_SOUTH_LAYERS),
        (r"h2d_", "notch west", NOTCH_WEST_LAYERS),
        (r"axi_", "south", None),
        (r"(apb_|pclk$|rst_|scan_)", "west", None),
        (r"clk_(core|fab)$", "south", None),
    ]
    counted = 0
    for pattern, edge, layers in groups:
        for name in port_names(layout, pattern):
            if name in ("VDD", "VSS"):
                continue
            counted += 1
            layer, box = pin_box(layout, name)
            if box is None:
                problems.append(f"{name} has no pin")
            elif not on_edge[edge](box):
                problems.append(f"{name} is not on the {edge} edge, at "
                                f"({box[0] / units:.2f}, {box[1] / units:.2f})")
            elif layers is not None and layer not in layers:
                problems.append(f"{name} is on {layer}, not on {' or '.join(sorted(layers))}")
    for name in layout.pins:
        if name not in ("VDD", "VSS") and not any(re.match(p, name) for p, _, _ in groups):
            problems.append(f"{name} belongs to no interface of the floorplan")

    # Read channels west of the write channels
    read_side = [pin_box(layout, n)[1] for n in port_names(layout, r"axi_(ar|r)")]
    write_side = [pin_box(layout, n)[1] for n in port_names(layout, r"axi_(aw|w|b)")]
    if read_side and write_side and None not in read_side + write_side:
        east_of_read = max(box[2] for box in read_side)
        west_of_write = min(box[0] for box in write_side)
        if east_of_read >= west_of_write:
            problems.append(f"AR and R pins reach {east_of_read / units:.2f} um, east of the first "
                            f"AW, W or B pin at {west_of_write / units:.2f} um")

    # Both clocks side by side at the middle of the south edge
    clocks = [pin_box(layout, name)[1] for name in ("clk_core", "clk_fab")]
    if None not in clocks:
        core_x, fab_x = centre(clocks[0])[0], centre(clocks[1])[0]
        if abs(core_x - fab_x) > CLOCK_PAIR_SPAN_UM * units:
            problems.append(f"clk_core and clk_fab lie {abs(core_x - fab_x) / units:.2f} um apart")
        for name, x in (("clk_core", core_x), ("clk_fab", fab_x)):
            if abs(x - half) > CLOCK_MIDDLE_SHARE * side:
                problems.append(f"{name} lies {abs(x - half) / units:.2f} um from the middle of the south edge")
    report.result("pin sides", problems, f"{counted} ports on their edges")


def pin_side(master, orient):
    """West or east: the edge of a macro that holds its signal pins."""
    width = master["size"][0]
    xs = [centre(rect)[0] for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    if not xs:
        return None
    west_in_r0 = sum(xs) / len(xs) < width / 2.0
    mirrored = orient in ("FN", "S")
    return "west" if west_in_r0 != mirrored else "east"


def check_macros(report, layout, outline, library, settings, macros):
    problems = []
    units = layout.units
    margin = setting(settings, "core_margin", float) * units
    core = (margin, margin, outline.side - margin, outline.side - margin)
    notch = grow(outline.notch, margin)

    # Nets of one macro alone: clocks and the address and controls that the
    # banks of a buffer share would count the cells of the other banks.
    loads = defaultdict(list)
    for net in layout.nets.values():
        members = [component for component, _ in net["pins"]]
        owners = {component for component in members if component in macros}
        if len(owners) != 1 or any(pin == "CLK" for _, pin in net["pins"]):
            continue
        owner = owners.pop()
        loads[owner].extend(m for m in members if m != owner)

    shares = []
    for name, component in sorted(macros.items()):
        master = library.masters[component["master"]]
        orient = component["orient"]
        if orient not in LEGAL_MACRO_ORIENTS:
            problems.append(f"{name} is placed {orient}, turned by 90 degrees")
            continue
        side = pin_side(master, orient)
        box = component["box"]
        cells = loads[name]
        if side is None or not cells:
            problems.append(f"{name} has no signal pins or no logic on them")
            continue

        # The pin edge must face a channel in the core, clear of other macros
        channel = PIN_CHANNEL_UM * units
        if side == "west":
            strip = (box[0] - channel, box[1], box[0], box[3])
        else:
            strip = (box[2], box[1], box[2] + channel, box[3])
        inside = strip[0] >= core[0] and strip[2] <= core[2] and not overlaps(strip, notch)
        blocked = [other for other, c in macros.items() if other != name and overlaps(strip, c["box"])]
        if not inside or blocked:
            problems.append(f"{name} ({orient}) has its pins to the {side}, against "
                            f"{blocked[0] if blocked else 'the edge of the core'}")
            continue

        beyond = [c for c in cells if (centre(layout.components[c]["box"])[0] < box[0]) == (side == "west")
                  and not box[0] <= centre(layout.components[c]["box"])[0] <= box[2]]
        share = len(beyond) / len(cells)
        shares.append((share, name))
        if share < PIN_SIDE_MINIMUM:
            problems.append(f"{name} ({orient}) has its pins to the {side}, but only "
                            f"{100 * share:.0f}% of the {len(cells)} cells on its own nets lie there")
    detail = f"{len(macros)} macros in {', '.join(sorted({c['orient'] for c in macros.values()}))}"
    if shares:
        share, name = min(shares)
        detail += f", each facing a channel, least logic on the pin side {100 * share:.0f}% ({name})"
    report.result("macro orientation", problems, detail)


def check_layers(report, layout, settings):
    problems = []
    for name in ("signal_layers", "south_layers", "west_layers", "notch_south", "notch_west",
                 "scan_pin_layer"):
        value = setting(settings, name, str) if name in ("signal_layers", "scan_pin_layer") \
            else " ".join(setting(settings, name, list))
        for layer in re.findall(r"M\d+", value):
            if layer_number(layer) > TOP_ROUTING_LAYER:
                problems.append(f"the setting {name} names {layer}")
    for name, wanted in (("notch_south", NOTCH_SOUTH_LAYERS), ("notch_west", NOTCH_WEST_LAYERS)):
        if not set(settings[name]) <= wanted:
            problems.append(f"the setting {name} names {settings[name]}, not {' and '.join(sorted(wanted))}")

    used = {layer for _, layer, _ in layout.wires if not layer.startswith("via ")}
    used |= {layer for pin in layout.pins.values() for layer, _ in pin["shapes"]}
    for layer in sorted(used):
        if layer_number(layer) > TOP_ROUTING_LAYER:
            problems.append(f"the layout has shapes on {layer}")
    report.result("routing layers", problems,
                  f"signals on {settings['signal_layers']}, every shape on M1 to M{TOP_ROUTING_LAYER}")


# ============================================================================
# Scan chains
# ============================================================================
class Connectivity:
    def __init__(self, layout):
        self.layout = layout
        self.net_of = {}
        self.port_net = {}
        for name, net in layout.nets.items():
            for component, pin in net["pins"]:
                self.net_of[(component, pin)] = name
            for port in net["ports"]:
                self.port_net[port] = name

    def driver(self, net_name):
        net = self.layout.nets[net_name]
        for port in net["ports"]:
            if self.layout.pins.get(port, {}).get("direction") == "INPUT":
                return ("port", port)
        for component, pin in net["pins"]:
            if pin in OUTPUT_PINS:
                return ("pin", component)
        return ("none", None)

    def master(self, component):
        return self.layout.components[component]["master"]

    def input_net(self, component, pin):
        return self.net_of.get((component, pin))

    def loads(self, net_name):
        """Input pins on a net and the ports it reaches, through buffers and inverters."""
        pins, ports, seen, todo = [], [], set(), [net_name]
        while todo:
            name = todo.pop()
            if name is None or name in seen:
                continue
            seen.add(name)
            net = self.layout.nets[name]
            ports.extend(p for p in net["ports"] if self.layout.pins.get(p, {}).get("direction") == "OUTPUT")
            for component, pin in net["pins"]:
                if pin in OUTPUT_PINS:
                    continue
                if PASS_THROUGH_CELLS.match(self.master(component)):
                    todo.append(self.net_of.get((component, "Y")))
                else:
                    pins.append((component, pin))
        return pins, ports


def clock_of(connect, flop):
    net = connect.input_net(flop, "CLK")
    for _ in range(64):
        if net is None:
            break
        kind, source = connect.driver(net)
        if kind == "port":
            return source
        if kind == "none":
            break
        master = connect.master(source)
        if master.startswith("ICG"):
            net = connect.input_net(source, "CLK")
        elif PASS_THROUGH_CELLS.match(master):
            net = connect.input_net(source, "A")
        else:
            break
    return None


def is_first_stage(connect, flop, domain, domains):
    if FIRST_STAGE_NAMES.search(flop):
        return True
    net = connect.input_net(flop, "D")
    for _ in range(16):
        if net is None:
            return False
        kind, source = connect.driver(net)
        if kind == "port":
            return True
        if kind == "none":
            return False
        if source in domains:
            return domains[source] != domain
        if not PASS_THROUGH_CELLS.match(connect.master(source)):
            return False
        net = connect.input_net(source, "A")
    return False


def check_chains(report, layout, settings):
    problems = []
    connect = Connectivity(layout)
    flops = sorted(name for name, c in layout.components.items() if c["master"].startswith("SDFH"))
    domains = {flop: clock_of(connect, flop) for flop in flops}
    for flop, domain in domains.items():
        if domain not in CHAINS_PER_CLOCK:
            problems.append(f"{flop} is clocked from {domain}, which has no chains")

    counts = setting(settings, "chain_counts", list)
    if dict(zip(counts[0::2], (int(c) for c in counts[1::2]))) != CHAINS_PER_CLOCK:
        problems.append(f"the settings plan chains {counts}, the target is {CHAINS_PER_CLOCK}")
    first = setting(settings, "chain_first_port", list)
    planned = {}
    for clock, start in zip(first[0::2], first[1::2]):
        for offset in range(CHAINS_PER_CLOCK.get(clock, 0)):
            planned[int(start) + offset] = clock

    total = sum(CHAINS_PER_CLOCK.values())
    on_chain = {}
    lengths = defaultdict(list)
    for index in range(total):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        net = connect.port_net.get(scan_in)
        if net is None:
            problems.append(f"{scan_in} drives no net")
            continue
        walked, chain_domain, ended = [], None, False
        while True:
            pins, ports = connect.loads(net)
            scan_pins = [component for component, pin in pins if pin == "SI"]
            if scan_out in ports:
                ended = True
            if ended or not scan_pins:
                break
            if len(scan_pins) > 1:
                problems.append(f"chain {index} forks after {len(walked)} flops")
                break
            flop = scan_pins[0]
            if flop in on_chain:
                problems.append(f"{flop} is on chains {on_chain[flop]} and {index}")
                break
            on_chain[flop] = index
            walked.append(flop)
            chain_domain = chain_domain or domains.get(flop)
            if domains.get(flop) != chain_domain:
                problems.append(f"chain {index} crosses from {chain_domain} into {domains.get(flop)} at {flop}")
            net = connect.input_net(flop, "QN")
            if net is None:
                break
        if not ended:
            problems.append(f"chain {index} does not reach {scan_out} after {len(walked)} flops")
        if not walked:
            continue
        if planned.get(index) != chain_domain:
            problems.append(f"chain {index} runs on {chain_domain}, the settings give it {planned.get(index)}")
        if is_first_stage(connect, walked[-1], chain_domain, domains):
            problems.append(f"chain {index} ends on the synchronizer first stage {walked[-1]}")
        lengths[chain_domain].append(len(walked))

    missing = [flop for flop in flops if flop not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    for clock, wanted in CHAINS_PER_CLOCK.items():
        found = lengths.get(clock, [])
        if len(found) != wanted:
            problems.append(f"{clock} has {len(found)} chains, the target is {wanted}")
        elif max(found) - min(found) > 1:
            problems.append(f"chains on {clock} run from {min(found)} to {max(found)} flops")
    detail = ", ".join(f"{clock} {len(found)} of {min(found)} to {max(found)} flops"
                       for clock, found in sorted(lengths.items()) if found)
    report.result("scan chains", problems, f"{len(on_chain)} flops on {sum(map(len, lengths.values()))} chains: {detail}")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after detailed placement")
    parser.add_argument("--settings", required=True, help="layout settings (flow/settings.tcl)")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the area at the start of placement")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"),
                        help="folder of the kit's LEF files")
    options = parser.parse_args()

    try:
        settings = read_settings(options.settings)
        if not settings["lef_files"]:
            raise InputError(f"{options.settings}: names no LEF file")
        library = Library()
        for name in settings["lef_files"]:
            read_lef(os.path.join(options.lef_dir, name), library)
        layout = read_def(options.def_file, library)
        cell_counts = read_cell_counts(options.netlist)

        report = Report()
        outline = Outline(layout)
        check_outline(report, layout, outline)
        if not outline.valid:
            print("floorplan check: 1 failed, the other checks need the square die")
            return 1
        macros = macros_of(layout, library)
        check_utilization(report, layout, outline, library, settings, cell_counts)
        check_notch(report, layout, outline)
        check_keepouts(report, layout, outline, library, settings, macros)
        check_pins(report, layout, outline)
        check_macros(report, layout, outline, library, settings, macros)
        check_chains(report, layout, settings)
        check_layers(report, layout, settings)
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    checks = 8
    print(f"floorplan check: {checks - report.failures} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
