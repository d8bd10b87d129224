#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py
# Design description of a patched copy, from the root
# ----------------------------------------------------------------------------
"""Prints a copy's design.json with its files, include folders and model
prefixed by the copy's folder, so that sign-off reads them from the root."""

import json
import sys


def main():
    source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(source))
    design["files"] = [f"{prefix}/{name}" for name in design["files"]]
    design["inc"] = [f"{prefix}/{name}" for name in design["inc"]]
    design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
    design["bench"]["inc"] = [f"{prefix}/{name}" for name in design["bench"]["inc"]]
    design["model"] = f"{prefix}/{design['model']}"
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
