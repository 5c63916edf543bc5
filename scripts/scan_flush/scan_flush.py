#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/xcheck"))
import asap7_models

MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(?:#\(.*?\)\s*)?(\\\S+|\w+)\s*\(", re.M | re.S)
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(?:R|L|SL)$")

# the pattern opens with 0011 0101, the rest is random
PATTERN_HEAD = [0, 0, 1, 1, 0, 1, 0, 1]
EXTRA_BITS = 64


def fail(message):
    print("SCAN_FLUSH " + message)
    print("SCAN_FLUSH FAIL")
    sys.exit(1)


def read_modules(netlists):
    modules = {}
    for path in netlists:
        for match in MODULE.finditer(path.read_text()):
            name = match.group(1).lstrip("\\")
            modules[name] = match.group(3)
    return modules


def top_ports(body):
    ports = []
    for direction, msb, lsb, names in PORT.findall(body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    return ports


# scan flops in the whole hierarchy, each copy of a block counted
def count_scan_flops(modules, name, memo):
    if name in memo:
        return memo[name]
    total = 0
    for master, _instance in INSTANCE.findall(modules[name]):
        master = master.lstrip("\\")
        if SCAN_FLOP.match(master):
            total += 1
        elif master in modules and master != name:
            total += count_scan_flops(modules, master, memo)
    memo[name] = total
    return total


def write_bench(path, top, ports, args, pattern, flush_limit):
    chains = args.chains
    clocks = set(args.clock)
    high = set(args.high)
    lines = ["`timescale 1ns / 10ps", "", "module scan_flush_tb;", ""]
    for direction, name, width in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _direction, name, _width in ports))
    lines.append("  );")
    lines.append("")
    lines.append(f"  localparam int CHAINS = {chains};")
    lines.append(f"  localparam int FLUSH_LIMIT = {flush_limit};")
    lines.append(f"  localparam int PATTERN_LIMIT = {len(pattern)};")
    lines.append(f"  localparam int EXTRA_BITS = {EXTRA_BITS};")
    lines.append("  logic PATTERN [PATTERN_LIMIT];")
    lines.append(f"  initial $readmemb(\"{path.with_suffix('.pattern')}\", PATTERN);")
    lines.append("""
  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] shift_in = '0;
  int length [CHAINS];
  logic [CHAINS-1:0] parity;
  int max_length;
  int pattern_bits;
  int mismatches [CHAINS];
  int cycle;
  int pending;

  always #5 shift_clock = ~shift_clock;

  // every chain opens with the same eight bits, then reads the random part from its own offset, so that two
  // chains swapped or joined give a mismatch
  function automatic logic pattern_bit(int chain, int position);
    if (position < 8) begin
      return PATTERN[position];
    end
    return PATTERN[8 + (position - 8 + 61 * chain) % (PATTERN_LIMIT - 8)];
  endfunction
""")
    for direction, name, width in ports:
        if direction != "input":
            continue
        if name in clocks:
            lines.append(f"  assign {name} = {{{width}{{shift_clock}}}};")
        elif name == args.scan_in:
            lines.append(f"  assign {name} = {width}'(shift_in);")
        elif name in ("scan_en", "test_mode") or name in high:
            lines.append(f"  assign {name} = '1;")
        else:
            lines.append(f"  assign {name} = '0;")
    scan_out = args.scan_out
    lines.append(f"""
  // shift on the rising edge, sample and drive on the falling one
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      mismatches[chain] = 0;
    end

    // zeros until every output is known: the shifts needed are the chain's length
    pending = CHAINS;
    cycle = 0;
    #1;
    while (pending > 0 && cycle <= FLUSH_LIMIT) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && !$isunknown({scan_out}[chain])) begin
          length[chain] = cycle;
          parity[chain] = {scan_out}[chain];
          pending--;
        end
      end
      @(negedge shift_clock);
      cycle++;
    end
    max_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("SCAN_FLUSH chain %0d: {scan_out}[%0d] still unknown after %0d shifts", chain, chain, FLUSH_LIMIT);
      end else begin
        if (parity[chain]) begin
          $display("SCAN_FLUSH chain %0d: length %0d, inverting", chain, length[chain]);
        end else begin
          $display("SCAN_FLUSH chain %0d: length %0d, non-inverting", chain, length[chain]);
        end
        if (length[chain] > max_length) max_length = length[chain];
      end
    end
    if (pending > 0) begin
      $display("SCAN_FLUSH FAIL");
      $finish;
    end
    pattern_bits = max_length + EXTRA_BITS;

    // the pattern into every chain, then zeros, each output checked shift by shift
    for (cycle = 0; cycle < pattern_bits + max_length + 1; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        int position;
        position = cycle - length[chain];
        expected = parity[chain];
        if (position >= 0 && position < pattern_bits) expected = expected ^ pattern_bit(chain, position);
        if ({scan_out}[chain] !== expected) begin
          if (mismatches[chain] < 5) begin
            $display("SCAN_FLUSH chain %0d: shift %0d gave %b, expected %b", chain, cycle, {scan_out}[chain], expected);
          end
          mismatches[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        shift_in[chain] = cycle < pattern_bits ? pattern_bit(chain, cycle) : 1'b0;
      end
      @(negedge shift_clock);
    end

    pending = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0) begin
        $display("SCAN_FLUSH chain %0d: %0d of %0d shifts wrong", chain, mismatches[chain], pattern_bits + max_length + 1);
        pending++;
      end
    end
    $display("SCAN_FLUSH pattern of %0d bits through %0d chains, %0d chains wrong", pattern_bits, CHAINS, pending);
    if (pending == 0) begin
      $display("SCAN_FLUSH PATTERN OK");
    end else begin
      $display("SCAN_FLUSH FAIL");
    end
    $finish;
  end

endmodule
""")
    path.write_text("\n".join(lines))
    path.with_suffix(".pattern").write_text("".join(f"{bit}\n" for bit in pattern))


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist", nargs="+", help="netlist files, the top's first")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--chains", type=int, required=True, help="number of chains")
    parser.add_argument("--scan-in", default="scan_in", help="scan input port (a bus, one bit a chain)")
    parser.add_argument("--scan-out", default="scan_out", help="scan output port")
    parser.add_argument("--clock", action="append", default=[], help="clock ports, all run in shift (default clk)")
    parser.add_argument("--high", action="append", default=["rst_n", "presetn"],
                        help="inputs held at 1 besides scan_en and test_mode (default the resets)")
    parser.add_argument("--macros", default=str(ROOT / "tb/macros"), help="SRAM models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan_flush"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compile and run each")
    args = parser.parse_args()
    if not args.clock:
        args.clock = ["clk"]

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlists = [Path(name).resolve() for name in args.netlist]
    for path in netlists:
        if not path.is_file():
            fail(f"netlist {path} not found")
    modules = read_modules(netlists)
    if args.top not in modules:
        fail(f"module {args.top} not in the netlists")
    ports = top_ports(modules[args.top])
    names = {name: width for _direction, name, width in ports}
    for name in [args.scan_in, args.scan_out, "scan_en", "test_mode"] + args.clock:
        if name not in names:
            fail(f"port {name} not found on {args.top}")
    for name in (args.scan_in, args.scan_out):
        if names[name] != args.chains:
            fail(f"{name} is {names[name]} bits wide for {args.chains} chains")

    # every chain is at most as long as the whole design has scan flops
    flops = count_scan_flops(modules, args.top, {})
    if flops == 0:
        fail("no SDFH scan flop in the netlist")
    print(f"SCAN_FLUSH {flops} scan flops in {args.top}")

    # the bench sends the first longest-chain + 64 bits of this pattern
    generator = random.Random(args.seed)
    pattern = PATTERN_HEAD + [generator.randint(0, 1) for _ in range(flops + EXTRA_BITS)]
    bench = work / "scan_flush_tb.sv"
    write_bench(bench, args.top, ports, args, pattern, flops)

    try:
        cells = asap7_models.prepare(work)
    except FileNotFoundError as error:
        fail(str(error))
    macros = sorted(Path(args.macros).glob("*.v"))
    image = work / "scan_flush.vvp"
    image.unlink(missing_ok=True)
    sources = [asap7_models.plain_netlist(path, work) for path in netlists]
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_flush_tb", str(cells),
               *map(str, sources), *map(str, macros), str(bench)]
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog did not finish in {args.timeout} s")
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.is_file():
        for line in (compiled.stdout + compiled.stderr).splitlines():
            if "error" in line:
                print("SCAN_FLUSH iverilog: " + line)
        fail(f"iverilog could not build the bench (log in {work / 'compile.log'})")

    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                             timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"vvp did not finish in {args.timeout} s")
    (work / "run.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("SCAN_FLUSH")]
    for line in lines:
        print(line)
    total = sum(int(match.group(1)) for match in (re.search(r"length (\d+)", line) for line in lines) if match)

    if not lines or lines[-1] != "SCAN_FLUSH PATTERN OK":
        if not lines or lines[-1] != "SCAN_FLUSH FAIL":
            print("SCAN_FLUSH FAIL")
        sys.exit(1)
    if total != flops:
        fail(f"chains hold {total} flops of {flops}")
    print(f"SCAN_FLUSH all {flops} scan flops on {args.chains} chains")
    print("SCAN_FLUSH PASS")


if __name__ == "__main__":
    main()
