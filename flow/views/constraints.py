#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# constraints.py
# Stand-alone and model SDC from the written constraints
# ----------------------------------------------------------------------------
"""Turn the constraints written after the tree into the hand-off SDC of a mode.

Usage: constraints.py --source MODE.sdc --written RAW.sdc --out VIEW.sdc --model MODEL.sdc

The hand-off SDC keeps every constraint as written, drops the writer's own
header and the library names of the driving cells, and gains the source's
units. The model SDC is the same without the clock ports' driving cells, for
the timing models.
"""

import argparse
import os
import re
import sys

LIBRARY_OPTION = re.compile(r" -library \S+")
CLOCK_PORT = re.compile(r"^create_clock .*\[get_ports \{(\S+)\}\]")
DRIVEN_PORT = re.compile(r"^set_driving_cell .*\[get_ports \{(\S+)\}\]$")

HEADER = """\
# ----------------------------------------------------------------------------
# {name}
# {title}
# ----------------------------------------------------------------------------
# Written from {source} on the routed block after the clock tree, with
# the extracted parasitics and both layout corners loaded. The source counts
# each port budget from its clock's mean arrival at the registers. Here that
# arrival is the clock pin of the register nearest the mean at both corners,
# given as -reference_pin, so this file sources nothing. The clocks are
# propagated.
"""

TITLES = {"func": "Functional mode constraints of the routed bridge",
          "shift": "Scan shift mode constraints of the routed bridge"}


class ConstraintError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        raise ConstraintError(f"{path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True)
    parser.add_argument("--written", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", required=True)
    options = parser.parse_args()

    try:
        units = [line for line in read_lines(options.source) if line.startswith("set_units ")]
        if len(units) != 1:
            raise ConstraintError(f"{options.source}: {len(units)} set_units lines, not one")

        body = []
        for line in read_lines(options.written):
            if line.startswith("#"):
                continue
            body.append(LIBRARY_OPTION.sub("", line))
        clocks = [match.group(1) for match in map(CLOCK_PORT.match, body) if match]
        if not clocks:
            raise ConstraintError(f"{options.written}: no clock on a port")
        if not any(line.startswith("set_input_delay") for line in body):
            raise ConstraintError(f"{options.written}: no input delay")
    except ConstraintError as error:
        print(f"error: {error}")
        return 1

    mode = os.path.basename(options.source).rsplit(".", 1)[0]
    name = os.path.basename(options.out)
    header = HEADER.format(name=name, title=TITLES.get(mode, f"{mode} mode constraints of the routed bridge"),
                           source=options.source)
    with open(options.out, "w") as file:
        file.write(header + "\n" + "\n".join(units + body) + "\n")

    model = []
    dropped = 0
    for line in body:
        match = DRIVEN_PORT.match(line)
        if match and match.group(1) in clocks:
            dropped += 1
            continue
        model.append(line)
    with open(options.model, "w") as file:
        file.write("\n".join(units + model) + "\n")
    print(f"{name}: {len(body)} constraints, clocks {' '.join(clocks)}; "
          f"model without {dropped} clock driving cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
