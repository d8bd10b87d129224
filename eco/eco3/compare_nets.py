#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_nets.py
# Nets of a start DEF kept line for line in a final DEF
# ----------------------------------------------------------------------------
"""Compares the NETS and SPECIALNETS entries of two DEFs. Every net of the
start must appear in the final with the same text, and every net that the
final adds must match the given name pattern. Prints the counts and fails
on the first differences, which it lists."""
import argparse
import fnmatch
import re
import sys


def entries(text, section, path):
    start = re.search(rf"^{section} \d+ ;\n", text, re.M)
    if not start:
        sys.exit(f"{path}: no {section} section")
    end = text.find(f"END {section}", start.end())
    if end < 0:
        sys.exit(f"{path}: {section} section not closed")
    named = {}
    for entry in re.split(r"(?m)^(?=\s+- )", text[start.end():end]):
        if not entry.strip():
            continue
        match = re.match(r"\s+- (\S+)", entry)
        if not match:
            sys.exit(f"{path}: unreadable {section} entry: {entry[:80]}")
        named[match.group(1)] = entry
    return named


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--except", dest="added", required=True, help="name pattern of added nets")
    args = parser.parse_args()
    start = open(args.start).read()
    final = open(args.final).read()
    failed = False
    for section in ("NETS", "SPECIALNETS"):
        before = entries(start, section, args.start)
        after = entries(final, section, args.final)
        changed = [name for name in before if after.get(name) != before[name]]
        added = [name for name in after if name not in before]
        stray = [name for name in added if not fnmatch.fnmatch(name, args.added)]
        print(f"{section}: {len(before)} in the start, {len(changed)} changed or missing, "
              f"{len(added)} added ({len(stray)} outside {args.added})")
        for name in (changed + stray)[:10]:
            print(f"  differs: {name}")
        failed = failed or bool(changed or stray)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
