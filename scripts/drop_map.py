#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_map.py
# Static IR drop maps and worst nodes of one run
# ----------------------------------------------------------------------------
"""Draw the drop map of each rail of one sign-off IR folder.

Usage: drop_map.py IR_DIR --out DIR [--def FINAL.def --lef MACRO.lef ...]
                   [--label TEXT] [--scale-mv MV] [--zoom-um UM] [--top N]

Writes RAIL.png and worst_nodes.txt into DIR. Exits 2 on an input that is
missing or cannot be read.
"""

import argparse
import glob
import os
import re
import struct
import sys
import zlib

import klayout.db
import numpy

VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
CURRENT_HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
                  "Node1 Layer,Node1 X location,Node1 Y location,Current")

# Picture sizes in pixels
MAP_SIZE = 560
BAR_HEIGHT = 14
TEXT_HEIGHT = 13
MARGIN = 12

# Palette
WHITE, BLACK, EMPTY, OUTLINE, MARK = range(5)
FIXED_COLOURS = [(255, 255, 255), (0, 0, 0), (236, 236, 236), (60, 60, 60), (230, 0, 200)]
RAMP_START = len(FIXED_COLOURS)
RAMP_STEPS = 64
RAMP_STOPS = [(0.0, (30, 40, 140)), (0.25, (30, 150, 220)), (0.5, (60, 190, 90)),
              (0.75, (240, 210, 40)), (1.0, (210, 30, 30))]

# Stroke of a grid branch in the close-up, by layer
LAYER_STROKE = {"M1": 1, "M2": 1, "M3": 2, "M4": 2, "M5": 3, "M6": 5, "M7": 7}


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")


# ============================================================================
# Run files
# ============================================================================
def read_run(folder, rail):
    """Supply of the run and the figures of its log."""
    tcl_path = os.path.join(folder, f"{rail}.tcl")
    tcl = read_text(tcl_path)
    volts = re.search(r'^set ::so::volts "([^"]+)"', tcl, re.M)
    if not volts:
        raise InputError(f"{tcl_path}: no supply voltage")

    log_path = os.path.join(folder, f"{rail}.log")
    log = read_text(log_path)
    if "SCRIPT FINISHED" not in log:
        raise InputError(f"{log_path}: the IR run did not finish")
    figures = {}
    for key, label, value in (("net", "Net", r"(\S+)"),
                              ("supply", "Supply voltage", r"(\S+) V"),
                              ("worst", "Worstcase IR drop", r"(\S+) V"),
                              ("percent", "Percentage drop", r"(\S+) %"),
                              ("resistors", "Number of resistors", r"(\d+)")):
        match = re.search(rf"^{label}\s*:\s*{value}", log, re.M)
        if not match:
            raise InputError(f"{log_path}: no line '{label}'")
        figures[key] = match.group(1)
    if figures["net"] != rail:
        raise InputError(f"{log_path}: reports net {figures['net']}, not {rail}")
    return {"volts": number(volts.group(1), tcl_path),
            "supply": number(figures["supply"], log_path),
            "worst": number(figures["worst"], log_path),
            "percent": number(figures["percent"], log_path),
            "quoted": f"{figures['worst']} V ({figures['percent']}%)",
            "resistors": int(figures["resistors"])}


def csv_lines(path, header):
    text = read_text(path)
    if not text.endswith("\n"):
        raise InputError(f"{path}: the last line is cut short")
    lines = text.splitlines()
    if not lines or lines[0] != header:
        raise InputError(f"{path}: the header is not '{header}'")
    if len(lines) < 2:
        raise InputError(f"{path}: no rows")
    return lines[1:]


def read_voltages(folder, rail):
    path = os.path.join(folder, f"{rail}.voltage.csv")
    names, layers, places, volts = [], [], [], []
    for line_number, line in enumerate(csv_lines(path, VOLTAGE_HEADER), start=2):
        fields = line.split(",")
        if len(fields) != 6:
            raise InputError(f"{path} line {line_number}: {len(fields)} fields, not 6")
        names.append(fields[0])
        layers.append(fields[2])
        where = f"{path} line {line_number}"
        places.append((number(fields[3], where), number(fields[4], where)))
        volts.append(number(fields[5], where))
    return names, layers, numpy.array(places), numpy.array(volts)


