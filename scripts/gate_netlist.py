# ----------------------------------------------------------------------------
# gate_netlist.py
# Flat netlist, cell views and simulation files
# ----------------------------------------------------------------------------
"""Readers shared by the project's own checks of the final layout."""

import os
import re

# Output pins of the kit's cells, which the cell LEFs do not mark, and of
# the macros
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

# Kit files of cell models, all of them for the RVT flavour
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v",
               "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
FLAVOURS = ["R", "L", "SL"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# ============================================================================
# Netlist
# ============================================================================
class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    """Top module of a flat netlist, with bit-level connections.

    ports maps a port name to (direction, width), instances is a list, and
    each instance maps its pins to lists of bit nets, most significant first.
    """

    def __init__(self, path, top=None):
        self.path = path
        self.ports = {}
        self.instances = []
        self.buses = {}
        self._parse(read_text(path), top)

    def _parse(self, text, top):
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        position = 0
        count = len(tokens)
        found = False
        while position < count:
            if tokens[position] != "module":
                position += 1
                continue
            name = tokens[position + 1]
            end = tokens.index("endmodule", position)
            if top is None or name == top:
                self.top = name
                self._parse_module(tokens, position + 2, end)
                found = True
                break
            position = end + 1
        if not found:
            raise InputError(f"{self.path}: no module {top or ''}".rstrip())
        if not self.instances:
            raise InputError(f"{self.path}: module {self.top} holds no instance")

    def _parse_module(self, tokens, position, end):
        # Skip the port list of the header
        position = tokens.index(";", position) + 1
        while position < end:
            statement_end = tokens.index(";", position)
            words = tokens[position:statement_end]
            position = statement_end + 1
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                width, low, names = 1, 0, words[1:]
                if names and names[0] == "[":
                    high, low = int(names[1]), int(names[3])
                    width = abs(high - low) + 1
                    low = min(high, low)
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if width > 1:
                        self.buses[name] = (low, width)
                    if keyword != "wire":
                        self.ports[name] = (keyword, width)
            elif keyword == "assign":
                raise InputError(f"{self.path}: assign statements are not read: {' '.join(words)}")
            else:
                self.instances.append(self._parse_instance(words))

    def _parse_instance(self, words):
        if len(words) < 3 or words[2] != "(":
            raise InputError(f"{self.path}: cannot read the statement {' '.join(words[:6])}")
        pins = {}
        index = 3
        while index < len(words) and words[index] == ".":
            pin = words[index + 1]
            depth = 0
            start = index + 3
            index = start
            while True:
                token = words[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                index += 1
            pins[pin] = self._expression_bits(words[start:index])
            index += 1
            if words[index] == ",":
                index += 1
        return Instance(words[1], words[0], pins)

    def _expression_bits(self, words):
        if not words:
            return []
        if words[0] == "{":
            bits = []
            for part in " ".join(words[1:-1]).split(" , "):
                bits.extend(self._expression_bits(part.split()))
            return bits
        if "'" in words[0]:
            return [f"const:{words[0]}"]
        name = words[0]
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if name in self.buses:
            low, width = self.buses[name]
            return [f"{name}[{bit}]" for bit in range(low + width - 1, low - 1, -1)]
        return [name]

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width == 1:
            return [name]
        low, _ = self.buses[name]
        return [f"{name}[{bit}]" for bit in range(low, low + width)]

    def loads_and_drivers(self):
        """Maps each net to its input pins and to its output pins."""
        loads = {}
        drivers = {}
        for instance in self.instances:
            for pin, bits in instance.pins.items():
                table = drivers if pin in OUTPUT_PINS else loads
                for bit in bits:
                    table.setdefault(bit, []).append((instance, pin))
        return loads, drivers


def plain_name(name):
    """An instance name as the layout tools print it, without its escape."""
    return name[1:] if name.startswith("\\") else name


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL"))


# ============================================================================
# Cell views
# ============================================================================
def read_lef_cells(paths):
    """Class and size (um) of every cell and macro in the LEF files."""
    cells = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": "", "width": 0.0, "height": 0.0}
            elif name and words[0] == "CLASS":
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                cells[name]["width"] = float(words[1])
                cells[name]["height"] = float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not cells:
        raise InputError("the LEF files define no cell")
    return cells


def is_physical_only(cell):
    """Taps, fill, decap and end caps, which hold no logic."""
    return cell["class"].startswith(("CORE WELLTAP", "CORE SPACER", "ENDCAP"))


def is_macro(cell):
    return cell["class"].startswith("BLOCK")


# ============================================================================
# Simulation files
# ============================================================================
def write_cell_models(model_dir, out_dir, lef_cells):
    """Kit cell models for every flavour in use, and empty physical cells.

    The kit ships RVT models only, so each file is copied once for each
    flavour with the suffix of its cells changed. Several files repeat the
    same primitives, so one copy of each goes into a file of their own,
    which must be read before any cell.
    Returns the files in the order in which they must be read.
    """
    out_dir = os.path.abspath(out_dir)
    os.makedirs(out_dir, exist_ok=True)
    primitive = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.S | re.M)
    primitives = {}
    files = []
    for name in MODEL_FILES:
        text = read_text(os.path.join(model_dir, name))
        for match in primitive.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        text = primitive.sub("", text)
        for flavour in FLAVOURS:
            copy = os.path.join(out_dir, name.replace("_RVT_", f"_{flavour}_"))
            with open(copy, "w") as file:
                file.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            files.append(copy)

    primitive_file = os.path.join(out_dir, "primitives.v")
    with open(primitive_file, "w") as file:
        file.write("\n\n".join(primitives.values()) + "\n")

    empty_file = os.path.join(out_dir, "physical_cells.v")
    with open(empty_file, "w") as file:
        for name, cell in sorted(lef_cells.items()):
            if is_physical_only(cell):
                file.write(f"module {name};\nendmodule\n\n")
    return [primitive_file] + files + [empty_file]
