#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mark_clusters.py
# Spare clusters marked on a layout picture
# ----------------------------------------------------------------------------
"""Usage: mark_clusters.py FINAL.def IN.png OUT.png

The picture must show exactly the die, as save_image -area draws it. Each
cluster's centre, the mean of its cells' origins, gets a red square ring,
and clusters with a spare flop a filled centre."""
import re
import sys
from collections import defaultdict

import numpy

sys.path.insert(0, __file__.rsplit("/", 3)[0] + "/flow")
from shrink_picture import read_png, write_png  # noqa: E402

RED = numpy.array([230, 20, 20], dtype=numpy.uint8)


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = defaultdict(list)
    flops = set()
    for match in re.finditer(r"- spare_(\d{3})_\S+ (\S+)(?: \+ \w+ \w+)* \+ PLACED \( (\d+) (\d+) \)", components):
        index, master, x, y = match.groups()
        places[index].append((int(x), int(y)))
        if master.startswith("SDF"):
            flops.add(index)
    if not places:
        raise SystemExit("no spare clusters in " + sys.argv[1])

    image = read_png(sys.argv[2]).copy()
    height, width = image.shape[:2]
    for index, cells in places.items():
        x = sum(cell[0] for cell in cells) / len(cells)
        y = sum(cell[1] for cell in cells) / len(cells)
        column = int((x - die[0]) / (die[2] - die[0]) * (width - 1))
        row = int((die[3] - y) / (die[3] - die[1]) * (height - 1))
        for dy in range(-4, 5):
            for dx in range(-4, 5):
                ring = max(abs(dx), abs(dy)) >= 3
                if (ring or index in flops) and 0 <= row + dy < height and 0 <= column + dx < width:
                    image[row + dy, column + dx] = RED
    write_png(sys.argv[3], image)
    print(f"{len(places)} clusters marked, {len(flops)} with a flop")


if __name__ == "__main__":
    main()
