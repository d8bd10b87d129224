#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_summary.py
# Verdicts, figures and times of the bench runs
# ----------------------------------------------------------------------------
"""Prints one row per bench log in a folder and fails unless every run passed.

A run passes when no line says BENCH FAIL and its last line, leaving out
FIGURE lines and the simulator's own closing lines, is BENCH PASS.
"""

import pathlib
import re
import sys


def verdict(text):
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", text, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.splitlines()
             if line.strip() and not re.match(r"FIGURE |- ", line.strip())]
    if "BENCH FAIL" in text:
        return "FAIL", next(line for line in text.splitlines() if "BENCH FAIL" in line).strip()
    if not lines:
        return "FAIL", "no output"
    if lines[-1] != "BENCH PASS":
        return "FAIL", f"last line: {lines[-1][:100]}"
    return "PASS", ""


def main():
    folder = pathlib.Path(sys.argv[1])
    prefix = sys.argv[2] if len(sys.argv) > 2 else "run"
    logs = sorted(folder.glob(f"{prefix}.*.log"))
    passed = failed = 0
    total = 0.0
    print(f"{'run':44} {'verdict':8} {'cpu s':>7}  figures")
    for log in logs:
        text = log.read_text(errors="replace")
        state, reason = verdict(text)
        seconds = re.search(r"cpu ([\d.]+) s", text)
        total += float(seconds[1]) if seconds else 0.0
        figures = " ".join(f"{name}={value}" for name, value in re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
        name = log.name[len(prefix) + 1:-4]
        print(f"{name:44} {state:8} {seconds[1] if seconds else '-':>7}  {figures}")
        if reason:
            print(f"    {reason}")
        passed += state == "PASS"
        failed += state != "PASS"
    print(f"cpu time of all runs: {total:.1f} s")
    label = {"run": "runs", "four": "four-state"}.get(prefix, prefix)
    print(f"{label}: {passed} passed, {failed} failed")
    return 0 if passed and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
