#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice_nets.py
# Routed tie nets spliced into the spare-cell DEF
# ----------------------------------------------------------------------------
"""Replaces the NETS entries of the tie nets in a DEF by their routed
entries from the tie-routing session's DEF. Every other line stays as it
is. Fails if a tie net is missing or unrouted in either file."""
import argparse
import re
import sys


def net_entries(text):
    """NETS section bounds and its entries as (name, text), in order."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.find("END NETS", start.end()) if start else -1
    if not start or end < 0:
        sys.exit("no NETS section")
    body = text[start.end():end]
    entries = re.split(r"(?m)^(?=\s+- )", body)
    named = []
    for entry in entries:
        if not entry.strip():
            continue
        match = re.match(r"\s+- (\S+)", entry)
        if not match or not entry.rstrip().endswith(";"):
            sys.exit("unreadable NETS entry: " + entry[:80])
        named.append((match.group(1), entry))
    return start.end(), end, named


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF with the tie nets unrouted")
    parser.add_argument("--wires", required=True, help="DEF of the tie-routing session")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the tie nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    wires = open(args.wires).read()
    begin, end, entries = net_entries(base)
    routed = {name: entry for name, entry in net_entries(wires)[2] if name.startswith(args.prefix)}

    spliced = []
    count = 0
    for name, entry in entries:
        if name.startswith(args.prefix):
            if name not in routed or "ROUTED" not in routed[name]:
                sys.exit(f"tie net {name} has no routed entry in {args.wires}")
            entry = routed.pop(name)
            count += 1
        spliced.append(entry)
    if routed:
        sys.exit("tie nets missing from the base DEF: " + " ".join(sorted(routed)[:10]))
    if count == 0:
        sys.exit("no tie nets found")

    with open(args.out, "w") as out:
        out.write(base[:begin] + "".join(spliced) + base[end:])
    print(f"spliced {count} tie nets into {args.out}")


if __name__ == "__main__":
    main()
