"""Proves a layout netlist's register inputs and outputs equal to a synthesis netlist's, cut at registers,
macros and ports (Yosys equiv_simple). Scan pins, which only the layout has, are not compared. With
--unit, only the registers and outputs of that unit are compared; their cones reach as far as they go."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import kit_library, make_cut, prove, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lib-cache", required=True)
    parser.add_argument("--block-lib", action="append", default=[])
    parser.add_argument("--design", default="sargasso_mje")
    parser.add_argument("--unit", default="")
    parser.add_argument("--inserted", action="append", default=[], help="outputs that the layout adds or rewires")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    library = kit_library(arguments.lib_cache, arguments.block_lib)
    lib_files = [os.path.join(arguments.lib_cache, name) for name in sorted(os.listdir(arguments.lib_cache))
                 if re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE)_(L|R|SL)VT_SS_", name)]
    synth_cut = make_cut(read_netlist(arguments.synth), arguments.design, ["*"], library)
    layout_cut = make_cut(read_netlist(arguments.layout), arguments.design, [], library)

    prefix = "reg:" + arguments.unit + "/" if arguments.unit else "reg:"

    def chosen(key):
        if any(key.startswith(f"out:{port}") for port in arguments.inserted):
            return False
        return key.startswith(prefix) or (not arguments.unit and key.startswith("out:"))

    differs, proven, only_synth, only_layout = prove(synth_cut, layout_cut, arguments.work, "layout", lib_files,
                                                     chosen)
    only_synth = [key for key in only_synth if chosen(key)]
    lines = [f"{arguments.layout} against {arguments.synth}" + (f", registers of {arguments.unit}" if arguments.unit else ""),
             f"{proven} points proved equal, {len(differs)} differ, {len(only_synth)} of the synthesis missing"]
    lines += [f"  differs: {key}" for key in sorted(differs)]
    lines += [f"  missing: {key}" for key in only_synth]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:2] + lines[2:12]))
    if differs or only_synth:
        sys.exit(1)


if __name__ == "__main__":
    main()
