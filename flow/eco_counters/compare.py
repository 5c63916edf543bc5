"""Compares the release's synthesis with the new one: which modules differ, which registers of the changed
unit are new, gone or kept, and which of its register inputs and outputs compute something new. The
logic between registers is proved equal or not by Yosys (equiv_make, equiv_simple) on cut views of
each differing module, since ABC maps a module anew whenever another one changes."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import kit_library, make_cut, prove, read_netlist  # noqa: E402


def module_of(modules, path):
    suffix = "$sargasso_mje." + path.replace("/", ".")
    matches = [name for name in modules if name.endswith(suffix)]
    if len(matches) != 1:
        raise SystemExit(f"compare: no single module for {path}: {matches}")
    return matches[0]


def registers(module, library):
    return {name: kind for kind, name, _ in module.cells if kind in library.sequential}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib-cache", required=True)
    parser.add_argument("--unit", required=True, help="instance path of the changed unit")
    parser.add_argument("--flatten", nargs="*", default=[], help="its sub-units that change with it")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--roots", required=True, help="changed root keys of the unit, one a line")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    library = kit_library(arguments.lib_cache)
    lib_files = [os.path.join(arguments.lib_cache, name) for name in sorted(os.listdir(arguments.lib_cache))
                 if re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE)_(L|R|SL)VT_SS_", name)]
    old = read_netlist(arguments.old)
    new = read_netlist(arguments.new)

    lines = []
    only_old_modules = sorted(set(old) - set(new))
    only_new_modules = sorted(set(new) - set(old))
    differing = sorted(name for name in set(old) & set(new) if old[name].text != new[name].text)
    unit_module = module_of(new, arguments.unit)
    unit_modules = {unit_module} | {module_of(new, arguments.unit + "/" + sub) for sub in arguments.flatten}
    lines.append(f"modules: {len(old)} in the release, {len(new)} in the new synthesis")
    for name in only_old_modules:
        lines.append(f"  only in the release: {name}")
    for name in only_new_modules:
        lines.append(f"  only in the new synthesis: {name}")
    lines.append(f"modules whose netlist text differs: {len(differing)}")
    for name in differing:
        lines.append(f"  {name}{'  (changed RTL)' if name in unit_modules else ''}")

    # registers of the changed unit by name and type
    lines.append("")
    lines.append("registers of the changed modules")
    unmatched = []
    for name in sorted(unit_modules):
        before = registers(old[name], library)
        after = registers(new[name], library)
        kept = sorted(set(before) & set(after))
        same = [register for register in kept if before[register] == after[register]]
        retyped = [register for register in kept if before[register] != after[register]]
        gone = sorted(set(before) - set(after))
        added = sorted(set(after) - set(before))
        lines.append(f"  {name}: {len(before)} before, {len(after)} after; {len(same)} kept with name and type, "
                     f"{len(retyped)} kept with another type, {len(gone)} gone, {len(added)} new")
        for register in retyped:
            lines.append(f"    other type: {register} {before[register]} -> {after[register]}")
            unmatched.append(register)
        for register in gone:
            lines.append(f"    gone: {register} {before[register]}")
            unmatched.append(register)
        for register in added:
            lines.append(f"    new: {register} {after[register]}")
            unmatched.append(register)

    # logic between registers, proved module by module
    lines.append("")
    lines.append("logic between registers, ports and sub-units (Yosys equiv_simple)")
    changed_roots = []
    for name in differing:
        if name in unit_modules and name != unit_module:
            continue
        flatten = arguments.flatten if name == unit_module else []
        tag = re.sub(r"\W+", "_", name.split("$")[1])
        old_cut = make_cut(old, name, flatten, library)
        new_cut = make_cut(new, name, flatten, library)
        differs, proven, only_old, only_new = prove(old_cut, new_cut, arguments.work, tag, lib_files)
        label = name + (" with " + ", ".join(flatten) if flatten else "")
        lines.append(f"  {label}: {proven} points proved equal, {len(differs)} differ, "
                     f"{len(only_old)} only in the release, {len(only_new)} only in the new synthesis")
        if name != unit_module:
            if differs or only_old or only_new:
                lines.append("    a module outside the change computes something new")
                unmatched.extend(sorted(differs) + only_old + only_new)
            continue
        kinds = {}
        for key in differs:
            kind = key.split(":")[0]
            kinds[kind] = kinds.get(kind, 0) + 1
        lines.append("    differing points by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
        for key in sorted(differs):
            if not re.search(r"u_counters/counter_\w+\[\d+\]", key):
                lines.append(f"    differs: {key}")
        for key in only_old + only_new:
            if not key.startswith("reg:"):
                lines.append(f"    one side only: {key}")
                unmatched.append(key)
        changed_roots = sorted(differs)
        bad = [key for key in changed_roots if not key.startswith("reg:") or not key.endswith("/D")]
        if bad:
            lines.append(f"    {len(bad)} changed points are not a register's D input: " + ", ".join(bad[:20]))
            unmatched.extend(bad)

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if unmatched:
        print(f"compare: stopped, {len(unmatched)} points have no match in the release: " + " ".join(unmatched[:40]))
        sys.exit(1)
    with open(arguments.roots, "w") as handle:
        for key in changed_roots:
            handle.write(key + "\n")


if __name__ == "__main__":
    main()
