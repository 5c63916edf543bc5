#!/usr/bin/env python3
"""Fail when more than the allowed share of standard cells is SLVT.

Reads a DEF (COMPONENTS) or a gate-level Verilog netlist. Taps, fillers and
decaps are not counted, nor macros.
"""
import argparse
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_from_verilog(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed DEF or synthesised netlist")
    parser.add_argument("--max-pct", type=float, default=32.0)
    args = parser.parse_args()

    with open(args.design) as handle:
        text = handle.read()
    if args.design.endswith(".def"):
        masters = masters_from_def(text)
    else:
        masters = masters_from_verilog(text)

    flavours = Counter()
    for master in masters:
        match = FLAVOUR.search(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += 1
    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL slvt_share: no standard cells found in {args.design}")
        return 1

    share = 100.0 * flavours["SL"] / total
    detail = " ".join(f"{name}={flavours[name]}" for name in ("L", "R", "SL"))
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"{verdict} slvt_share: {share:.1f}% of {total} cells (limit {args.max_pct:.0f}%), {detail}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