def read_currents(folder, rail, window):
    """Number of branches, and those inside the window."""
    path = os.path.join(folder, f"{rail}.current.csv")
    left, bottom, right, top = window
    branches = []
    count = 0
    for line_number, line in enumerate(csv_lines(path, CURRENT_HEADER), start=2):
        fields = line.split(",")
        if len(fields) != 7:
            raise InputError(f"{path} line {line_number}: {len(fields)} fields, not 7")
        values = [number(fields[index], f"{path} line {line_number}") for index in (1, 2, 4, 5, 6)]
        count += 1
        x0, y0, x1, y1, current = values
        if max(x0, x1) < left or min(x0, x1) > right or max(y0, y1) < bottom or min(y0, y1) > top:
            continue
        branches.append((fields[0], x0, y0, fields[3], x1, y1, abs(current)))
    return count, branches


# ============================================================================
# Layout
# ============================================================================
def read_macro_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(name)
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    sizes = {name: size for name, size in sizes.items() if name in blocks}
    if not sizes:
        raise InputError("the LEF files define no macro")
    return sizes


def read_def(path, macro_sizes):
    """Die outline and macro boxes, in um."""
    units = None
    die = None
    macros = []
    statement = ""
    inside = False
    try:
        file = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with file:
        for line in file:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                    die = [(int(x), int(y)) for x, y in points]
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[2] not in macro_sizes:
                continue
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            if not place:
                raise InputError(f"{path}: macro {words[1]} has no placement")
            width, height = macro_sizes[words[2]]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(place.group(1)), int(place.group(2))
            macros.append((words[1].replace("\\", ""), x, y, width, height))
    if units is None or not die or not inside:
        raise InputError(f"{path}: no units, die area or components")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if not macros:
        raise InputError(f"{path}: places no macro of the LEF files")
    die = [(x / units, y / units) for x, y in die]
    macros = [(name, x / units, y / units, x / units + width, y / units + height)
              for name, x, y, width, height in macros]
    return die, macros


# ============================================================================
# Drawing
# ============================================================================
def palette():
    colours = list(FIXED_COLOURS)
    for step in range(RAMP_STEPS):
        share = step / (RAMP_STEPS - 1)
        for (low, low_colour), (high, high_colour) in zip(RAMP_STOPS, RAMP_STOPS[1:]):
            if share <= high:
                blend = (share - low) / (high - low)
                colours.append(tuple(round(a + (b - a) * blend) for a, b in zip(low_colour, high_colour)))
                break
    return colours


def ramp(shares):
    steps = numpy.clip(numpy.asarray(shares) * (RAMP_STEPS - 1), 0, RAMP_STEPS - 1)
    return (RAMP_START + numpy.round(steps)).astype(numpy.uint8)


class Canvas:
    def __init__(self, width, height):
        self.pixels = numpy.full((height, width), WHITE, dtype=numpy.uint8)

    def box(self, left, top, right, bottom, colour):
        height, width = self.pixels.shape
        left, right = max(int(left), 0), min(int(right), width)
        top, bottom = max(int(top), 0), min(int(bottom), height)
        if left < right and top < bottom:
            self.pixels[top:bottom, left:right] = colour

    def frame(self, left, top, right, bottom, colour, stroke=1):
        self.box(left, top, right, top + stroke, colour)
        self.box(left, bottom - stroke, right, bottom, colour)
        self.box(left, top, left + stroke, bottom, colour)
        self.box(right - stroke, top, right, bottom, colour)

    def text(self, words, left, top, colour=BLACK, height=TEXT_HEIGHT):
        generator = klayout.db.TextGenerator.default_generator()
        shapes = generator.text(words, 0.001)
        if shapes.is_empty():
            return
        # Rows run from the descenders to above the capitals.
        span = generator.dheight() * 1000 * 1.25
        pixel = int(span / height)
        columns = shapes.bbox().right // pixel + 2
        coverage = numpy.array(shapes.rasterize(klayout.db.Point(0, -span / 5),
                                                klayout.db.Vector(pixel, pixel), columns, height))
        mask = coverage[::-1] > 0.35 * pixel * pixel
        rows, cols = numpy.nonzero(mask)
        rows, cols = rows + int(top), cols + int(left)
        keep = (rows >= 0) & (rows < self.pixels.shape[0]) & (cols >= 0) & (cols < self.pixels.shape[1])
        self.pixels[rows[keep], cols[keep]] = colour

    def colour_bar(self, left, top, width, labels):
        shares = numpy.linspace(0.0, 1.0, width)
        self.pixels[top:top + BAR_HEIGHT, left:left + width] = ramp(shares)[None, :]
        self.frame(left, top, left + width, top + BAR_HEIGHT, BLACK)
        for share, label in labels:
            x = left + share * (width - 1)
            self.box(x, top + BAR_HEIGHT, x + 1, top + BAR_HEIGHT + 4, BLACK)
            self.text(label, x - 3 * len(label), top + BAR_HEIGHT + 6)

    def write_png(self, path):
        height, width = self.pixels.shape
        rows = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(height))

        def chunk(kind, body):
            return (struct.pack(">I", len(body)) + kind + body
                    + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF))

        colours = b"".join(bytes(colour) for colour in palette())
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
            out.write(chunk(b"PLTE", colours))
            out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            out.write(chunk(b"IEND", b""))


