#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_list.py
# Spare cells of a DEF as a hand-off list
# ----------------------------------------------------------------------------
"""Lists every spare cell of a DEF: name, function, threshold, place of its
lower-left corner in um, orientation and the tie net on its inputs."""
import re
import sys

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    path = sys.argv[1]
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    nets = text[text.index("\nNETS"):text.index("END NETS")]

    tie_of = {}
    for entry in re.split(r"(?m)^(?=\s+- )", nets):
        match = re.match(r"\s+- (spare_\S+)", entry)
        if match:
            for instance in re.findall(r"\( (spare_\S+) \S+ \)", entry):
                tie_of[instance] = match.group(1)

    rows = []
    for name, master, x, y, orient in re.findall(
            r"- (spare_\S+) (\S+)(?: \+ \w+ \w+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        match = re.match(r"(\w+?)_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            sys.exit(f"{name}: master {master} is not a kit cell")
        function, threshold = match.groups()
        rows.append((name, function, THRESHOLDS[threshold], int(x) / units, int(y) / units, orient,
                     tie_of.get(name, "-")))
    if not rows:
        sys.exit(f"{path}: no spare cells")
    untied = [row[0] for row in rows if row[6] == "-"]
    if untied:
        sys.exit("spare cells on no tie net: " + " ".join(untied[:10]))

    print(f"# Spare cells of {path.rsplit('/', 1)[-1]}, made by spare_list.py")
    print(f"# {'name':<20s} {'function':<10s} {'threshold':<9s} {'x_um':>8s} {'y_um':>8s} {'orient':<6s} tie_net")
    for row in sorted(rows):
        print(f"{row[0]:<22s} {row[1]:<10s} {row[2]:<9s} {row[3]:8.3f} {row[4]:8.3f} {row[5]:<6s} {row[6]}")


if __name__ == "__main__":
    main()
