#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_patch.py
# Functional ECO edits from a resynthesized netlist
# ----------------------------------------------------------------------------
"""Writes the edits that turn a routed netlist into a resynthesized one at
the changed endpoints, as a Tcl file of database commands.

Usage: netlist_patch.py --routed FINAL.v --patched SYNTH.v --changes LIST
                        --lib FILE... --tcl OUT.tcl --report OUT.txt
                        [--hold PORT=VALUE...] [--prefix NAME]

LIST holds one changed endpoint a line: an instance and its pin, where the
pin "data" names a register's D pin or a clock gate's enable.

Where one net of an endpoint's routed logic, replaced by a net of the
patched netlist, gives the endpoint its new function, that net's loads move
to the new logic. Other endpoints move to a copy of their patched logic.
New logic stops at routed nets proved equal to it. Candidates come from
random patterns, and a SAT solver (z3) proves each choice.
"""

import argparse
import collections
import concurrent.futures
import gzip
import random
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

# Random patterns for each free signal. Only nets that are neither rarely 1
# nor rarely 0 are compared, and each pair that agrees is then proved.
PATTERN_BITS = 8192
PATTERN_SEED = "sivash-eco"
MIN_ONES     = 24
SOLVER       = ["z3", "-dimacs", "-in"]
MAX_PROOFS   = 4
MAX_SUBSTITUTIONS = 8
CONE_NETS    = 400
PATCHED_CONE_NETS = 1500
THREADS      = 8

INVERTER = "INVx1_ASAP7_75t_R"


# ============================================================================
# Liberty
# ============================================================================
class Cell:
    def __init__(self, name):
        self.name       = name
        self.directions = {}
        self.functions  = {}
        self.sequential = False
        self.buses      = set()

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    header = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as file:
            for line in file:
                match = header.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                        pin = None
                    else:
                        pin = name
                        if kind == "bus":
                            cell.buses.add(name)
                    continue
                if cell is None:
                    continue
                stripped = line.strip()
                if re.match(r"(ff|latch|statetable)\s*\(", stripped) \
                        or stripped.startswith("clock_gating_integrated_cell"):
                    cell.sequential = True
                elif pin is not None and stripped.startswith("direction"):
                    cell.directions[pin] = stripped.split(":")[1].strip(" ;")
                elif pin is not None and stripped.startswith("function"):
                    cell.functions[pin] = stripped.split(":", 1)[1].strip(" ;").strip('"')
    return cells