class View:
    """Maps um to pixels of a square panel."""

    def __init__(self, left, bottom, span, origin_x, origin_y, size):
        self.left, self.bottom, self.span = left, bottom, span
        self.origin_x, self.origin_y, self.size = origin_x, origin_y, size
        self.scale = size / span

    def x(self, value):
        return self.origin_x + (numpy.asarray(value) - self.left) * self.scale

    def y(self, value):
        return self.origin_y + self.size - (numpy.asarray(value) - self.bottom) * self.scale

    def fill_polygon(self, canvas, polygon, colour):
        # Even-odd rule over the vertical edges of a rectilinear outline
        columns = self.left + (numpy.arange(self.size) + 0.5) / self.scale
        rows = self.bottom + (self.size - numpy.arange(self.size) - 0.5) / self.scale
        inside = numpy.zeros((self.size, self.size), dtype=bool)
        for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
            if x0 != x1:
                continue
            crossing = (rows >= min(y0, y1)) & (rows < max(y0, y1))
            inside ^= crossing[:, None] & (columns < x0)[None, :]
        panel = canvas.pixels[self.origin_y:self.origin_y + self.size, self.origin_x:self.origin_x + self.size]
        panel[inside] = colour

    def rectangle(self, canvas, left, bottom, right, top, colour, filled=False, stroke=1):
        box = (self.x(left), self.y(top), self.x(right) + 1, self.y(bottom) + 1)
        if filled:
            canvas.box(*box, colour)
        else:
            canvas.frame(*box, colour, stroke)

    def mark(self, canvas, x, y):
        column, row = int(self.x(x)), int(self.y(y))
        height, width = canvas.pixels.shape
        angles = numpy.linspace(0, 2 * numpy.pi, 120)
        for radius in (9, 10):
            rows = numpy.clip(row + numpy.round(radius * numpy.sin(angles)).astype(int), 0, height - 1)
            columns = numpy.clip(column + numpy.round(radius * numpy.cos(angles)).astype(int), 0, width - 1)
            canvas.pixels[rows, columns] = MARK
        canvas.box(column - 14, row, column + 15, row + 1, MARK)
        canvas.box(column, row - 14, column + 1, row + 15, MARK)


