#!/usr/bin/env python3
"""Count the standard cells of the top's own logic by unit.

The synthesised netlist keeps one module per unit, so its cells are counted
through the hierarchy. The final netlist is flat, and its cells are counted by
the unit prefix of their instance names. Buffers and tie cells can be left out,
as in sign-off's cell count.

    python3 scripts/unit_cells.py build/sargasso_mje/synth.v build/sargasso_mje/final.v
"""

import argparse
import fnmatch
import re
import sys

UNITS = [
    ("writeback search", ["u_dirty/u_search"]),
    ("dirty count files and queues", ["u_dirty"]),
    ("journal packer", ["u_journal/u_packer"]),
    ("CRC-32C", ["u_journal/u_buffers/u_crc"]),
    ("page buffers", ["u_journal/u_buffers"]),
    ("journal stream", ["u_journal"]),
    ("eviction merge", ["u_evict_merge"]),
    ("APB", ["u_apb"]),
    ("update ports", ["u_host_port", "u_gc_port"]),
    ("update order", ["u_order"]),
    ("lookup port", ["u_lookup_port"]),
    ("crossbars", ["u_request_xbar", "u_reply_xbar"]),
    ("stations", ["g_row[[]*[]].u_request", "g_station[[]*[]].u_reply"]),
    ("resets", ["u_reset_sync", "u_reset_tree"]),
]
OTHER = "top level"

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
MODULE = re.compile(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_netlist(path):
    modules = {}
    name = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                name = match.group(1).lstrip("\\")
                modules[name] = []
                continue
            if line.startswith("endmodule"):
                name = None
                continue
            if name is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[name].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


def leaf_cells(modules, top, prefix=""):
    for cell_type, instance in modules[top]:
        path = prefix + instance
        if cell_type in modules:
            yield from leaf_cells(modules, cell_type, path + "/")
        elif "_ASAP7_75t_" in cell_type:
            yield cell_type, path


def unit_of(path):
    for unit, patterns in UNITS:
        for pattern in patterns:
            if fnmatch.fnmatchcase(path, pattern + "/*"):
                return unit
    return OTHER


def is_flop(cell_type):
    return cell_type.startswith(("DFF", "SDF"))


def is_buffer_or_tie(cell_type):
    return cell_type.startswith(("BUF", "TIE"))


def count(path, top, skip_buffers):
    cells = {}
    flops = {}
    for cell_type, instance in leaf_cells(read_netlist(path), top):
        if skip_buffers and is_buffer_or_tie(cell_type):
            continue
        unit = unit_of(instance)
        cells[unit] = cells.get(unit, 0) + 1
        flops[unit] = flops.get(unit, 0) + is_flop(cell_type)
    return cells, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", default="sargasso_mje")
    args = parser.parse_args()

    columns = []
    for path in args.netlists:
        for skip in (False, True):
            cells, flops = count(path, args.top, skip)
            label = path + (" without buffers and ties" if skip else "")
            columns.append((label + ": cells", cells))
            columns.append((label + ": flops", flops))

    units = [unit for unit, _ in UNITS] + [OTHER]
    writer = sys.stdout
    writer.write("\t".join(["unit"] + [label for label, _ in columns]) + "\n")
    for unit in units:
        writer.write("\t".join([unit] + [str(column.get(unit, 0)) for _, column in columns]) + "\n")
    writer.write("\t".join(["total"] + [str(sum(column.values())) for _, column in columns]) + "\n")


if __name__ == "__main__":
    main()
