#!/usr/bin/env python3
import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_models

ROOT = Path(__file__).resolve().parents[2]

# the stimulus runs this many shifts past the longest possible chain
MARGIN = 256
TRACE_LIMIT = 1_000_000


class CheckError(Exception):
    pass


def say(message):
    print("SCAN_FLUSH " + message, flush=True)


# netlist reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def identifier(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.match(name) else token
    return token


class Instance:
    def __init__(self, master, name, text_name):
        self.master = master
        self.name = name
        self.text_name = text_name
        self.connections = {}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class NetlistReader:
    def __init__(self, path):
        self.path = path
        text = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), path.read_text())
        self.text = text
        self.tokens = []
        self.positions = []
        for match in TOKEN.finditer(text):
            self.tokens.append(match.group(0))
            self.positions.append(match.start())
        self.tokens.append(None)
        self.positions.append(len(text))
        self.index = 0

    def error(self, message):
        line = self.text.count("\n", 0, self.positions[self.index]) + 1
        raise CheckError(f"{self.path}:{line}: {message} (near {self.tokens[self.index]!r})")

    def peek(self):
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.tokens[self.index]
        if token is None:
            self.error("unexpected end of file")
        if expected is not None and token != expected:
            self.error(f"expected {expected!r}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if not (token.startswith("\\") or SIMPLE_NAME.match(token)):
            self.index -= 1
            self.error("expected a name")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.index -= 1
            self.error("expected a number")
        return int(token)

    def modules(self):
        modules = []
        while self.peek() is not None:
            if self.peek() != "module":
                self.error("expected module")
            modules.append(self.module())
        return modules

    def module(self):
        self.take("module")
        module = Module(identifier(self.name()), self.path)
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.port_order.append(identifier(self.name()))
                if self.peek() == ",":
                    self.take(",")
                elif self.peek() != ")":
                    self.error("expected , or ) in the port list")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout"):
                self.declaration(module, token)
            elif token == "wire":
                self.declaration(module, None)
            elif token == "assign":
                self.assignment(module)
            elif token is not None and (token.startswith("\\") or SIMPLE_NAME.match(token)):
                self.instance(module)
            else:
                self.error("statement not understood")
        for name in module.port_order:
            if name not in module.directions:
                self.error(f"port {name} of {module.name} has no direction")
        return module

    def declaration(self, module, direction):
        self.take()
        if self.peek() == "wire":
            self.take()
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = identifier(self.name())
            if span is not None:
                module.ranges[name] = span
            if direction is not None:
                module.directions[name] = direction
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token is not None and "'" in token:
            self.take()
            width, _, value = token.partition("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "").strip()
            if base != "b" and base != "h" and base != "d":
                self.index -= 1
                self.error("constant base not understood")
            if re.search(r"[xXzZ?]", digits):
                self.index -= 1
                self.error("unknown constant bits are not allowed in a netlist")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            size = int(width) if width else 32
            return ["'" + str((number >> index) & 1) for index in range(size - 1, -1, -1)]
        name = identifier(self.name())
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def assignment(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.error("assignment widths differ")
        module.assigns += list(zip(left, right))

    def instance(self, module):
        master = identifier(self.name())

        # parameter values that synthesis leaves on a block instance are skipped here and removed for the build
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        text_name = self.name()
        instance = Instance(master, identifier(text_name), text_name)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = identifier(self.name())
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.connections[pin] = bits
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                self.error("expected , or ) in the connection list")
        self.take(")")
        self.take(";")
        if instance.name in module.instances:
            self.error(f"instance {instance.name} appears twice")
        module.instances[instance.name] = instance


# design view with drivers and the chain trace

MACRO_OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", re.M)


# output pins of each macro model, which is named after its file
def macro_outputs(folder):
    return {path.stem: set(MACRO_OUTPUT.findall(path.read_text())) for path in Path(folder).glob("*.v")}


class Design:
    def __init__(self, netlists, library, macros):
        self.library = library
        self.modules = {}
        for path in netlists:
            for module in NetlistReader(path).modules():
                if module.name in self.modules:
                    raise CheckError(f"module {module.name} defined in {self.modules[module.name].path} and {path}")
                self.modules[module.name] = module
        self.macros = macros
        self.masters = set()
        self.drivers = {}
        self.port_positions = {}
        for module in self.modules.values():
            self.index_module(module)

    def index_module(self, module):
        drivers = {}
        positions = {}
        for name in module.port_order:
            for position, bit in enumerate(module.bits(name)):
                positions[bit] = (name, position)
                if module.directions[name] == "input":
                    drivers[bit] = ("input",)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for instance in module.instances.values():
            master = instance.master
            if master in self.modules:
                submodule = self.modules[master]
                for pin, bits in instance.connections.items():
                    if pin not in submodule.directions:
                        raise CheckError(f"{module.name}/{instance.name}: {master} has no port {pin}")
                    port_bits = submodule.bits(pin)
                    if len(port_bits) != len(bits):
                        raise CheckError(f"{module.name}/{instance.name}: {pin} connects {len(bits)} bits "
                                         f"to a {len(port_bits)}-bit port")
                    if submodule.directions[pin] == "output":
                        for bit, port_bit in zip(bits, port_bits):
                            drivers[bit] = ("sub", instance, port_bit)
                continue
            if master in self.macros:
                self.masters.add(master)
                for pin, bits in instance.connections.items():
                    if pin in self.macros[master]:
                        for bit in bits:
                            drivers[bit] = ("macro", instance)
                continue
            cell = self.library.cell(master)
            if cell is None:
                raise CheckError(f"{module.name}/{instance.name}: no model for {master}")
            self.masters.add(master)
            for pin, bits in instance.connections.items():
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise CheckError(f"{module.name}/{instance.name}: {master} has no pin {pin}")
                if pin in cell.outputs:
                    for bit in bits:
                        drivers[bit] = ("cell", instance, pin)
        self.drivers[module.name] = drivers
        self.port_positions[module.name] = positions

    def count(self, name, kind, memo):
        key = (name, kind)
        if key not in memo:
            total = 0
            for instance in self.modules[name].instances.values():
                if instance.master in self.modules:
                    total += self.count(instance.master, kind, memo)
                elif instance.master in self.macros:
                    continue
                else:
                    cell = self.library.cell(instance.master)
                    if kind == "scan" and cell.scan_flop:
                        total += 1
                    elif kind == "other" and cell.sequential and not cell.scan_flop and not cell.clock_gate:
                        total += 1
            memo[key] = total
        return memo[key]

    def scan_flops(self, name, prefix=""):
        for instance in self.modules[name].instances.values():
            if instance.master in self.modules:
                yield from self.scan_flops(instance.master, prefix + instance.name + "/")
            elif instance.master not in self.macros and self.library.cell(instance.master).scan_flop:
                yield prefix + instance.name

    # Walk back from a net to its driver through buffers, inverters, assignments and block ports.
    # step(cell) gives the input pin to go on from and whether the cell inverts, ("flop",) to stop on
    # a register, or None to stop at any other cell.
    def walk(self, module, path, parents, net, step):
        path = list(path)
        parents = list(parents)
        inverting = False
        for _ in range(TRACE_LIMIT):
            if net.startswith("'"):
                return "constant", "/".join(path + [net]), inverting, None
            driver = self.drivers[module.name].get(net)
            if driver is None:
                return "undriven", "/".join(path + [net]), inverting, None
            kind = driver[0]
            if kind == "input":
                if not parents:
                    return "port", net, inverting, None
                port, position = self.port_positions[module.name][net]
                module, instance = parents.pop()
                path.pop()
                bits = instance.connections.get(port)
                if not bits:
                    return "undriven", "/".join(path + [instance.name]) + "." + port, inverting, None
                net = bits[position]
            elif kind == "assign":
                net = driver[1]
            elif kind == "sub":
                instance, port_bit = driver[1], driver[2]
                parents.append((module, instance))
                path.append(instance.name)
                module = self.modules[instance.master]
                net = port_bit
            elif kind == "macro":
                instance = driver[1]
                return "logic", "/".join(path + [instance.name]) + f" ({instance.master})", inverting, None
            else:
                instance, pin = driver[1], driver[2]
                name = "/".join(path + [instance.name])
                action = step(self.library.cell(instance.master))
                if action is None:
                    return "logic", f"{name} ({instance.master}.{pin})", inverting, None
                if action[0] == "flop":
                    return "flop", name, inverting, (module, instance, path, parents)
                inverting ^= action[1]
                bits = instance.connections.get(action[0])
                if not bits:
                    return "undriven", f"{name}.{action[0]}", inverting, None
                net = bits[0]
        raise CheckError(f"trace through {net} did not end")

    # chain from a scan output back to its scan input, as flops from first to last
    def trace_chain(self, top, scan_out_bit):
        def step(cell):
            if cell.scan_flop:
                return ("flop",)
            return cell.repeater

        flops = []
        inverting = False
        state = (self.modules[top], [], [])
        net = scan_out_bit
        while len(flops) <= TRACE_LIMIT:
            kind, where, flipped, found = self.walk(*state, net, step)
            inverting ^= flipped
            if kind != "flop":
                return flops[::-1], inverting, kind, where
            module, instance, path, parents = found
            inverting ^= self.library.cell(instance.master).scan_flop[1]
            flops.append((where, instance, module, path, parents))
            bits = instance.connections.get("SI")
            if not bits:
                return flops[::-1], inverting, "undriven", where + ".SI"
            net = bits[0]
            state = (module, path, parents)
        raise CheckError("chain trace did not end")

    # the top-level port that clocks a register, through the clock tree and its gates
    def clock_port(self, flop):
        _where, instance, module, path, parents = flop

        def step(cell):
            gate = cell.clock_gate
            if gate:
                return gate[0], False
            return cell.repeater

        bits = instance.connections.get("CLK")
        if not bits:
            return None
        kind, where, _inverting, _found = self.walk(module, path, parents, bits[0], step)
        return where if kind == "port" else None


# broken copy for the bad-input run

CONNECTION = r"\.{pin}\(([^()]*)\)"


# start and end of an instance's statement in the netlist text
def statement_span(text, instance):
    pattern = r"(?<![\w\\$])" + re.escape(instance.master) + r"\s+" + re.escape(instance.text_name) + r"\s*\("
    found = re.search(pattern, text)
    if not found:
        raise CheckError(f"instance {instance.name} not found in the netlist text")
    return found.start(), text.index(";", found.end())


# The middle flop of the chain takes its scan input from its own D net (logic) or from the net that
# feeds the flop before it (skip, which leaves that flop off the chain).
def break_chain(design, top, port, mode, work):
    flops, _inverting, kind, where = design.trace_chain(top, port)
    if kind != "port" or len(flops) < 3:
        raise CheckError(f"{port} cannot be broken: its chain trace stops at {where}")
    middle = len(flops) // 2
    name, instance, module, _path, _parents = flops[middle]
    source, source_pin = instance, "D"
    if mode == "skip":
        source, source_pin = flops[middle - 1][1], "SI"
        if flops[middle - 1][2] is not module:
            raise CheckError(f"{flops[middle - 1][0]} and {name} are in different blocks")

    text = module.path.read_text()
    start, end = statement_span(text, instance)
    statement = text[start:end]
    source_start, source_end = statement_span(text, source)
    new_net = re.search(CONNECTION.format(pin=source_pin), text[source_start:source_end]).group(1)
    old = re.search(CONNECTION.format(pin="SI"), statement)
    changed = statement[:old.start(1)] + new_net + statement[old.end(1):]
    copy = work / ("broken_" + module.path.name)
    copy.write_text(text[:start] + changed + text[end:])
    say(f"broken copy {copy}: {name}.SI now connects to {new_net.strip()} "
        f"(was {old.group(1).strip()}), the {source_pin} net of {source.name}")
    return module.path, copy


# simulation

def write_bench(path, design, top, args, cycles):
    module = design.modules[top]
    clocks = set(args.clock)
    high = set(args.high) | {"scan_en", "test_mode"}
    lines = ["`timescale 1ns / 1ps", "", "module scan_flush_tb;", ""]
    for name in module.port_order:
        if not SIMPLE_NAME.match(name):
            raise CheckError(f"port {name} of {top} needs an escaped name")
        width = len(module.bits(name))
        kind = "logic" if module.directions[name] == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines += [
        "",
        "  logic shift_clock = 1'b0;",
        f"  logic [{args.chains - 1}:0] stimulus [{cycles}];",
        "  int response;",
        "",
        f"  {top} dut (",
        ",\n".join(f"    .{name}({name})" for name in module.port_order),
        "  );",
        "",
    ]
    held = []
    for name in module.port_order:
        if module.directions[name] != "input":
            continue
        width = len(module.bits(name))
        if name in clocks:
            lines.append(f"  assign {name} = {{{width}{{shift_clock}}}};")
        elif name == args.scan_in:
            continue
        elif name in high:
            lines.append(f"  assign {name} = '1;")
            held.append(name)
        else:
            lines.append(f"  assign {name} = '0;")
    lines += [
        "",
        "  // each shift drives scan_in and samples scan_out while the clock is low",
        "  initial begin",
        f"    $readmemb(\"{path.parent / 'stimulus.txt'}\", stimulus);",
        f"    response = $fopen(\"{path.parent / 'response.txt'}\", \"w\");",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      {args.scan_in} = stimulus[cycle];",
        "      #4;",
        f"      $fwrite(response, \"%b\\n\", {args.scan_out});",
        "      shift_clock = 1'b1;",
        "      #5;",
        "      shift_clock = 1'b0;",
        "      #1;",
        "    end",
        "    $fclose(response);",
        f"    $display(\"SCAN_FLUSH simulated %0d shifts\", {cycles});",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))
    return sorted(held)


def run(command, log, timeout, cwd=None):
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(" ".join(map(str, command)) + "\n")
        handle.flush()
        process = subprocess.Popen(list(map(str, command)), stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{Path(command[0]).name} did not finish in {timeout} s (log {log})")
    return status, time.monotonic() - start


PARAMETER_OVERRIDE = re.compile(r"#\(\s*(?:\.\w+\([^()]*\)\s*,?\s*)+\)\s*(?=\w+\s*\()")


# Verilator leaves register outputs at zero, and a chain's state before the flush does not matter:
# only the shifts after a whole pattern has entered the chain are compared.
def simulate(work, netlists, design, top, args, stimulus):
    cycles = len(stimulus)
    bench = work / "scan_flush_tb.sv"
    held = write_bench(bench, design, top, args, cycles)
    say(f"shift mode: {', '.join(held)} held high, {', '.join(args.clock)} on the shift clock")
    (work / "stimulus.txt").write_text("".join(word + "\n" for word in stimulus))
    (work / "response.txt").unlink(missing_ok=True)

    models = work / "cells.v"
    design.library.write_models(design.masters - set(design.macros), models)
    sources = []
    for path in netlists:
        text = path.read_text()
        stripped = PARAMETER_OVERRIDE.sub("", text)
        if stripped != text:
            path = work / ("plain_" + path.name)
            path.write_text(stripped)
        sources.append(path)
    macros = [Path(args.macros) / f"{name}.v" for name in sorted(design.masters & set(design.macros))]

    objects = work / "obj"
    binary = objects / "scan_flush_sim"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_flush_tb",
               "-Mdir", objects, "-o", "scan_flush_sim", "--timescale", "1ns/1ps",
               "--x-assign", "0", "--x-initial", "0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-CFLAGS", "-O1", models, *macros, *sources, bench]
    status, seconds = run(command, work / "verilator.log", args.timeout)
    if status != 0 or not binary.is_file():
        for line in (work / "verilator.log").read_text().splitlines():
            if line.startswith("%Error"):
                say("verilator: " + line)
        raise CheckError(f"verilator could not build the bench (log {work / 'verilator.log'})")
    say(f"bench built in {seconds:.0f} s")

    status, seconds = run([binary], work / "run.log", args.timeout, cwd=work)
    log = (work / "run.log").read_text()
    if status != 0 or f"SCAN_FLUSH simulated {cycles} shifts" not in log:
        raise CheckError(f"simulation stopped with status {status} (log {work / 'run.log'})")
    say(f"{cycles} shifts simulated in {seconds:.0f} s")

    response = (work / "response.txt").read_text().split()
    if len(response) != cycles or any(len(word) != args.chains for word in response):
        raise CheckError(f"response holds {len(response)} words for {cycles} shifts")
    return response


# bit t of a chain's sequence is bit t of the integer
def sequence(words, chain, chains):
    column = chains - 1 - chain
    text = "".join(word[column] for word in words)
    if re.search(r"[^01]", text):
        return None
    return int(text[::-1], 2)


# the shift count and polarity at which the response repeats the stimulus
def measure(stimulus_bits, response_bits, cycles, longest):
    for length in range(longest + 1):
        window = cycles - length
        mask = (1 << window) - 1
        seen = (response_bits >> length) & mask
        sent = stimulus_bits & mask
        if seen == sent:
            return length, False
        if seen == sent ^ mask:
            return length, True
    return None


def check(netlists, args, work):
    library = liberty_models.Library()
    design = Design(netlists, library, macro_outputs(args.macros))
    top = args.top
    if top not in design.modules:
        raise CheckError(f"module {top} not in the netlists")
    module = design.modules[top]
    for name in [args.scan_in, args.scan_out, "scan_en", "test_mode"] + args.clock:
        if name not in module.directions:
            raise CheckError(f"port {name} not found on {top}")
    for name in (args.scan_in, args.scan_out):
        if len(module.bits(name)) != args.chains:
            raise CheckError(f"{name} is {len(module.bits(name))} bits wide for {args.chains} chains")

    memo = {}
    flops = design.count(top, "scan", memo)
    others = design.count(top, "other", memo)
    if flops == 0:
        raise CheckError("no scan flop in the netlist")
    say(f"{top}: {flops} scan flops, {others} other registers")

    # chains from the netlist connections
    problems = []
    traced = []
    on_chains = set()
    for chain in range(args.chains):
        members, inverting, kind, where = design.trace_chain(top, f"{args.scan_out}[{chain}]")
        clocks = {design.clock_port(flop) for flop in members}
        traced.append((len(members), inverting))
        on_chains.update(flop[0] for flop in members)
        clock_text = ", ".join(sorted(str(clock) for clock in clocks)) if members else "none"
        say(f"chain {chain} in the netlist: {len(members)} flops from {where}, "
            f"{'inverting' if inverting else 'non-inverting'}, clock {clock_text}")
        if kind != "port" or where != f"{args.scan_in}[{chain}]":
            problems.append(f"chain {chain} starts at {kind} {where}, not at {args.scan_in}[{chain}]")
        if len(clocks) > 1 or None in clocks:
            problems.append(f"chain {chain} mixes clocks or has a register without a clock port")
    missing = [name for name in design.scan_flops(top) if name not in on_chains]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")

    # the same chains measured by simulation
    generator = random.Random(args.seed)
    cycles = flops + MARGIN
    columns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(args.chains)]
    stimulus = ["".join(str(columns[chain][cycle]) for chain in reversed(range(args.chains)))
                for cycle in range(cycles)]
    response = simulate(work, netlists, design, top, args, stimulus)

    total = 0
    lost = False
    for chain in range(args.chains):
        sent = sequence(stimulus, chain, args.chains)
        seen = sequence(response, chain, args.chains)
        result = None if seen is None else measure(sent, seen, cycles, flops)
        if result is None:
            length, inverting = traced[chain]
            mask = (1 << (cycles - length)) - 1
            wrong = "unknown" if seen is None else bin(((seen >> length) ^ sent ^ (mask if inverting else 0))
                                                         & mask).count("1")
            problems.append(f"chain {chain}: scan_out never repeats the pattern "
                            f"({wrong} of {cycles - length} bits wrong at the netlist's length {length})")
            say(f"chain {chain}: pattern lost")
            lost = True
            continue
        length, inverting = result
        total += length
        say(f"chain {chain}: length {length}, {'inverting' if inverting else 'non-inverting'}, "
            f"{cycles - length} pattern bits compared")
        if result != traced[chain]:
            problems.append(f"chain {chain}: simulation and netlist trace disagree on length or polarity")
    if total != flops and not lost:
        problems.append(f"chains hold {total} of {flops} scan flops")

    for problem in problems:
        say(problem)
    return not problems, flops


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist", nargs="+", help="netlist files")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--chains", type=int, required=True, help="number of chains")
    parser.add_argument("--scan-in", default="scan_in", help="scan input port (a bus, one bit a chain)")
    parser.add_argument("--scan-out", default="scan_out", help="scan output port")
    parser.add_argument("--clock", action="append", default=[], help="clock ports, all run in shift (default clk)")
    parser.add_argument("--high", action="append", default=["rst_n", "presetn"],
                        help="inputs held at 1 besides scan_en and test_mode (default the resets)")
    parser.add_argument("--macros", default=str(ROOT / "tb/macros"), help="SRAM models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="Verilator and compiler threads")
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan_flush"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the build and the run each")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="check a copy with this chain broken at its middle flop (the check must fail)")
    parser.add_argument("--break-mode", choices=("logic", "skip"), default="logic",
                        help="logic: SI from the flop's own D net; skip: SI from the previous flop's SI net")
    args = parser.parse_args()
    if not args.clock:
        args.clock = ["clk"]

    start = time.monotonic()
    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        netlists = [Path(name).resolve() for name in args.netlist]
        for path in netlists:
            if not path.is_file():
                raise CheckError(f"netlist {path} not found")
        if args.break_chain is not None:
            library = liberty_models.Library()
            design = Design(netlists, library, macro_outputs(args.macros))
            port = f"{args.scan_out}[{args.break_chain}]"
            original, copy = break_chain(design, args.top, port, args.break_mode, work)
            netlists = [copy if path == original else path for path in netlists]
        passed, flops = check(netlists, args, work)
    except (CheckError, liberty_models.LibertyError, OSError) as error:
        say(str(error))
        passed, flops = False, 0
    except Exception as error:
        say(f"internal error: {type(error).__name__}: {error}")
        passed, flops = False, 0
    say(f"{time.monotonic() - start:.0f} s in all")
    if passed:
        say(f"all {flops} scan flops on {args.chains} chains")
        say("PASS")
        sys.exit(0)
    say("FAIL")
    sys.exit(1)


if __name__ == "__main__":
    main()