def draw_rail(path, rail, label, run, drops, macro_drops, places, worst, die, macros, window, branches,
              scale_mv):
    left_panel = MARGIN
    right_panel = 2 * MARGIN + MAP_SIZE
    top_panel = MARGIN + 3 * (TEXT_HEIGHT + 6)
    width = 3 * MARGIN + 2 * MAP_SIZE
    height = top_panel + MAP_SIZE + 2 * MARGIN + BAR_HEIGHT + 3 * TEXT_HEIGHT + 24
    canvas = Canvas(width, height)

    # Whole block, drop of every node
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    span = max(max(xs) - min(xs), max(ys) - min(ys))
    whole = View(min(xs), min(ys), span, left_panel, top_panel, MAP_SIZE)
    whole.fill_polygon(canvas, die, EMPTY)
    worst_drop = numpy.full((MAP_SIZE, MAP_SIZE), -1.0)
    columns = numpy.clip(whole.x(places[:, 0]).astype(int) - left_panel, 0, MAP_SIZE - 1)
    rows = numpy.clip(whole.y(places[:, 1]).astype(int) - top_panel, 0, MAP_SIZE - 1)
    numpy.maximum.at(worst_drop, (rows, columns), drops)

    # A pixel without a node of its own takes its neighbours' worst.
    padded = numpy.pad(worst_drop, 1, constant_values=-1.0)
    neighbours = numpy.max([padded[1 + dy:1 + dy + MAP_SIZE, 1 + dx:1 + dx + MAP_SIZE]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    worst_drop = numpy.where(worst_drop < 0, neighbours, worst_drop)
    panel = canvas.pixels[top_panel:top_panel + MAP_SIZE, left_panel:left_panel + MAP_SIZE]
    covered = worst_drop >= 0
    panel[covered] = ramp(worst_drop[covered] / scale_mv)
    for name, x0, y0, x1, y1 in macros:
        own = macro_drops.get(name)
        if own is not None:
            whole.rectangle(canvas, x0, y0, x1, y1, ramp(own / scale_mv), filled=True)
        whole.rectangle(canvas, x0, y0, x1, y1, BLACK)
    whole.rectangle(canvas, *window, OUTLINE, stroke=2)
    whole.mark(canvas, worst["x"], worst["y"])
    canvas.frame(left_panel - 1, top_panel - 1, left_panel + MAP_SIZE + 1, top_panel + MAP_SIZE + 1, BLACK)

    # Close-up, current of each grid branch, drawn on its own canvas to clip it
    detail = Canvas(MAP_SIZE, MAP_SIZE)
    close = View(window[0], window[1], window[2] - window[0], 0, 0, MAP_SIZE)
    close.fill_polygon(detail, die, EMPTY)
    largest = max((branch[6] for branch in branches), default=0.0)
    floor = largest * 1e-4
    decades = numpy.log10(largest / floor) if largest > 0 else 1.0
    vias = []
    order = sorted(branches, key=lambda branch: (branch[0] != branch[3], LAYER_STROKE.get(branch[0], 1), branch[6]))
    for layer0, x0, y0, layer1, x1, y1, current in order:
        share = numpy.log10(max(current, floor) / floor) / decades
        colour = ramp(share)
        if layer0 != layer1:
            vias.append((x0, y0, colour, max(LAYER_STROKE.get(layer0, 1), LAYER_STROKE.get(layer1, 1))))
            continue
        half = LAYER_STROKE.get(layer0, 1) / 2
        column0, column1 = sorted((close.x(x0), close.x(x1)))
        row0, row1 = sorted((close.y(y0), close.y(y1)))
        detail.box(column0 - half, row0 - half, column1 + half + 1, row1 + half + 1, colour)
    for x, y, colour, stroke in vias:
        column, row = close.x(x), close.y(y)
        size = stroke + 3
        detail.box(column - size / 2, row - size / 2, column + size / 2 + 1, row + size / 2 + 1, BLACK)
        detail.box(column - size / 2 + 1, row - size / 2 + 1, column + size / 2, row + size / 2, colour)
    for name, x0, y0, x1, y1 in macros:
        close.rectangle(detail, x0, y0, x1, y1, BLACK, stroke=2)
    close.mark(detail, worst["x"], worst["y"])
    canvas.pixels[top_panel:top_panel + MAP_SIZE, right_panel:right_panel + MAP_SIZE] = detail.pixels
    canvas.frame(right_panel - 1, top_panel - 1, right_panel + MAP_SIZE + 1, top_panel + MAP_SIZE + 1, BLACK)

    # Titles and scales, with the units spelled out because the font has capitals only
    line = TEXT_HEIGHT + 6
    canvas.text(f"{rail} {label}: worst drop {worst['mv']:.1f} millivolt, {worst['percent']:.2f}% of "
                f"{run['volts']:.2f} V", left_panel, MARGIN)
    canvas.text(f"at {worst['name']} ({worst['x']:.3f}, {worst['y']:.3f}) um", left_panel, MARGIN + line)
    canvas.text("Node drop over the block", left_panel, MARGIN + 2 * line)
    canvas.text(f"Branch current {window[2] - window[0]:.0f} um around the worst node, vias as squares",
                right_panel, MARGIN + 2 * line)
    bar_top = top_panel + MAP_SIZE + MARGIN
    bar_width = MAP_SIZE - 40
    step = next(step for step in (0.5, 1, 2, 5, 10, 20, 50, 100) if scale_mv / step <= 6)
    canvas.colour_bar(left_panel, bar_top, bar_width,
                      [(value / scale_mv, f"{value:g}") for value in numpy.arange(0, scale_mv + 1e-9, step)])
    canvas.text("millivolt", left_panel + bar_width - 90, bar_top + BAR_HEIGHT + 6 + line)
    if largest > 0:
        decade = numpy.ceil(numpy.log10(floor))
        ticks = []
        while 10 ** decade <= largest:
            ticks.append((numpy.log10(10 ** decade / floor) / decades, f"{10 ** decade * 1e3:g}"))
            decade += 1
        canvas.colour_bar(right_panel, bar_top, bar_width, ticks)
        canvas.text("milliampere, log scale", right_panel + bar_width - 260, bar_top + BAR_HEIGHT + 6 + line)
    canvas.write_png(path)


# ============================================================================
# Rails
# ============================================================================
def analyse_rail(folder, rail, options, die, macros, label):
    run = read_run(folder, rail)
    names, layers, places, volts = read_voltages(folder, rail)
    drops_mv = numpy.abs(volts - run["supply"]) * 1e3
    order = numpy.argsort(-drops_mv, kind="stable")
    first = int(order[0])

    # The log gives the worst drop to three digits.
    if abs(drops_mv[first] - run["worst"] * 1e3) > 0.006 * run["worst"] * 1e3 + 1e-3:
        raise InputError(f"{folder}/{rail}.voltage.csv: worst drop {drops_mv[first]:.3f} mV, "
                         f"but the log gives {run['worst'] * 1e3:.3f} mV")
    worst = {"name": names[first], "x": places[first, 0], "y": places[first, 1],
             "mv": drops_mv[first], "percent": drops_mv[first] / (run["volts"] * 1e3) * 100}

    if die is None:
        low = places.min(axis=0)
        high = places.max(axis=0)
        die = [(low[0], low[1]), (low[0], high[1]), (high[0], high[1]), (high[0], low[1])]
    half = options.zoom_um / 2
    window = (worst["x"] - half, worst["y"] - half, worst["x"] + half, worst["y"] + half)
    count, branches = read_currents(folder, rail, window)
    if count != run["resistors"]:
        raise InputError(f"{folder}/{rail}.current.csv: {count} branches, "
                         f"but the log counts {run['resistors']} resistors")

    index_of = {name.replace("\\", ""): index for index, name in enumerate(names)}
    macro_drops = {name: drops_mv[index_of[name]] for name, *_ in macros if name in index_of}
    scale_mv = options.scale_mv or max(worst["mv"], 1e-3)
    draw_rail(os.path.join(options.out, f"{rail}.png"), rail, label, run, drops_mv, macro_drops, places,
              worst, die, macros, window, branches, scale_mv)

    lines = [f"{rail}: worst {worst['mv']:.2f} mV ({worst['percent']:.2f}%), the log gives {run['quoted']}",
             f"{'rank':>4}  {'instance':<44} {'x um':>9} {'y um':>9}  {'layer':<5} {'drop mV':>8} {'drop %':>7}"]
    for rank, index in enumerate(order[:options.top], start=1):
        lines.append(f"{rank:>4}  {names[index]:<44} {places[index, 0]:>9.3f} {places[index, 1]:>9.3f}  "
                     f"{layers[index]:<5} {drops_mv[index]:>8.2f} "
                     f"{drops_mv[index] / (run['volts'] * 1e3) * 100:>7.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir_dir")
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--label", default="")
    parser.add_argument("--scale-mv", type=float, default=0.0)
    parser.add_argument("--zoom-um", type=float, default=30.0)
    parser.add_argument("--top", type=int, default=10)
    options = parser.parse_args()

    try:
        rails = sorted(os.path.basename(path)[:-len(".voltage.csv")]
                       for path in glob.glob(os.path.join(options.ir_dir, "*.voltage.csv")))
        if not rails:
            raise InputError(f"{options.ir_dir}: no RAIL.voltage.csv")
        die, macros = None, []
        if options.def_file:
            if not options.lef:
                raise InputError("--def needs the macros' --lef")
            die, macros = read_def(options.def_file, read_macro_sizes(options.lef))
        os.makedirs(options.out, exist_ok=True)
        label = options.label or os.path.basename(os.path.dirname(os.path.abspath(options.ir_dir)))
        report = [f"Worst nodes of {options.ir_dir}", ""]
        for rail in rails:
            report += analyse_rail(options.ir_dir, rail, options, die, macros, label) + [""]
    except InputError as error:
        print(f"error: {error}")
        return 2

    with open(os.path.join(options.out, "worst_nodes.txt"), "w") as file:
        file.write("\n".join(report))
    print("\n".join(report))
    for rail in rails:
        print(f"wrote {os.path.join(options.out, rail + '.png')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
