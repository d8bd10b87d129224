#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# own_checks_table.py
# Table of the own checks' verdicts and figures
# ----------------------------------------------------------------------------
"""Print the verdict and figures of each own check from its log.

Usage: own_checks_table.py DIR CHECK [CHECK ...]

DIR holds CHECK.log and CHECK.status for each check. Exits 1 if any check
failed, including one that left no verdict.
"""

import os
import re
import sys


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__.strip())
    folder, checks = argv[1], argv[2:]

    rows = []
    figures = []
    failed = 0
    for check in checks:
        try:
            log = open(os.path.join(folder, f"{check}.log")).read()
            status = int(open(os.path.join(folder, f"{check}.status")).read())
        except (OSError, ValueError):
            log, status = "", -1
        verdict = re.findall(r"^VERDICT (\S+) [^:]*: (.*)$", log, re.M)
        if status != 0 or not verdict:
            failed += 1
        result, text = verdict[-1] if verdict else ("FAIL", "no verdict, see the log")
        if status != 0 and result != "FAIL":
            result, text = "FAIL", f"exit {status}: {text}"
        rows.append((check, result, text))
        figures += [(check, name, value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)", log, re.M)]

    width = max(len(check) for check in checks)
    print(f"{'check':<{width}}  {'result':<6}  verdict")
    for check, result, text in rows:
        print(f"{check:<{width}}  {result:<6}  {text}")
    print()
    name_width = max([len(name) for _, name, _ in figures] + [6])
    print(f"{'check':<{width}}  {'figure':<{name_width}}  value")
    for check, name, value in figures:
        print(f"{check:<{width}}  {name:<{name_width}}  {value}")
    print()
    print(f"own checks: {len(checks) - failed} passed or not applicable, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