def compile_function(text, inputs):
    """Liberty function as a Python function of a pin-value map."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if "'" in expression:
        raise ValueError(f"postfix negation in function {text}")
    # Juxtaposed operands mean AND
    expression = re.sub(r"([\w)])\s+(?=[\w(~])", r"\1 & ", expression)
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{re.escape(pin)}\b", f"v[{pin!r}]", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return eval(f"lambda v, MASK: ({expression}) & MASK")


# ============================================================================
# Netlist
# ============================================================================
class Instance:
    def __init__(self, name, master):
        self.name   = name
        self.master = master
        self.pins   = {}


class Netlist:
    def __init__(self, path):
        self.inputs    = []
        self.outputs   = []
        self.instances = {}
        self.read(path)

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        return re.sub(r"\s+", "", text)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        connection = re.compile(r"\.([A-Za-z_]\w*)\s*\(([^()]*)\)")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire"):
                ports = self.inputs if words[0] == "input" else self.outputs
                if words[0] != "wire":
                    ports.extend(self.declared_bits(words[1]))
                continue
            if words[0] == "assign":
                raise ValueError(f"{path}: assign statements are not read: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if match is None:
                raise ValueError(f"{path}: cannot read statement: {statement[:80]}")
            master, name, pins = match.groups()
            instance = Instance(self.net_name(name), master)
            for pin, net in connection.findall(pins):
                net = net.strip()
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [part for part in net.strip("{}").split(",")]
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        instance.pins[f"{pin}[{width - 1 - index}]"] = self.net_name(bit)
                else:
                    instance.pins[pin] = self.net_name(net)
            self.instances[instance.name] = instance

    def declared_bits(self, text):
        match = re.match(r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", text.strip(), re.S)
        names = [self.net_name(name) for name in match.group(4).split(",")]
        if match.group(1) is None:
            return names
        high, low = int(match.group(2)), int(match.group(3))
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)]


class Graph:
    """Drivers, loads and pattern values of a netlist's nets."""

    def __init__(self, netlist, cells, holds):
        self.netlist = netlist
        self.cells   = cells
        self.drivers = {}
        self.loads   = collections.defaultdict(list)
        for port in netlist.inputs:
            self.drivers[port] = ("port", port)
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None and not instance.pins:
                continue
            if cell is None:
                raise ValueError(f"no library cell {instance.master}")
            for pin, net in instance.pins.items():
                if self.direction(cell, pin) == "output":
                    self.drivers[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))
        for port in netlist.outputs:
            self.loads[port].append(("port", port))
        self.holds  = holds
        self.values = {}

    @staticmethod
    def direction(cell, pin):
        base = pin.split("[")[0]
        return cell.directions.get(pin, cell.directions.get(base))

    def is_free(self, instance_name, pin):
        if instance_name == "port":
            return True
        instance = self.netlist.instances[instance_name]
        cell = self.cells[instance.master]
        return cell.sequential or pin not in cell.functions

    def value(self, net, case=None):
        """Pattern value of a net, evaluated through its fan-in, or its value
        in one case given by the set of free signals that are 1."""
        if case is not None:
            return self.case_value(net, case)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(top)
            if driver is None:
                raise ValueError(f"net {top} has no driver")
            instance_name, pin = driver
            if instance_name == "port" and top in self.holds:
                self.values[top] = MASK if self.holds[top] else 0
                stack.pop()
                continue
            if self.is_free(instance_name, pin):
                key = top if instance_name == "port" else f"{instance_name}/{pin}"
                self.values[top] = random.Random(f"{PATTERN_SEED}:{key}").getrandbits(PATTERN_BITS)
                stack.pop()
                continue
            instance = self.netlist.instances[instance_name]
            waiting = [net_in for pin_in, net_in in self.input_pins(instance)
                       if net_in not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            self.values[top] = self.evaluate(instance, pin)
            stack.pop()
        return self.values[net]

    def case_value(self, net, case, forced=None):
        values = dict(forced or {})
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            instance_name, pin = self.drivers[top]
            if instance_name == "port" and top in self.holds:
                values[top] = self.holds[top]
                stack.pop()
                continue
            if self.is_free(instance_name, pin):
                key = top if instance_name == "port" else f"{instance_name}/{pin}"
                values[top] = int(key in case)
                stack.pop()
                continue
            instance = self.netlist.instances[instance_name]
            inputs = self.input_pins(instance)
            waiting = [net_in for _, net_in in inputs if net_in not in values]
            if waiting:
                stack.extend(waiting)
                continue
            names, table = truth_table(self.cells[instance.master], pin)
            by_pin = dict(inputs)
            minterm = sum(values[by_pin[name]] << index for index, name in enumerate(names))
            values[top] = (table >> minterm) & 1
            stack.pop()
        return values[net]

    def input_pins(self, instance):
        cell = self.cells[instance.master]
        return [(pin, net) for pin, net in instance.pins.items()
                if self.direction(cell, pin) == "input"]

    def evaluate(self, instance, pin):
        cell = self.cells[instance.master]
        key = (cell.name, pin)
        function = COMPILED.get(key)
        if function is None:
            inputs = [name for name, direction in cell.directions.items() if direction == "input"]
            function = compile_function(cell.functions[pin], inputs)
            COMPILED[key] = function
        pins = {name: self.values[net] for name, net in self.input_pins(instance)}
        return function(pins, MASK)


MASK     = (1 << PATTERN_BITS) - 1
COMPILED = {}


def log(text):
    print(text, file=sys.stderr, flush=True)


def informative(value):
    ones = bin(value).count("1")
    return MIN_ONES <= ones <= PATTERN_BITS - MIN_ONES


# ============================================================================
# Proof of equal nets
# ============================================================================
class Miter:
    """CNF of two nets' cones over their shared free signals."""

    def __init__(self, substitutes=None):
        self.count       = 0
        self.clauses     = []
        self.shared      = {}
        self.nets        = {}
        self.substitutes = substitutes or {}

    def new_variable(self):
        self.count += 1
        return self.count

    def variable(self, graph, net):
        key = (id(graph), net)
        if key in self.nets:
            return self.nets[key]
        stack = [net]
        while stack:
            top = stack[-1]
            if (id(graph), top) in self.nets:
                stack.pop()
                continue
            if top in self.substitutes.get(id(graph), {}):
                other, other_net, inverted = self.substitutes[id(graph)][top]
                variable = self.variable(other, other_net)
                self.nets[(id(graph), top)] = -variable if inverted else variable
                stack.pop()
                continue
            instance_name, pin = graph.drivers[top]
            if instance_name == "port" and top in graph.holds:
                variable = self.new_variable()
                self.clauses.append([variable if graph.holds[top] else -variable])
                self.nets[(id(graph), top)] = variable
                stack.pop()
                continue
            if graph.is_free(instance_name, pin):
                free_key = top if instance_name == "port" else f"{instance_name}/{pin}"
                if free_key not in self.shared:
                    self.shared[free_key] = self.new_variable()
                self.nets[(id(graph), top)] = self.shared[free_key]
                stack.pop()
                continue
            instance = graph.netlist.instances[instance_name]
            inputs = graph.input_pins(instance)
            waiting = [net_in for _, net_in in inputs if (id(graph), net_in) not in self.nets]
            if waiting:
                stack.extend(waiting)
                continue
            output = self.new_variable()
            self.encode(graph, instance, pin, inputs, output)
            self.nets[(id(graph), top)] = output
            stack.pop()
        return self.nets[key]

    def encode(self, graph, instance, pin, inputs, output):
        names, table = truth_table(graph.cells[instance.master], pin)
        by_pin = dict(inputs)
        literals = [self.nets[(id(graph), by_pin[name])] for name in names]
        for minterm in range(1 << len(names)):
            clause = [-literal if (minterm >> index) & 1 else literal
                      for index, literal in enumerate(literals)]
            clause.append(output if (table >> minterm) & 1 else -output)
            self.clauses.append(clause)

    def differ(self, first, second, inverted):
        """Adds the clauses that make the two variables differ (or agree,
        for an inverted pair)."""
        if inverted:
            self.clauses += [[first, -second], [-first, second]]
        else:
            self.clauses += [[first, second], [-first, -second]]

    def solve(self):
        """None if the clauses cannot be met, else the free signals that are 1
        in a solution."""
        lines = [f"p cnf {self.count} {len(self.clauses)}"]
        lines += [" ".join(map(str, clause)) + " 0" for clause in self.clauses]
        result = subprocess.run(SOLVER, input="\n".join(lines) + "\n", capture_output=True,
                                text=True, check=False)
        if "UNSATISFIABLE" in result.stdout:
            return None
        if "SATISFIABLE" not in result.stdout:
            raise RuntimeError(f"solver gave no answer: {result.stdout[:200]} {result.stderr[:200]}")
        true = {int(word) for word in result.stdout.split() if word.isdigit()}
        return {key for key, variable in self.shared.items() if variable in true}


TABLES = {}


def truth_table(cell, pin):
    """Input pins and truth table of one output, bit m for minterm m."""
    key = (cell.name, pin)
    if key not in TABLES:
        names = sorted(name for name, direction in cell.directions.items() if direction == "input")
        width = 1 << len(names)
        mask = (1 << width) - 1
        columns = {}
        for index, name in enumerate(names):
            columns[name] = sum(1 << minterm for minterm in range(width) if (minterm >> index) & 1)
        function = compile_function(cell.functions[pin], names)
        TABLES[key] = (names, function(columns, mask))
    return TABLES[key]


SYMMETRIES = {}


def symmetric_classes(cell, pin):
    """Input indices in classes whose members can be swapped without
    changing the output, so that a pin swap of the layout's repair keeps
    the gate's key."""
    key = (cell.name, pin)
    if key not in SYMMETRIES:
        names, table = truth_table(cell, pin)
        width = len(names)

        def swapped(first, second):
            result = 0
            for minterm in range(1 << width):
                bit_first = (minterm >> first) & 1
                bit_second = (minterm >> second) & 1
                other = minterm & ~((1 << first) | (1 << second))
                other |= (bit_first << second) | (bit_second << first)
                result |= ((table >> other) & 1) << minterm
            return result

        classes = []
        for index in range(width):
            for members in classes:
                if swapped(members[0], index) == table:
                    members.append(index)
                    break
            else:
                classes.append([index])
        SYMMETRIES[key] = classes
    return SYMMETRIES[key]


def gate_key(graph, instance, pin, sources):
    """Function of a gate output and the sources of its inputs, or None if
    an input has no source."""
    cell = graph.cells[instance.master]
    names, table = truth_table(cell, pin)
    by_pin = dict(graph.input_pins(instance))
    inputs = [sources.get(by_pin[name]) for name in names]
    if any(source is None for source in inputs):
        return None
    groups = tuple(tuple(sorted(inputs[index] for index in members))
                   for members in symmetric_classes(cell, pin))
    return (table, len(names), groups)


def compare(patched, patched_net, routed, routed_net, inverted):
    """None if the nets are proved equal (or inverse), else the free signals
    that are 1 in a case where they are not."""
    miter = Miter()
    first = miter.variable(patched, patched_net)
    second = miter.variable(routed, routed_net)
    if first == second:
        return set() if inverted else None
    miter.differ(first, second, inverted)
    return miter.solve()


# ============================================================================
# Patch
# ============================================================================
class Patch:
    def __init__(self, routed, patched, prefix):
        self.routed   = routed
        self.patched  = patched
        self.prefix   = prefix
        self.cells    = []      # (name, master, {pin: net})
        self.taps     = {}      # patched net -> routed net
        self.inverted = {}      # routed net -> new net of its inverse
        self.moves    = []      # (instance, pin, source)
        self.rewires  = []      # (routed net, source of its loads)
        self.cones    = {}
        self.forbidden = set()
        self.removed  = []
        self.gates    = 0
        self.index_routed()
        self.index_structure()

    def index_routed(self):
        """Routed nets by pattern, the preferred net first."""
        self.by_value = collections.defaultdict(list)
        for net in self.routed.drivers:
            value = self.routed.value(net)
            if informative(value):
                self.by_value[value].append(net)
        for nets in self.by_value.values():
            nets.sort(key=self.rank)
        self.proofs = 0
        self.refuted = 0

    def root(self, graph, net, roots):
        """First net up a chain of buffers"""
        chain = []
        while net not in roots:
            instance_name, pin = graph.drivers[net]
            if instance_name == "port" or graph.is_free(instance_name, pin):
                roots[net] = net
                break
            instance = graph.netlist.instances[instance_name]
            names, table = truth_table(graph.cells[instance.master], pin)
            if len(names) != 1 or table != 2:
                roots[net] = net
                break
            chain.append(net)
            net = dict(graph.input_pins(instance))[names[0]]
        for link in chain:
            roots[link] = roots[net]
        return roots[net]

    def index_structure(self):
        """Routed gates by function and input sources, and the patched nets
        that equal a routed net by structure alone: same gates on the same
        registers and ports, through buffers and pin swaps."""
        routed_roots = {}
        sources = {}
        for net in self.routed.drivers:
            root = self.root(self.routed, net, routed_roots)
            instance_name, pin = self.routed.drivers[root]
            if instance_name == "port":
                sources[net] = ("port", root)
            elif self.routed.is_free(instance_name, pin):
                sources[net] = ("pin", instance_name, pin)
            else:
                sources[net] = ("net", root)
        gates = {}
        for net in list(self.routed.drivers):
            if routed_roots[net] != net or sources[net][0] != "net":
                continue
            instance_name, pin = self.routed.drivers[net]
            key = gate_key(self.routed, self.routed.netlist.instances[instance_name], pin, sources)
            if key is not None:
                gates.setdefault(key, net)
        self.structural = {}
        patched_sources = {}
        patched_roots = {}
        for net in self.patched.drivers:
            self.structural_twin(net, patched_sources, patched_roots, gates)
        self.routed_sources = sources
        self.routed_roots = routed_roots

    def structural_twin(self, net, sources, roots, gates):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in sources:
                stack.pop()
                continue
            root = self.root(self.patched, top, roots)
            instance_name, pin = self.patched.drivers[root]
            if instance_name == "port":
                sources[top] = ("port", root)
                stack.pop()
                continue
            if self.patched.is_free(instance_name, pin):
                sources[top] = ("pin", instance_name, pin)
                stack.pop()
                continue
            instance = self.patched.netlist.instances[instance_name]
            waiting = [net_in for _, net_in in self.patched.input_pins(instance)
                       if net_in not in sources]
            if waiting:
                stack.extend(waiting)
                continue
            key = gate_key(self.patched, instance, pin, sources)
            routed_net = gates.get(key) if key is not None else None
            if routed_net is None:
                sources[top] = ("patched", top)
            else:
                sources[top] = ("net", routed_net)
                self.structural[top] = routed_net
            stack.pop()

    def twin(self, net, value, inverted, candidates=None):
        """First routed net that is proved equal to a patched net, or to its
        inverse. A case that refutes one candidate also rules out the others
        that it refutes, and a net gets a few proofs at most."""
        if candidates is None:
            candidates = list(self.by_value.get(value ^ MASK if inverted else value, []))
        candidates = [other for other in candidates if other not in self.forbidden]
        for attempt in range(MAX_PROOFS):
            if not candidates:
                break
            routed_net = candidates.pop(0)
            self.proofs += 1
            case = compare(self.patched, net, self.routed, routed_net, inverted)
            if case is None:
                return routed_net
            self.refuted += 1
            wanted = self.patched.value(net, case) ^ int(inverted)
            candidates = [other for other in candidates
                          if self.routed.value(other, case) == wanted]
        return None

    def rank(self, net):
        """Nets with the fewest loads first, so that new loads spread over the
        buffered copies of a signal, and delay cells last."""
        instance_name, pin = self.routed.drivers[net]
        delay = 0
        if instance_name != "port":
            delay = int(self.routed.netlist.instances[instance_name].master.startswith("HB"))
        return (delay, len(self.routed.loads[net]), net)

    def new_net(self):
        self.gates += 1
        return f"{self.prefix}_net_{self.gates}"

    def old_cone(self, net):
        """Routed nets in the fan-in of a routed endpoint, nearest first"""
        if net in self.cones:
            return self.cones[net]
        cone = [net]
        seen = {net}
        for top in cone:
            if len(cone) >= CONE_NETS:
                break
            instance_name, pin = self.routed.drivers[top]
            if instance_name == "port" or self.routed.is_free(instance_name, pin):
                continue
            instance = self.routed.netlist.instances[instance_name]
            for _, net_in in self.routed.input_pins(instance):
                if net_in not in seen:
                    seen.add(net_in)
                    cone.append(net_in)
        self.cones[net] = cone
        return cone

    def find(self, job):
        """Routed net equal to a patched net, as ("routed", net), or to its
        inverse, as ("inverse", net); None where the routed design has none.
        Nets that are nearly constant, or whose twin is not found by pattern
        across the design, are looked for in the old logic of their own
        endpoint."""
        net, cone = job
        result = self.find_anywhere(net)
        if result is not None or cone is None:
            return result
        value = self.patched.values[net]
        for inverted in (False, True):
            wanted = value ^ MASK if inverted else value
            candidates = [other for other in cone if self.routed.values[other] == wanted]
            routed_net = self.twin(net, value, inverted, candidates)
            if routed_net is not None:
                return ("inverse" if inverted else "routed", routed_net)
        return None

    def find_anywhere(self, net):
        instance_name, pin = self.patched.drivers[net]
        if instance_name == "port":
            return ("routed", net)
        if self.patched.is_free(instance_name, pin):
            routed_instance = self.routed.netlist.instances.get(instance_name)
            if routed_instance is None or pin not in routed_instance.pins:
                raise ValueError(f"{instance_name}/{pin} of the patched netlist is not routed")
            return ("routed", routed_instance.pins[pin])
        if net in self.structural:
            return ("routed", self.structural[net])
        value = self.patched.values[net]
        if not informative(value):
            return None
        routed_net = self.twin(net, value, False)
        if routed_net is not None:
            return ("routed", routed_net)
        routed_net = self.twin(net, value, True)
        if routed_net is not None:
            return ("inverse", routed_net)
        return None

    def build(self, targets):
        """New logic for patched nets, each given with the routed net that it
        replaces, found from there back one level of nets at a time, with
        the proofs of each level run side by side. Returns the source of
        every patched net: ("routed", net) or ("new", net)."""
        sources = {}
        pending = []
        origin = {}
        for net, routed_net in targets:
            origin.setdefault(net, routed_net)
        level = list(dict.fromkeys(net for net, _ in targets))
        with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
            while level:
                jobs = []
                for net in level:
                    self.patched.value(net)
                    jobs.append((net, self.old_cone(origin[net])))
                found = list(pool.map(self.find, jobs))
                next_level = []
                for net, result in zip(level, found):
                    if result is not None and result[0] == "routed":
                        sources[net] = ("routed", result[1])
                        continue
                    if result is not None:
                        routed_net = result[1]
                        if routed_net not in self.inverted:
                            output = self.new_net()
                            self.cells.append((f"{self.prefix}_cell_{self.gates}", INVERTER,
                                               {"A": ("routed", routed_net), "Y": ("new", output)}))
                            self.inverted[routed_net] = output
                        sources[net] = ("new", self.inverted[routed_net])
                        continue
                    instance_name, pin = self.patched.drivers[net]
                    instance = self.patched.netlist.instances[instance_name]
                    if len(self.patched.cells[instance.master].outputs()) != 1:
                        raise ValueError(f"cell {instance_name} ({instance.master}) has several outputs")
                    output = self.new_net()
                    sources[net] = ("new", output)
                    pins = {pin: ("new", output)}
                    self.cells.append((f"{self.prefix}_cell_{self.gates}", instance.master, pins))
                    for pin_in, net_in in self.patched.input_pins(instance):
                        pending.append((pins, pin_in, net_in))
                        origin.setdefault(net_in, origin[net])
                        if net_in not in sources:
                            next_level.append(net_in)
                level = list(dict.fromkeys(next_level))
        for pins, pin_in, net_in in pending:
            pins[pin_in] = sources[net_in]
        self.taps.update({net: target for net, (kind, target) in sources.items()
                          if kind == "routed"})
        return sources

    def fan_out(self, nets):
        """Routed nets fed by these through logic alone, which the new logic
        may not take, or replacing them would close a loop."""
        found = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            for name, pin in self.routed.loads[net]:
                if name == "port":
                    continue
                instance = self.routed.netlist.instances[name]
                cell = self.routed.cells[instance.master]
                if cell.sequential:
                    continue
                for other_pin, other in instance.pins.items():
                    if Graph.direction(cell, other_pin) == "output" and other not in found:
                        found.add(other)
                        stack.append(other)
        return found

    def apply(self, endpoints):
        """Substitutions where they serve, and new logic at the endpoints
        that they leave wrong"""
        remaining = self.substitute(endpoints)
        self.forbidden = self.fan_out(list(self.substitutes))
        targets = [(net, routed_net) for routed_net, (net, _) in self.substitutes.items()]
        targets += [(net, self.routed.netlist.instances[name].pins[pin])
                    for name, pin, net in remaining]
        sources = self.build(targets)
        for routed_net, (net, inverted) in self.substitutes.items():
            source = sources[net]
            if inverted:
                output = self.new_net()
                self.cells.append((f"{self.prefix}_cell_{self.gates}", INVERTER,
                                   {"A": source, "Y": ("new", output)}))
                source = ("new", output)
            self.rewires.append((routed_net, source))
        for name, pin, net in remaining:
            self.moves.append((name, pin, sources[net]))

    # ------------------------------------------------------------------
    # Substitution
    # ------------------------------------------------------------------
    # Where the routed logic of an endpoint needs only one of its own nets
    # replaced by a patched net, that net's loads move to the new logic and
    # the rest of the routed logic stays, with its placement and timing.
    def exclusive(self, net, changed, memo):
        """True if every load of a routed net leads to changed endpoints only"""
        if net in memo:
            return memo[net]
        memo[net] = False
        result = bool(self.routed.loads[net])
        for name, pin in self.routed.loads[net]:
            if (name, pin) in changed:
                continue
            if name == "port":
                result = False
                break
            instance = self.routed.netlist.instances[name]
            cell = self.routed.cells[instance.master]
            outputs = [other for other_pin, other in instance.pins.items()
                       if Graph.direction(cell, other_pin) == "output"]
            if cell.sequential or not outputs \
                    or not all(self.exclusive(other, changed, memo) for other in outputs):
                result = False
                break
        memo[net] = result
        return result

    def value_with(self, graph, net, forced, region):
        """Pattern value of a net with some nets forced, where only the nets
        of a region are evaluated again."""
        values = dict(forced)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in region:
                values[top] = graph.value(top)
                stack.pop()
                continue
            instance_name, pin = graph.drivers[top]
            if instance_name == "port" or graph.is_free(instance_name, pin):
                values[top] = graph.value(top)
                stack.pop()
                continue
            instance = graph.netlist.instances[instance_name]
            inputs = graph.input_pins(instance)
            waiting = [net_in for _, net_in in inputs if net_in not in values]
            if waiting:
                stack.extend(waiting)
                continue
            names, _ = truth_table(graph.cells[instance.master], pin)
            function = COMPILED.get((instance.master, pin))
            if function is None:
                function = compile_function(graph.cells[instance.master].functions[pin], names)
                COMPILED[(instance.master, pin)] = function
            values[top] = function({name: values[net_in] for name, net_in in inputs}, MASK)
            stack.pop()
        return values[net]

    def patched_cone(self, net):
        cone = [net]
        seen = {net}
        for top in cone:
            if len(cone) >= PATCHED_CONE_NETS:
                break
            instance_name, pin = self.patched.drivers[top]
            if instance_name == "port" or self.patched.is_free(instance_name, pin):
                continue
            instance = self.patched.netlist.instances[instance_name]
            for _, net_in in self.patched.input_pins(instance):
                if net_in not in seen:
                    seen.add(net_in)
                    cone.append(net_in)
        return cone

    def substitution(self, routed_end, patched_end, exclusive, base):
        """Deepest routed net of an endpoint's logic that, replaced by a
        patched net along with the replacements already chosen, gives the
        endpoint its patched function, as (routed net, patched net,
        inverted), or None. Each case that refutes a choice screens the
        nets after it."""
        wanted = self.patched.value(patched_end)
        cone = self.old_cone(routed_end)
        region = set(cone)
        patched_nets = [(net, self.patched.value(net)) for net in self.patched_cone(patched_end)]
        cases = []
        attempts = 0
        # A buffered net is replaced at the root of its buffers, so that the
        # buffers carry the new logic to every load.
        candidates = []
        for candidate in reversed(cone[1:]):
            root = self.routed_roots.get(candidate, candidate)
            if root in exclusive and root not in base and root not in candidates:
                candidates.append(root)
        for candidate in candidates:
            case_needs = []
            for case in cases:
                low = self.routed.case_value(routed_end, case, {candidate: 0})
                high = self.routed.case_value(routed_end, case, {candidate: 1})
                want = self.patched.case_value(patched_end, case)
                if low == high and low != want:
                    break
                if low != high:
                    case_needs.append((case, int(high == want)))
            else:
                low = self.value_with(self.routed, routed_end, {candidate: 0}, region)
                high = self.value_with(self.routed, routed_end, {candidate: MASK}, region)
                care = low ^ high
                if (low ^ wanted) & ~care & MASK:
                    continue
                need = ~(high ^ wanted) & care & MASK
                for net, value in patched_nets:
                    if not (value ^ need) & care:
                        inverted = False
                    elif not (value ^ ~need) & care & MASK:
                        inverted = True
                    else:
                        continue
                    if all(self.patched.case_value(net, case) ^ inverted == bit
                           for case, bit in case_needs):
                        break
                else:
                    continue
                self.proofs += 1
                substitutes = dict(base)
                substitutes[candidate] = (self.patched, net, inverted)
                case = self.counterexample(routed_end, patched_end, substitutes)
                if case is None:
                    return (candidate, net, inverted)
                self.refuted += 1
                cases.append(case)
                attempts += 1
                if attempts >= MAX_SUBSTITUTIONS:
                    return None
        return None

    def counterexample(self, routed_end, patched_end, substitutes):
        miter = Miter({id(self.routed): substitutes})
        first = miter.variable(self.patched, patched_end)
        second = miter.variable(self.routed, routed_end)
        if first == second:
            return None
        miter.differ(first, second, False)
        return miter.solve()

    def verified(self, routed_end, patched_end, substitutes):
        return self.counterexample(routed_end, patched_end, substitutes) is None

    def substitute(self, endpoints):
        """Routed nets that take patched logic in place of their own, and the
        endpoints that this leaves correct. Endpoints are taken one by one,
        each first with the replacements chosen so far. The endpoints left
        wrong are returned."""
        changed = {(name, pin) for name, pin, _ in endpoints}
        memo = {}
        chosen = {}
        jobs = []
        for name, pin, net in endpoints:
            routed_end = self.routed.netlist.instances[name].pins[pin]
            exclusive = {self.routed_roots.get(candidate, candidate)
                         for candidate in self.old_cone(routed_end)}
            exclusive = {candidate for candidate in exclusive
                         if self.exclusive(candidate, changed, memo)}
            jobs.append((routed_end, net))
            region = set(self.old_cone(routed_end))
            base = {candidate: value for candidate, value in chosen.items() if candidate in region}
            if base and self.verified(routed_end, net, base):
                continue
            result = self.substitution(routed_end, net, exclusive, base)
            if result is not None:
                candidate, patched_net, inverted = result
                chosen[candidate] = (self.patched, patched_net, inverted)
            log(f"substitution {len(jobs)} of {len(endpoints)}: {name} {result}")

        with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
            covered = list(pool.map(lambda job: self.verified(*job, chosen), jobs))
        self.substitutes = {candidate: (net, inverted)
                            for candidate, (_, net, inverted) in chosen.items()}
        remaining = [endpoint for endpoint, done in zip(endpoints, covered) if not done]
        log(f"{len(chosen)} nets replaced, {len(endpoints) - len(remaining)} endpoints served")
        return remaining

    def sweep(self):
        """Routed gates whose every output lost its last load."""
        used = set(self.taps.values()) | set(self.inverted)
        lost = collections.Counter()
        for instance_name, pin, _ in self.moves:
            lost[self.routed.netlist.instances[instance_name].pins[pin]] += 1
        for routed_net, _ in self.rewires:
            lost[routed_net] += len(self.routed.loads[routed_net])
        removed = set()
        pending = list(lost)
        while pending:
            net = pending.pop()
            if net in used:
                continue
            loads = [load for load in self.routed.loads[net]
                     if load[0] not in removed]
            remaining = len(loads) - lost[net]
            if remaining > 0:
                continue
            instance_name, pin = self.routed.drivers[net]
            if instance_name == "port" or self.routed.is_free(instance_name, pin):
                continue
            instance = self.routed.netlist.instances[instance_name]
            if instance_name in removed:
                continue
            others = [other for other, direction in instance.pins.items()
                      if other != pin and Graph.direction(self.routed.cells[instance.master],
                                                          other) == "output"]
            if others:
                continue
            removed.add(instance_name)
            self.removed.append(instance_name)
            for _, net_in in self.routed.input_pins(instance):
                pending.append(net_in)
        self.removed_set = removed


# ============================================================================
# Tcl
# ============================================================================
def brace(name):
    return "{" + name + "}"


def write_tcl(patch, path, routed):
    lines = []
    add = lines.append
    add("# Generated by eco/netlist_patch.py")
    add("set block [ord::get_db_block]")
    add("set db    [ord::get_db]")
    add("set eco_instances {}")
    add("set eco_nets      {}")
    add("")

    add("# Nets")
    new_nets = sorted({net for _, _, pins in patch.cells for kind, net in pins.values()
                       if kind == "new"}, key=lambda name: int(name.rsplit("_", 1)[1]))
    for net in new_nets:
        add(f"odb::dbNet_create $block {net}")
        add(f"lappend eco_nets {net}")
    add("")

    add("# Cells")
    for name, master, _ in patch.cells:
        add(f"lappend eco_instances [odb::dbInst_create $block [$db findMaster {master}] {name}]")
    add("")

    # Routed nets are found by their driver, whose name both netlists share.
    add("# Connections to routed nets")
    tapped = {net for _, _, pins in patch.cells for kind, net in pins.values() if kind == "routed"}
    tapped |= {net for _, _, (kind, net) in patch.moves if kind == "routed"}
    tapped |= {net for _, (kind, net) in patch.rewires if kind == "routed"}
    tapped |= {net for net, _ in patch.rewires}
    tapped = sorted(tapped)
    taps = {}
    for index, net in enumerate(tapped):
        instance_name, pin = routed.drivers[net]
        variable = f"tap_{index}"
        taps[net] = variable
        if instance_name == "port":
            add(f"set {variable} [[$block findBTerm {brace(pin)}] getNet]")
        else:
            add(f"set {variable} [[find_instance {brace(instance_name)}] findITerm {brace(pin)}]")
            add(f"set {variable} [${variable} getNet]")
        add(f"lappend eco_nets [${variable} getName]")
    add("")

    # Loads move before the new cells connect, so that a new cell on a
    # replaced net keeps its place there.
    add("# Routed nets replaced by new logic")
    for net, (kind, source) in patch.rewires:
        target = f"[$block findNet {source}]" if kind == "new" else f"${taps[source]}"
        add(f"foreach pin [${taps[net]} getITerms] {{")
        add("  if {![$pin isOutputSignal]} {")
        add("    $pin disconnect")
        add(f"    $pin connect {target}")
        add("  }")
        add("}")
    add("")

    add("# Pins of the new cells")
    for name, master, pins in patch.cells:
        for pin, (kind, net) in pins.items():
            target = f"[$block findNet {net}]" if kind == "new" else f"${taps[net]}"
            add(f"[[$block findInst {name}] findITerm {pin}] connect {target}")
    add("")

    add("# Endpoints")
    for instance_name, pin, (kind, net) in patch.moves:
        target = f"[$block findNet {net}]" if kind == "new" else f"${taps[net]}"
        add(f"set pin [[find_instance {brace(instance_name)}] findITerm {pin}]")
        add("lappend eco_nets [[$pin getNet] getName]")
        add("$pin disconnect")
        add(f"$pin connect {target}")
    add("")

    add("# Gates left without loads")
    for instance_name in patch.removed:
        add(f"set instance [find_instance {brace(instance_name)}]")
        add("foreach pin [$instance getITerms] {")
        add("  if {[$pin getNet] ne \"NULL\" && ![[$pin getNet] isSpecial]} {")
        add("    lappend eco_nets [[$pin getNet] getName]")
        add("  }")
        add("}")
        add("odb::dbInst_destroy $instance")
    add("")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def write_report(patch, path):
    added = collections.Counter(master for _, master, _ in patch.cells)
    removed = collections.Counter(patch.routed.netlist.instances[name].master
                                  for name in patch.removed)
    lines = [f"{'endpoints_moved':<24} {len(patch.moves)}",
             f"{'nets_replaced':<24} {len(patch.rewires)}",
             f"{'cells_added':<24} {len(patch.cells)}",
             f"{'cells_removed':<24} {len(patch.removed)}",
             f"{'routed_nets_tapped':<24} {len(set(patch.taps.values()) | set(patch.inverted))}",
             f"{'proofs':<24} {patch.proofs}",
             f"{'refuted':<24} {patch.refuted}",
             "", "Added cells"]
    lines += [f"  {master:<28} {count}" for master, count in sorted(added.items())]
    lines += ["", "Removed cells"]
    lines += [f"  {master:<28} {count}" for master, count in sorted(removed.items())]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))


