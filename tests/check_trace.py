#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_trace.py
# Replays bench TRACE lines through the reference model
# ----------------------------------------------------------------------------
"""Replays the TRACE lines of bench logs through model/dcb_model.py.

Each file is one run. A file passes when it holds TRACE lines and the model
finds no violation. With --expect-fail every file must show a violation.
"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import dcb_model  # noqa: E402

DECIMAL = {"op", "len", "size", "burst", "user", "last", "resp", "slverr"}


def fields(words):
    return {key: value for key, sign, value in (word.partition("=") for word in words) if sign}


def replay(lines):
    bridge = dcb_model.Bridge()
    seen = 0
    for number, line in enumerate(lines, 1):
        if not line.startswith("TRACE "):
            continue
        words = line.split()
        cycle, kind, rest = int(words[1]), words[2], words[3:]
        values = fields(rest)
        hexa = {key: int(value, 16) for key, value in values.items() if key not in DECIMAL}
        deci = {key: int(value) for key, value in values.items() if key in DECIMAL}
        bridge.advance(cycle)
        seen += 1
        if kind == "RESET":
            bridge.reset(rest[0], int(rest[1]))
        elif kind == "CREDIT":
            bridge.credit(rest[0])
        elif kind == "AW":
            bridge.aw(hexa["id"], hexa["addr"], deci["len"], deci["size"], deci["burst"], deci["user"])
        elif kind == "W":
            bridge.w(hexa["strb"], hexa["digest"], deci["last"])
        elif kind == "B":
            bridge.b(hexa["id"], deci["resp"])
        elif kind == "AR":
            bridge.ar(hexa["id"], hexa["addr"], deci["len"], deci["size"], deci["burst"])
        elif kind == "R":
            bridge.r(hexa["id"], deci["resp"], deci["last"], hexa["digest"])
        elif kind == "D2HREQ":
            bridge.d2h_req(deci["op"], hexa["addr"], hexa["cqid"])
        elif kind == "D2HRSP":
            bridge.d2h_rsp(deci["op"], hexa["uqid"])
        elif kind == "D2HDATA":
            bridge.d2h_data(hexa["uqid"], hexa["be"], hexa["digest"])
        elif kind == "H2DREQ":
            bridge.h2d_req(deci["op"], hexa["addr"], hexa["uqid"])
        elif kind == "H2DRSP":
            bridge.h2d_rsp(deci["op"], hexa["cqid"], hexa["uqid"])
        elif kind == "H2DDATA":
            bridge.h2d_data(hexa["cqid"], hexa["digest"])
        elif kind == "APB":
            bridge.apb(rest[0] == "write", hexa["addr"], hexa["data"], deci["slverr"])
        elif kind == "IRQ":
            bridge.irq(int(rest[0]))
        else:
            bridge.violations.append(f"line {number}: unknown TRACE kind {kind}")
    if seen == 0:
        return ["no TRACE lines"], bridge
    return bridge.finish(), bridge


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", type=pathlib.Path)
    parser.add_argument("--expect-fail", action="store_true", help="every file must break a rule")
    options = parser.parse_args()

    passed = failed = 0
    for path in options.logs:
        if not path.exists():
            print(f"{path}: missing")
            failed += 1
            continue
        violations, bridge = replay(path.read_text(errors="replace").splitlines())
        events = sum(bridge.counts.values())
        if violations:
            print(f"{path}: {len(violations)} violations over {events} link and AXI events")
            for text in violations[:10]:
                print(f"  {text}")
        else:
            print(f"{path}: clean over {events} link and AXI events, longest snoop {bridge.max_snoop}, "
                  f"longest pull {bridge.max_pull}")
        if bool(violations) == options.expect_fail:
            passed += 1
        else:
            failed += 1
    word = "rejections" if options.expect_fail else "traces"
    print(f"{word}: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
