#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/scan_flush"))
import liberty_models

BENCH_FILES = ("mje_tb_pkg.sv", "mje_tb.sv")
MACRO_FILES = ("tb/macros/fakeram_256x64.v", "tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_128x64.v")
FIGURE = re.compile(r"^FIGURE lookup_cycles (\d+)\s*$", re.M)

# Synthesis writes the RTL parameters onto a hardened block's instance, which its netlist no longer has.
PARAMETER_OVERRIDE = re.compile(r"#\(\s*(?:\.\w+\([^()]*\)\s*,?\s*)+\)\s*(?=\w+\s*\()")
MODULE_NAME = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
MODULE_BLOCK = re.compile(r"^\s*module\s+(\\\S+|\w+).*?^\s*endmodule\b[^\n]*\n?", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(?:\\\S+|\w+)\s*\((\s*\)\s*;)?", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}

# The bank is compiled once and shared by its four instances, which keeps the C++ build small.
VERILATOR_CONFIG = """`verilator_config
no_inline -module "mje_bank"
"""


def say(message):
    print("NETLIST_LATENCY " + message, flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def module_names(text):
    return {name.lstrip("\\") for name in MODULE_NAME.findall(text)}


# A top netlist may carry its own copy or stub of the bank, which would clash with the bank netlist.
def plain_top(path, bank_modules, work):
    text = path.read_text()
    kept = []
    dropped = []
    for match in MODULE_BLOCK.finditer(text):
        name = match.group(1).lstrip("\\")
        if name in bank_modules:
            dropped.append(name)
        else:
            kept.append(match.group(0))
    if "sargasso_mje" not in module_names("".join(kept)):
        fail(f"{path} defines no module sargasso_mje")
    copy = work / "top_netlist.v"
    copy.write_text(PARAMETER_OVERRIDE.sub("", "".join(kept)))
    return copy, dropped


# Fillers, decaps and taps have no Liberty cell, so an instance without connections gets an empty model.
def cell_models(netlists, work):
    masters = set()
    empty = set()
    defined = set()
    for path in netlists:
        text = path.read_text()
        defined |= module_names(text)
        for master, unconnected in INSTANCE.findall(text):
            master = master.lstrip("\\")
            if master in KEYWORDS:
                continue
            (empty if unconnected else masters).add(master)
    masters -= defined | {Path(name).stem for name in MACRO_FILES}
    empty -= defined | masters
    library = liberty_models.Library()
    target = work / "cells.v"
    library.write_models(masters, target)
    with open(target, "a") as handle:
        for master in sorted(empty):
            handle.write(f"module {master} ();\nendmodule\n")
    return target


def run_logged(command, log, timeout, cwd):
    (log.parent / (log.stem + ".cmd")).write_text(" ".join(map(str, command)) + "\n")
    start = time.monotonic()
    # a time-out stops the whole process group, so that no compiler is left running
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None, time.monotonic() - start
    return status, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description="Lookup latency of sargasso_mje on its gate-level netlists")
    parser.add_argument("--top-netlist", required=True, help="netlist of sargasso_mje")
    parser.add_argument("--bank-netlist", required=True, help="netlist of mje_bank")
    parser.add_argument("--work", default=str(ROOT / "build/netsim"), help="build folder")
    parser.add_argument("--test", default="latency", help="bench run (+test=NAME)")
    parser.add_argument("--bench", default=str(ROOT / "tb"), help="folder of the bench (default tb/)")
    parser.add_argument("--bound", type=int, default=11, help="largest lookup latency in cycles that passes")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator and C++ compile jobs")
    parser.add_argument("--optimize", default="-O0", help="C++ optimisation of the model")
    parser.add_argument("--threads", type=int, default=1, help="threads of the simulation")
    parser.add_argument("--compile-timeout", type=int, default=5400, help="seconds for the build")
    parser.add_argument("--run-timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    top_netlist = Path(args.top_netlist).resolve()
    bank_netlist = Path(args.bank_netlist).resolve()
    bench_files = [Path(args.bench).resolve() / name for name in BENCH_FILES]
    for path in [top_netlist, bank_netlist] + bench_files + [ROOT / name for name in MACRO_FILES]:
        if not path.is_file():
            fail(f"{path} not found")
    if shutil.which("verilator") is None:
        fail("verilator not found")
    say(f"top netlist {top_netlist}")
    say(f"bench {Path(args.bench).resolve()}")
    say(f"bank netlist {bank_netlist}")

    bank_text = bank_netlist.read_text()
    bank_modules = module_names(bank_text)
    if "mje_bank" not in bank_modules:
        fail(f"{bank_netlist} defines no module mje_bank")
    top_copy, dropped = plain_top(top_netlist, bank_modules, work)
    if dropped:
        say("dropped from the top netlist: " + ", ".join(dropped))

    try:
        cells = cell_models([top_copy, bank_netlist], work)
    except (FileNotFoundError, liberty_models.LibertyError) as error:
        fail(str(error))

    config = work / "netlist_sim.vlt"
    config.write_text(VERILATOR_CONFIG)
    object_dir = work / "obj"
    binary = object_dir / "mje_tb"
    binary.unlink(missing_ok=True)
    sources = [config, cells, top_copy, bank_netlist] + [ROOT / name for name in MACRO_FILES] + bench_files
    command = ["verilator", "--binary", "--top-module", "mje_tb", "--Mdir", str(object_dir), "-o", "mje_tb",
               "--timescale", "1ns/1ps", "-j", str(args.jobs), "--threads", str(args.threads),
               "-MAKEFLAGS", f"OPT_FAST={args.optimize} OPT_SLOW=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               *map(str, sources)]
    status, seconds = run_logged(command, work / "compile.log", args.compile_timeout, ROOT)
    if status is None:
        fail(f"build did not finish in {args.compile_timeout} s (log in {work / 'compile.log'})")
    if status != 0 or not binary.is_file():
        errors = [line for line in (work / "compile.log").read_text().splitlines() if "%Error" in line]
        for line in errors[:10]:
            say("verilator: " + line)
        fail(f"build failed (log in {work / 'compile.log'})")
    say(f"build {seconds:.0f} s")

    # the bench reads its case files from tests/cases, relative to the checkout
    status, seconds = run_logged([str(binary), f"+test={args.test}"], work / "run.log", args.run_timeout, ROOT)
    output = (work / "run.log").read_text()
    if status is None:
        fail(f"simulation did not finish in {args.run_timeout} s (log in {work / 'run.log'})")
    say(f"simulation {seconds:.0f} s")
    for line in [line for line in output.splitlines() if line.startswith("ERROR")][:10]:
        say("bench: " + line)

    figures = FIGURE.findall(output)
    passed = True
    if not figures:
        say("the bench printed no FIGURE lookup_cycles line")
        passed = False
    else:
        cycles = int(figures[-1])
        say(f"lookup_cycles {cycles} (bound {args.bound})")
        if cycles > args.bound:
            say(f"a lookup reply came {cycles} cycles after its request, later than {args.bound}")
            passed = False
    verdicts = [line.strip() for line in output.splitlines() if line.startswith("BENCH ")]
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        say(f"the bench did not pass (exit {status}, log in {work / 'run.log'})")
        passed = False
    say(f"total {time.monotonic() - start:.0f} s")
    say("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