# ============================================================================
# Main
# ============================================================================
def data_pin(netlist, cells, instance_name):
    """D pin of a register, enable of a clock gate"""
    master = netlist.instances[instance_name].master
    cell = cells[master]
    for pin in ("D", "ENA"):
        if cell.directions.get(pin) == "input":
            return pin
    raise ValueError(f"{instance_name} ({master}) has no data pin")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--prefix", default="eco1")
    arguments = parser.parse_args()

    holds = {}
    for hold in arguments.hold:
        port, value = hold.split("=")
        holds[port] = int(value)

    cells = read_liberty(arguments.lib)
    routed = Graph(Netlist(arguments.routed), cells, holds)
    patched = Graph(Netlist(arguments.patched), cells, holds)

    endpoints = []
    for line in open(arguments.changes):
        words = line.split()
        if not words:
            continue
        if len(words) == 1:
            raise ValueError(f"output port {words[0]} changes: ports are not patched here")
        instance_name, pin = words
        if pin == "data":
            pin = data_pin(patched.netlist, cells, instance_name)
        if instance_name not in patched.netlist.instances or instance_name not in routed.netlist.instances:
            raise ValueError(f"endpoint {instance_name} is not in both netlists")
        endpoints.append((instance_name, pin, patched.netlist.instances[instance_name].pins[pin]))

    patch = Patch(routed, patched, arguments.prefix)
    patch.apply(endpoints)
    patch.sweep()

    write_tcl(patch, arguments.tcl, routed)
    write_report(patch, arguments.report)


if __name__ == "__main__":
    sys.exit(main())
