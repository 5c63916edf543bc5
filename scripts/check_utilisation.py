#!/usr/bin/env python3
"""Core utilisation of a level, against the floorplan's targets.

The bank's core is sized from its synthesised area (cells and SRAMs) at 56%; that
share must hold within a point, and the placed cells, taps and macros must stay
under the routability limit. The top is held to the limit over its spine, the
core outside the partitions.
"""
import argparse
import re
import sys

from def_reader import lef_sizes, read_def

TARGETS = {
    "mje_bank": {"synthesised_pct": 56.0, "placed_max_pct": 70.0},
    "sargasso_mje": {"synthesised_pct": None, "placed_max_pct": 70.0},
}
PHYSICAL = re.compile(r"^(FILLER|DECAP)")


def netlist_area(path, top, sizes):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for name, body in re.findall(r"^module\s+(\\\S+|\w+)\s*\(.*?;(.*?)^endmodule", text, re.S | re.M):
        modules[name.lstrip("\\")] = re.findall(r"^\s*(\\\S+|\w+)\s+(?:#\(.*?\)\s*)?(\\\S+|\w+)\s*\(", body, re.M)

    def area(module):
        total = 0.0
        for master, _ in modules[module]:
            master = master.lstrip("\\")
            if master in modules:
                total += area(master)
            elif master in sizes:
                total += sizes[master][0] * sizes[master][1]
            elif master not in ("assign",):
                raise ValueError(f"no size for {master}")
        return total

    return area(top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("placed_def")
    parser.add_argument("--netlist", help="synthesised netlist, for the bank's sizing")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    design = read_def(args.placed_def, sizes)
    if not design.rows:
        print("FAIL utilisation: no rows in the DEF")
        return 1
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    missing = sorted({item.master for item in design.components.values() if item.width == 0.0})
    if missing:
        print(f"FAIL utilisation: no LEF size for {', '.join(missing)}")
        return 1
    block_area = sum(item.width * item.height for item in design.components.values() if item.master == "mje_bank")
    used = sum(item.width * item.height for item in design.components.values()
               if not PHYSICAL.match(item.master) and item.master != "mje_bank")
    target = TARGETS[args.level]
    failures = []

    placed_pct = 100.0 * used / (core_area - block_area)
    label = "core" if block_area == 0 else "spine"
    print(f"utilisation: placed {placed_pct:.1f}% of the {label} ({used:.0f} of {core_area - block_area:.0f} um2)")
    if placed_pct > target["placed_max_pct"]:
        failures.append(f"placed {placed_pct:.1f}% over {target['placed_max_pct']:.0f}%")

    if target["synthesised_pct"] is not None:
        if not args.netlist:
            print("FAIL utilisation: the bank's check needs --netlist")
            return 1
        synthesised_pct = 100.0 * netlist_area(args.netlist, args.level, sizes) / core_area
        print(f"utilisation: synthesised {synthesised_pct:.1f}% of the core (target {target['synthesised_pct']:.0f}%)")
        if abs(synthesised_pct - target["synthesised_pct"]) > 1.0:
            failures.append(f"synthesised {synthesised_pct:.1f}% is not {target['synthesised_pct']:.0f}% within a point")

    if failures:
        print("FAIL utilisation: " + "; ".join(failures))
        return 1
    print("PASS utilisation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
