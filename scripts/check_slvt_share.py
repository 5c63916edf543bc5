#!/usr/bin/env python3
"""Fail when more than the allowed share of standard cells is SLVT.

Reads a DEF (COMPONENTS) or a gate-level Verilog netlist. Taps, fillers and
decaps are not counted, nor macros. With --block, each hardened partition's
netlist is counted once for every copy that the design places, and the whole
design is judged as well as each level.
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


def count_flavours(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        masters = masters_from_def(text)
    else:
        masters = masters_from_verilog(text)
    flavours = Counter()
    for master in masters:
        match = FLAVOUR.search(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += 1
    return flavours


def verdict_line(name, flavours, limit):
    total = sum(flavours.values())
    if total == 0:
        return False, f"FAIL slvt_share: no standard cells found in {name}"
    share = 100.0 * flavours["SL"] / total
    detail = " ".join(f"{flavour}={flavours[flavour]}" for flavour in ("L", "R", "SL"))
    verdict = "PASS" if share <= limit else "FAIL"
    return verdict == "PASS", f"{verdict} slvt_share: {share:.2f}% of {total} cells in {name} (limit {limit:g}%), {detail}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed DEF or gate-level netlist")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NETLIST", "COPIES"),
                        help="a hardened partition's netlist and how many copies the design places")
    parser.add_argument("--max-pct", type=float, default=32.0)
    args = parser.parse_args()

    # each level alone, then the whole design with every partition copy counted
    whole = count_flavours(args.design)
    passed, line = verdict_line(args.design, whole, args.max_pct)
    print(line)
    for netlist, copies in args.block:
        flavours = count_flavours(netlist)
        block_passed, line = verdict_line(netlist, flavours, args.max_pct)
        print(line)
        passed = passed and block_passed
        for flavour, count in flavours.items():
            whole[flavour] += int(copies) * count
    if args.block:
        copies = " + ".join(f"{count} x {netlist}" for netlist, count in args.block)
        whole_passed, line = verdict_line(f"the whole design ({args.design} + {copies})", whole, args.max_pct)
        print(line)
        passed = passed and whole_passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
