#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import asap7_models

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "xcheck_tb.sv"


def rtl_sources(rtl_dir):
    package = rtl_dir / "mje_pkg.sv"
    others = sorted(path for path in rtl_dir.glob("*.sv") if path != package)
    return [package] + others


def fail(message):
    print("XCHECK " + message)
    print("XCHECK FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of sargasso_mje in Icarus")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder (default rtl/)")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level netlist in place of the RTL (repeat for the top and the bank)")
    parser.add_argument("--macros", default=str(ROOT / "tb/macros"), help="SRAM models")
    parser.add_argument("--work", default=str(ROOT / "build/checks/xcheck"), help="scratch folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and run each")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    macros = sorted(Path(args.macros).glob("*.v"))
    if not macros:
        fail(f"no SRAM models in {args.macros}")

    if args.netlist:
        netlists = [Path(name).resolve() for name in args.netlist]
        for path in netlists:
            if not path.is_file():
                fail(f"netlist {path} not found")
        try:
            cells = asap7_models.prepare(work)
        except FileNotFoundError as error:
            fail(str(error))
        sources = [cells] + [asap7_models.plain_netlist(path, work) for path in netlists]
    else:
        rtl_dir = Path(args.rtl)
        if not (rtl_dir / "mje_pkg.sv").is_file() or not (rtl_dir / "sargasso_mje.sv").is_file():
            fail(f"{rtl_dir} holds no mje_pkg.sv and sargasso_mje.sv")
        sources = rtl_sources(rtl_dir)

    image = work / "xcheck.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "xcheck_tb",
               *map(str, sources), *map(str, macros), str(BENCH)]
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog did not finish in {args.timeout} s")
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.is_file():
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines()
                  if "error" in line or "sorry" in line or "assert" in line]
        for line in dict.fromkeys(errors):
            print("XCHECK iverilog: " + line)
        fail(f"iverilog could not build the design (log in {work / 'compile.log'})")

    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                             timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"vvp did not finish in {args.timeout} s")
    (work / "run.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("XCHECK")]
    for line in lines:
        print(line)
    if run.returncode != 0 or not lines or lines[-1] != "XCHECK PASS":
        if not lines or lines[-1] != "XCHECK FAIL":
            print("XCHECK FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
